# Cells out of the notch after global placement

set block [ord::get_db_block]
source [file join [file dirname [info script]] plan.tcl]

# Each cell in the notch moves to its nearer side, west of the inner edge or
# under the core's top row below the notch floor. The global placer spreads
# cells over the die's bounding box, so port buffers of the bin_in pins can
# straddle the notch edge until detailed placement.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set east [expr {[$box xMax] - $plan::notch_x}]
  set north [expr {[$box yMax] - $plan::notch_y}]
  if {$east <= 0 || $north <= 0} continue
  if {$east <= $north} {
    $inst setLocation [expr {$plan::notch_x - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {$plan::notch_y - $plan::row_height - [$box getDY]}]
  }
  incr moved
}
puts "Notch: $moved cells moved out"
