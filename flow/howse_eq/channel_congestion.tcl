# Routing use of the top's channels on a globally routed database
#
# Each channel of the floorplan is named and measured on its own: its fullest
# 2.3 um square in each direction, and its average use across its width in
# bands of 20 um along its length, in the direction that runs along it. The
# check fails when a bus channel's fullest square in either direction is above
# CHANNEL_LIMIT percent of what detailed routing can fill.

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
foreach direction {HORIZONTAL VERTICAL} {
  if {![llength [dict get $layers $direction]]} {
    utl::error FLW 53 "no [string tolower $direction] routing layer between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
  }
}

# The router blocks the tracks within the partitions' halo, so the figures
# start outside it
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $plan::dbu)}]

# Channels: name, whether the buses use it, the direction that runs along it,
# and its box in database units, from the floorplan's columns and rows.
# Partitions stand in columns x0 to x3 and rows y0 to y2; the southeast arm is
# the lower row of columns 2 and 3, under the notch. The column channel counts
# as a bus channel, since the bin inputs and the broadcast root's buses leave
# the ingress along it.
set w $plan::width
set h $plan::height
set channels [list \
  [list "west spine" 1 VERTICAL [list [expr {$plan::x0 + $w}] 0 $plan::x1 $plan::die_height]] \
  [list "southeast spine" 1 VERTICAL [list [expr {$plan::x2 + $w}] 0 $plan::x3 $plan::notch_y]] \
  [list "trunk" 1 HORIZONTAL [list 0 [expr {$plan::y0 + $h}] $plan::die_width $plan::y1]] \
  [list "column channel" 1 VERTICAL [list [expr {$plan::x1 + $w}] 0 $plan::x2 $plan::die_height]] \
  [list "row channel" 0 HORIZONTAL [list 0 [expr {$plan::y1 + $h}] [expr {$plan::x1 + $w}] $plan::y2]] \
  [list "south strip" 0 HORIZONTAL [list 0 0 $plan::die_width $plan::y0]] \
  [list "band under the notch" 0 HORIZONTAL [list $plan::x2 $plan::y1 $plan::die_width $plan::notch_y]] \
]

# The router keeps, for every gcell and layer, the tracks that detailed routing
# may use there and how many of them its routes, the blockages and its reserve
# on each layer take. Both are summed over the layers of each direction.
set edges_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set edges_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set columns [expr {[llength $edges_x] - 1}]
set rows [expr {[llength $edges_y] - 1}]

# Gcells that a partition, the notch or their halo covers even in part hold
# blockages that the router counts as used. They are left out, so that a
# channel counts only gcells wholly within the top's own area.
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

for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set inside [own_area [lindex $edges_x $i] [lindex $edges_y $j] [lindex $edges_x $i+1] [lindex $edges_y $j+1]]
    foreach direction {HORIZONTAL VERTICAL} {
      set usage 0.0
      set capacity 0.0
      foreach layer [dict get $layers $direction] {
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      }
      set used($direction,$i,$j) [expr {$inside ? $usage : 0.0}]
      set room($direction,$i,$j) [expr {$inside ? $capacity : 0.0}]
    }
  }
}

# Gcell columns or rows wholly within [low, high)
proc span {edges low high} {
  set first -1
  set last -2
  for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    if {[lindex $edges $k] >= $low && [lindex $edges $k+1] <= $high} {
      if {$first < 0} {
        set first $k
      }
      set last $k
    }
  }
  return [list $first $last]
}

# The router judges its tightest area as squares of 4 by 4 gcells (2.3 um),
# so the same squares are summed here
set square 4
proc fullest_square {direction i0 i1 j0 j1} {
  global used room square
  set best {0.0 {} 0}
  for {set i $i0} {$i <= $i1 + 1 - $square} {incr i} {
    for {set j $j0} {$j <= $j1 + 1 - $square} {incr j} {
      set usage 0.0
      set capacity 0.0
      for {set a $i} {$a < $i + $square} {incr a} {
        for {set b $j} {$b < $j + $square} {incr b} {
          set usage [expr {$usage + $used($direction,$a,$b)}]
          set capacity [expr {$capacity + $room($direction,$a,$b)}]
        }
      }
      if {$capacity > 0} {
        set share [expr {$usage / $capacity}]
        if {$share > [lindex $best 0] || [lindex $best 2] == 0} {
          set best [list $share [list $i $j] 1]
        }
      }
    }
  }
  return $best
}

proc um {value} {
  return [expr {double($value) / $plan::dbu}]
}

set band [expr {20 * $plan::dbu}]
set report [open $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]_channels.rpt w]
puts $report "# channel, band start and end along it (um), gcells, average use across the width along the channel (%)"
set failures {}
set limit [expr {[info exists ::env(CHANNEL_LIMIT)] && $::env(CHANNEL_LIMIT) ne "" ? $::env(CHANNEL_LIMIT) : ""}]
foreach channel $channels {
  lassign $channel name bus along box
  lassign $box bx0 by0 bx1 by1
  lassign [span $edges_x $bx0 $bx1] i0 i1
  lassign [span $edges_y $by0 $by1] j0 j1
  if {$i1 - $i0 + 1 < $square || $j1 - $j0 + 1 < $square} {
    utl::error FLW 52 [format "channel %s (%.1f, %.1f) to (%.1f, %.1f) um holds no 2.3 um square" $name \
      [um $bx0] [um $by0] [um $bx1] [um $by1]]
  }
  set kind [expr {$bus ? "bus channel" : "channel"}]
  puts [format "figure %s %s: (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um wide" $kind $name \
    [um $bx0] [um $by0] [um $bx1] [um $by1] [um [expr {$along eq "VERTICAL" ? $bx1 - $bx0 : $by1 - $by0}]]]
  set worst 0.0
  set measured 0
  foreach direction {HORIZONTAL VERTICAL} {
    lassign [fullest_square $direction $i0 $i1 $j0 $j1] share place found
    if {!$found} {
      continue
    }
    incr measured
    lassign $place i j
    puts [format "figure %s %s %s: fullest 2.3 um square %.1f%% at (%.1f, %.1f) um" $kind $name \
      [string tolower $direction] [expr {100 * $share}] [um [lindex $edges_x $i]] [um [lindex $edges_y $j]]]
    set worst [expr {max($worst, $share)}]
  }
  if {$measured == 0} {
    utl::error FLW 54 "channel $name has no gcell wholly in the top's own area with routing capacity"
  }

  # Average use across the width, in bands of 20 um along the channel
  if {$along eq "VERTICAL"} {
    set start $by0
    set end $by1
  } else {
    set start $bx0
    set end $bx1
  }
  set bands {}
  for {set from $start} {$from < $end} {incr from $band} {
    set to [expr {min($from + $band, $end)}]
    set usage 0.0
    set capacity 0.0
    set cells 0
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set middle [expr {$along eq "VERTICAL" ? ([lindex $edges_y $j] + [lindex $edges_y $j+1]) / 2 : \
          ([lindex $edges_x $i] + [lindex $edges_x $i+1]) / 2}]
        if {$middle < $from || $middle >= $to || $room($along,$i,$j) <= 0} {
          continue
        }
        set usage [expr {$usage + $used($along,$i,$j)}]
        set capacity [expr {$capacity + $room($along,$i,$j)}]
        incr cells
      }
    }
    if {$cells == 0} {
      puts $report [format "%s %7.1f %7.1f %5d -" $name [um $from] [um $to] 0]
      continue
    }
    set share [expr {100 * $usage / $capacity}]
    puts $report [format "%s %7.1f %7.1f %5d %5.1f" $name [um $from] [um $to] $cells $share]
    lappend bands [list $share [um $from] [um $to]]
  }
  set over 0
  foreach item $bands {
    if {[lindex $item 0] > 80} {
      incr over
    }
  }
  set fullest_band [lindex [lsort -real -decreasing -index 0 $bands] 0]
  if {[llength $fullest_band]} {
    puts [format "figure %s %s: fullest 20 um band %.1f%% across the width from %.0f to %.0f um, %d of %d bands over 80%%" \
      $kind $name {*}$fullest_band $over [llength $bands]]
  }
  puts [format "figure %s %s: fullest 2.3 um square %.1f%%" $kind $name [expr {100 * $worst}]]
  if {$bus && $limit ne "" && 100 * $worst > $limit} {
    lappend failures [format "%s %.1f%%" $name [expr {100 * $worst}]]
  }
}
close $report

if {$limit ne ""} {
  if {[llength $failures]} {
    puts "check FAIL: bus channels above $limit% of what detailed routing can fill: [join $failures {, }]"
    exit 1
  }
  puts "check PASS: every bus channel's fullest 2.3 um square is within $limit%"
}
