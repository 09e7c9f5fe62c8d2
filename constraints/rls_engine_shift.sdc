# rls_engine scan shift mode

set core_period 10000
set budget_mode shift

# Test controls
# Hold scan_en high, so that the scan muxes select the chains and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir rls_engine_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir rls_engine_drive.sdc]
source [file join $constraints_dir rls_engine_common.sdc]
