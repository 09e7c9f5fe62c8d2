# Howse-EQ constraints for writing its timing views

# The views are written without the outside drivers, because the view writer would add the clock driver's delay to every arc. scan_en and scan_mode stay free, so that the views carry the scan arcs for shift mode as well.
set core_period 1000
set apb_period 10000
set core_input 470
set core_output 590

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir howse_eq_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir howse_eq_common.sdc]
