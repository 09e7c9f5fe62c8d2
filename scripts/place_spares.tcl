# Spare cells at their planned places, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan
set plan [open $::env(SPARES_PLAN)]
set groups [dict create]
set count 0
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    utl::error FLW 30 "spares: cannot read the plan line '$line'"
  }
  lassign $fields name cell group x y orient
  dict lappend groups $group [list $name $cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  incr count
}
close $plan
if {$count == 0} {
  utl::error FLW 31 "spares: $::env(SPARES_PLAN) plans no cell"
}

# Rows by height, and the boxes that no spare may cover
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}

proc overlaps {box x_low y_low x_high y_high} {
  expr {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]}
}

# Each cell must lie whole in one row, on its sites and in its orientation,
# and each group clear of fixed cells, macros and blockages. A miss stops the
# run, because the plan is then out of step with the floorplan.
dict for {group cells} $groups {
  set low_x {}
  set low_y {}
  set high_x {}
  set high_y {}
  foreach spare $cells {
    lassign $spare name cell x y orient
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 32 "spares: no cell $cell for $name"
    }
    set right [expr {$x + [$master getWidth]}]
    set legal 0
    if {[dict exists $rows $y]} {
      foreach row [dict get $rows $y] {
        set box [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        if {$x >= [$box xMin] && $right <= [$box xMax] && [$row getOrient] eq "[string map {N R0 FS MX} $orient]"
            && ($x - $origin) % [[$row getSite] getWidth] == 0} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      utl::error FLW 33 "spares: $name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) $orient is on no row site"
    }
    lappend low_x $x
    lappend low_y $y
    lappend high_x $right
    lappend high_y [expr {$y + [$master getHeight]}]
  }
  set box [list [tcl::mathfunc::min {*}$low_x] [tcl::mathfunc::min {*}$low_y] \
    [tcl::mathfunc::max {*}$high_x] [tcl::mathfunc::max {*}$high_y]]
  foreach other $blocked {
    if {[overlaps $other {*}$box]} {
      utl::error FLW 34 "spares: group $group covers a fixed cell, macro or blockage at [$other xMin] [$other yMin]"
    }
  }
}

# Cells, fixed where planned (FIRM is written to the DEF as FIXED)
# The tie-low cell drives every input of its group, the clock pins of the flops
# among them. The tie-high cell is left open for an ECO that needs a one.
set ties 0
dict for {group cells} $groups {
  set tie_low NULL
  set made {}
  foreach spare $cells {
    lassign $spare name cell x y orient
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 35 "spares: $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setOrient [string map {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[string match TIELO* $cell]} {
      set tie_low $inst
    }
    lappend made $inst
  }
  if {$tie_low eq "NULL"} {
    utl::error FLW 36 "spares: group $group has no tie-low cell"
  }
  set net [odb::dbNet_create $block spare_${group}_lo]
  foreach iterm [$tie_low getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach inst $made {
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  incr ties

  # Repair, resizing and buffer removal leave them alone
  $net setDoNotTouch 1
  foreach inst $made {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "Spares: $count cells in $ties groups placed from [file tail $::env(SPARES_PLAN)]"
