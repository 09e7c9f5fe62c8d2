# After global placement: the bus channels' partial blockages go, then the notch, then the spares

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 6} {
  utl::error FLW 40 "expected the bus channels' six partial blockages after global placement, found $removed"
}
puts "Bus channels: $removed blockages removed after global placement"

source [file join [file dirname [info script]] notch_clear.tcl]
source $::env(SPARES_TCL)
