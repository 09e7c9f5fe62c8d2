# rls_engine functional mode

set core_period 1000
set budget_mode func

# Test controls
# Hold scan_en low, so that only functional paths are timed. The flow reads rls_engine_flow.sdc with scan_en free instead, so that the shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_en]

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir rls_engine_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir rls_engine_drive.sdc]
source [file join $constraints_dir rls_engine_common.sdc]

# Scan data ports
# scan_in reaches only the SI pins of scan flops whose SE is on scan_en, which this mode holds low, so nothing samples it. Shift mode times it.
set_false_path -from [get_ports scan_in*]
# scan_out is driven only by the last flop of its chain and is undefined while scan_en is low, so the top must not sample it then. Shift mode times it.
set_false_path -to [get_ports scan_out*]
