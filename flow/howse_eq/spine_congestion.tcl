# Routing usage of the west spine's gcells on a globally routed top

source $::env(SCRIPTS_DIR)/util.tcl
set database $::env(RESULTS_DIR)/$::env(STAGE_DB)
if {![file exists $database]} {
  utl::error FLW 50 "no globally routed database $database"
}
read_db $database
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 51 "$::env(STAGE_DB) holds no global route"
}

# Routing layers by direction
set layers [dict create HORIZONTAL {} VERTICAL {}]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    dict lappend layers [$layer getDirection] $layer
  }
}

# The router blocks the horizontal tracks within the partitions' halo, so the
# figures start outside it
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $plan::dbu)}]

# Region, in microns: the west spine between the halos of the first and second
# column of partitions over the die's height, unless SPINE_REGION gives another box
if {[info exists ::env(SPINE_REGION)] && $::env(SPINE_REGION) ne ""} {
  set region [lmap value $::env(SPINE_REGION) {expr {round($value * $plan::dbu)}}]
} else {
  set region [list [expr {$plan::x0 + $plan::width + $halo}] 0 [expr {$plan::x1 - $halo}] $plan::die_height]
}
lassign $region region_x0 region_y0 region_x1 region_y1

# The router keeps, for every gcell and layer, the tracks that detailed routing
# may use there and how many of them its routes, the blockages and its reserve
# on each layer take. Both are summed over the layers of each direction.
set edges_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set edges_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set columns [expr {[llength $edges_x] - 1}]
set rows [expr {[llength $edges_y] - 1}]

# Gcells that a partition, the notch or their halo covers even in part hold blockages that
# the router counts as used. They are left out of both figures, so that the
# region and the die count only gcells wholly within the top's own area.
set covers [list [list [expr {$plan::notch_x - $halo}] [expr {$plan::notch_y - $halo}] $plan::die_width $plan::die_height]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc own_area {x0 y0 x1 y1} {
  global covers
  foreach box $covers {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

set report [open $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]_spine.rpt w]
puts $report "# gcell lower-left x y (um), horizontal usage/capacity, vertical usage/capacity, within the west spine"
set spine_cells 0
set spine_columns {}
set spine_rows {}
foreach direction {HORIZONTAL VERTICAL} {
  dict set fullest spine $direction {0.0 {}}
  dict set fullest die $direction {0.0 {}}
}
for {set i 0} {$i < $columns} {incr i} {
  set x [lindex $edges_x $i]
  set x_end [lindex $edges_x [expr {$i + 1}]]
  for {set j 0} {$j < $rows} {incr j} {
    set y [lindex $edges_y $j]
    set y_end [lindex $edges_y [expr {$j + 1}]]
    set in_die [own_area $x $y $x_end $y_end]
    set in_spine [expr {$in_die && $x >= $region_x0 && $x_end <= $region_x1 && $y >= $region_y0 && $y_end <= $region_y1}]
    set line [format "%8.3f %8.3f" [expr {double($x) / $plan::dbu}] [expr {double($y) / $plan::dbu}]]
    foreach direction {HORIZONTAL VERTICAL} {
      set usage 0.0
      set capacity 0.0
      foreach layer [dict get $layers $direction] {
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      }
      set used($direction,$i,$j) [expr {$in_die ? $usage : 0.0}]
      set room($direction,$i,$j) [expr {$in_die ? $capacity : 0.0}]
      append line [format " %5.0f/%-5.0f" $usage $capacity]
      if {$capacity <= 0} {
        continue
      }
      set share [expr {$usage / $capacity}]
      foreach {scope inside} [list spine $in_spine die $in_die] {
        if {$inside && $share > [lindex [dict get $fullest $scope $direction] 0]} {
          dict set fullest $scope $direction [list $share [list $x $y]]
        }
      }
    }
    if {$in_spine} {
      puts $report $line
      incr spine_cells
      lappend spine_columns $i
      lappend spine_rows $j
    }
  }
}
close $report
if {$spine_cells == 0} {
  utl::error FLW 52 "no gcells in the region [lmap value $region {expr {double($value) / $plan::dbu}}] um"
}

# The router judges its tightest area as squares of 4 by 4 gcells (2.3 um),
# so the same squares are summed here too, within the region and the die
set square 4
proc fullest_square {direction i0 i1 j0 j1} {
  global used room square
  set best {0.0 {}}
  for {set i $i0} {$i <= $i1 - $square} {incr i} {
    for {set j $j0} {$j <= $j1 - $square} {incr j} {
      set usage 0.0
      set capacity 0.0
      for {set a $i} {$a < $i + $square} {incr a} {
        for {set b $j} {$b < $j + $square} {incr b} {
          set usage [expr {$usage + $used($direction,$a,$b)}]
          set capacity [expr {$capacity + $room($direction,$a,$b)}]
        }
      }
      if {$capacity > 0 && $usage / $capacity > [lindex $best 0]} {
        set best [list [expr {$usage / $capacity}] [list $i $j]]
      }
    }
  }
  return $best
}

proc place_of {i j} {
  global edges_x edges_y
  format "(%.1f, %.1f) um" [expr {double([lindex $edges_x $i]) / $plan::dbu}] [expr {double([lindex $edges_y $j]) / $plan::dbu}]
}
set worst 0.0
foreach direction {HORIZONTAL VERTICAL} {
  lassign [dict get $fullest spine $direction] share place
  puts [format "figure spine %s: fullest gcell %.1f%% at (%.1f, %.1f) um" [string tolower $direction] \
    [expr {100 * $share}] {*}[lmap value $place {expr {double($value) / $plan::dbu}}]]
  lassign [fullest_square $direction [tcl::mathfunc::min {*}$spine_columns] [expr {[tcl::mathfunc::max {*}$spine_columns] + 1}] \
    [tcl::mathfunc::min {*}$spine_rows] [expr {[tcl::mathfunc::max {*}$spine_rows] + 1}]] share place
  puts [format "figure spine %s: fullest 2.3 um square %.1f%% at %s" [string tolower $direction] \
    [expr {100 * $share}] [place_of {*}$place]]
  set worst [expr {max($worst, $share)}]
  lassign [dict get $fullest die $direction] share place
  puts [format "figure die %s: fullest gcell %.1f%% at (%.1f, %.1f) um" [string tolower $direction] \
    [expr {100 * $share}] {*}[lmap value $place {expr {double($value) / $plan::dbu}}]]
  lassign [fullest_square $direction 0 $columns 0 $rows] share place
  puts [format "figure die %s: fullest 2.3 um square %.1f%% at %s" [string tolower $direction] \
    [expr {100 * $share}] [place_of {*}$place]]
}
puts [format "figure spine: %d gcells, fullest 2.3 um square %.1f%%" $spine_cells [expr {100 * $worst}]]

if {[info exists ::env(SPINE_LIMIT)] && $::env(SPINE_LIMIT) ne ""} {
  if {100 * $worst > $::env(SPINE_LIMIT)} {
    puts [format "check FAIL: the west spine's fullest 2.3 um square is at %.1f%%, above %s%%" \
      [expr {100 * $worst}] $::env(SPINE_LIMIT)]
    exit 1
  }
  puts [format "check PASS: the west spine's fullest 2.3 um square is at %.1f%%, within %s%%" \
    [expr {100 * $worst}] $::env(SPINE_LIMIT)]
}
