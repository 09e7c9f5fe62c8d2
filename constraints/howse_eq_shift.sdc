# Howse-EQ scan shift mode

set core_period 10000
set apb_period 10000
set core_input 4500
set core_output 4500

# Test controls
# Hold scan_en high, so that the scan muxes select the chains and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, as the tester does throughout scan test, so that every reset bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir howse_eq_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir howse_eq_drive.sdc]
source [file join $constraints_dir howse_eq_common.sdc]
