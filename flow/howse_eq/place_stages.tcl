# Registers of the pair stages, each beside the partition ports that it serves

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Partition port of a stage register
# bc_valid and the retire and init pulses have one bit a partition, the rest
# of the bus is shared by the pair. The return registers hold the OR of the
# pair's outputs, named with root_ in front.
proc stage_ports {stage register} {
  if {![regexp {^(?:root_)?(bc_|cfg_|rt_)(\w+?)(?:\[(\d+)\])?$} $register -> prefix field bit]} {
    return {}
  }
  set pair [expr {2 * [string index $stage end]}]
  set port $prefix$field
  if {$port in {bc_valid rt_wb_done rt_init_done}} {
    return [list [list u_engine[expr {$pair + $bit}] $port]]
  }
  if {$bit ne ""} {
    append port "\[$bit\]"
  }
  list [list u_engine$pair $port] [list u_engine[expr {$pair + 1}] $port]
}

# Height of the ports of each register
set targets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_stage\d)\.(\S+?)(\$\S*)?$} $name -> stage register]} {
    continue
  }
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set heights {}
  foreach pin [stage_ports $stage $register] {
    lassign $pin partition port
    set iterm [[$block findInst $partition] findITerm $port]
    if {$iterm eq "NULL"} {
      utl::error FLW 7 "$name: $partition has no port $port"
    }
    lappend heights [centre_y [$iterm getBBox]]
  }
  if {![llength $heights]} {
    utl::error FLW 8 "$name: no partition port for this stage register"
  }
  lappend targets [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $stage $inst]
}
if {[llength $targets] == 0} {
  utl::error FLW 9 "no pair stage registers in the netlist"
}

# Each stage's clock gate goes to the middle of its broadcast registers. Left to
# global placement, the gate of u_stage3 went to the trunk junction, and its
# gated tree reached the stage 180 ps after the stage's other registers at SS.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_stage\d)\.} $name -> stage] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $plan::stage_regions $stage broadcast] - y_low - y_high
  lappend targets [list [expr {($y_low + $y_high) / 2}] $stage $inst]
}

# Rows of each spine, and the sites that fixed cells such as taps take there
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $plan::row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# The spares go in after global placement, and their placement refuses any
# fixed cell within a group's box, so each group's whole box is kept free
set spares [open $::env(SPARES_PLAN)]
set groups [dict create]
while {[gets $spares line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] - cell group x_um y_um
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 12 "spares plan names an unknown cell $cell"
  }
  set x [expr {round($x_um * $plan::dbu)}]
  set y [expr {round($y_um * $plan::dbu)}]
  set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, [lindex $box 2])}] \
      [expr {max($y1, [lindex $box 3])}]]
  }
  dict set groups $group $box
}
close $spares
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $plan::row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}
set spine_rows [dict create]
dict for {stage buses} $plan::stage_regions {
  lassign [dict get $buses broadcast] x_low - x_high
  set bottom [tcl::mathfunc::min {*}[lmap {bus box} $buses {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap {bus box} $buses {lindex $box 3}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      dict lappend spine_rows $stage $row
    }
  }
  if {![dict exists $spine_rows $stage]} {
    utl::error FLW 10 "no rows in the spine of $stage"
  }
}

# Each register goes to the row nearest its ports, as near its row's lane as a
# free run of sites allows, and stays there. The lanes are offsets from the
# middle of the spine that the rows take in turn. With every register at the
# middle, the registers stood as one wall through a column of gcells, the hold
# chains and OR gates beside them crossed it from both sides, and that column's
# horizontal edges were the top's global routing overflow (R23). Lanes within
# 3.3 um of the middle left the spine's outer thirds nearly empty while the
# buses filled the vertical tracks over the registers, so the lanes now spread
# over the spine's width, 3 um clear of the partitions' halos.
set lane_order {4 0 8 2 6 1 5 3 7}
set lanes [dict create]
dict for {stage buses} $plan::stage_regions {
  lassign [dict get $buses broadcast] x_low - x_high
  set reach [expr {max(0, ($x_high - $x_low) / 2 - round(4.0 * $plan::dbu))}]
  dict set lanes $stage [lmap step $lane_order {
    expr {round(-$reach + 2.0 * $reach * $step / ([llength $lane_order] - 1))}
  }]
}
foreach target [lsort -real -index 0 $targets] {
  lassign $target height stage inst
  lassign [dict get $plan::stage_regions $stage broadcast] x_low - x_high
  set middle [expr {($x_low + $x_high) / 2}]
  set width [[$inst getMaster] getWidth]
  set nearest [lsort -real -index 0 [lmap row [dict get $spine_rows $stage] {
    list [expr {abs([centre_y [$row getBBox]] - $height)}] $row
  }]]
  set placed 0
  foreach candidate $nearest {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {max($x_low, [$box xMin])}]
    set right [expr {min($x_high, [$box xMax])}]
    set stage_lanes [dict get $lanes $stage]
    set lane [lindex $stage_lanes [expr {([$box yMin] / $plan::row_height) % [llength $stage_lanes]}]]
    set start [expr {$origin + (($middle + $lane - $width / 2 - $origin) / $site) * $site}]
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    for {set step 0} {$step <= ($right - $left) / $site} {incr step} {
      set x [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$x < $left || $x + $width > $right} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 11 "no free site for [$inst getName] in the spine of $stage"
  }
}
puts "Pair stages: [llength $targets] registers placed beside their partition ports"

# The spine around the trunk junction is kept sparse for global placement
source [file join [file dirname [info script]] spine_blockage.tcl]

# The chains are stitched once the stage registers stand where they stay
source [file join [file dirname [info script]] scan_stitch.tcl]

# The core reset synchronizer goes among the loads that the first placement gave it
source [file join [file dirname [info script]] reset_place.tcl]
