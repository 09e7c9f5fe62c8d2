# SRAM column at the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc track_origin_pitch {block layer_name direction} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "y"} {
    return [lrange [$grid getGridPatternY 0] 0 2]
  }
  return [lrange [$grid getGridPatternX 0] 0 2]
}

proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / double($pitch)}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$origin + int($steps) * $pitch}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 3} {
  error "Expected three fakeram7_64x256, found [llength $srams]"
}

# u_pmem in the middle, the weight memories below and above in name order
set middle [lsearch -all -inline -regexp [lmap inst $srams {$inst getName}] {(^|[./])u_pmem([./]|$)}]
if {[llength $middle] != 1} {
  error "No single u_pmem among [lmap inst $srams {$inst getName}]"
}
set others [lsort [lmap inst $srams {
  if {[$inst getName] in $middle} continue
  $inst getName
}]]
set order [list [lindex $others 0] $middle [lindex $others 1]]

# Pin centres on M4 tracks in y, which the router needs for access, and corners
# on M5 tracks in x, those of the straps that cross the SRAMs
lassign [track_origin_pitch $block M4 y] y_origin - y_pitch
lassign [track_origin_pitch $block M5 x] x_origin - x_pitch
set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# With the corner on a track the pins would miss theirs by a quarter pitch, so the
# grid is shifted by the pins' offset from the corner.
set clock_pin [lindex [[$master findMTerm clk] getMPins] 0]
set pin_box [lindex [$clock_pin getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y_origin [expr {$y_origin - $pin_centre % $y_pitch}]

set x [snap [expr {[$core xMax] - $width}] $x_origin $x_pitch down]
set y_bottom [snap [$core yMin] $y_origin $y_pitch up]
set y_top [snap [expr {[$core yMax] - $height}] $y_origin $y_pitch down]
set y_middle [snap [expr {([$core yMin] + [$core yMax] - $height) / 2}] $y_origin $y_pitch down]

# R0 puts the pins on the west edge, facing the logic. Rows are cut round the
# SRAMs by MACRO_ROWS_HALO_X and _Y when the taps go in.
foreach name $order y [list $y_bottom $y_middle $y_top] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f R0" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
