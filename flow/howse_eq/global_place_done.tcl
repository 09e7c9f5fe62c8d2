# After global placement: the spine's partial blockage goes, then the notch, then the spares

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 40 "expected the spine's partial blockage after global placement, found $removed"
}
puts "Spine: blockage removed after global placement"

source [file join [file dirname [info script]] notch_clear.tcl]
source $::env(SPARES_TCL)
