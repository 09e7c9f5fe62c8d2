# rls_engine functional mode

set core_period 1176

# Test controls
# Hold scan_en low, so that only functional paths are timed. The flow reads rls_engine_flow.sdc with scan_en free instead, so that the shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_en]

# The flow reads a copy of this file from its results folder, so look for the shared files beside the flow's design folder too.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir rls_engine_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir rls_engine_drive.sdc]
source [file join $constraints_dir rls_engine_common.sdc]
