# Howse-EQ functional mode

set core_period 1176
set apb_period 10000
set core_input 470
set core_output 590

# Test controls
# Hold scan_en and scan_mode low, so that only functional paths are timed. The flow reads howse_eq_flow.sdc with both free instead, so that the shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps the reset synchronizers in the path, as in operation.
set_case_analysis 0 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so look for the shared files beside the flow's design folder too.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir howse_eq_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir howse_eq_drive.sdc]
source [file join $constraints_dir howse_eq_common.sdc]
