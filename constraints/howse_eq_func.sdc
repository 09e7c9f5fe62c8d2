# Howse-EQ functional mode

set core_period 1000
set apb_period 10000
set core_input 470
set core_output 590

# Test controls
# Hold scan_en and scan_mode low, so that only functional paths are timed. The flow reads howse_eq_flow.sdc with scan_en free instead, so that the shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps the reset synchronizers in the path, as in operation.
set_case_analysis 0 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir howse_eq_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir howse_eq_drive.sdc]
source [file join $constraints_dir howse_eq_common.sdc]

# Scan data ports
# Every scan_in bit reaches only the SI pins of scan flops, in the top or behind a partition's scan_in, whose SE is on scan_en, which this mode holds low, so nothing samples it. Shift mode times it. The exception names the ports, so it covers scan_in[17] on apb_pclk as well as the clk chains.
set_false_path -from [get_ports scan_in*]
# Every scan_out bit is driven only by the last flop of its chain, in the top or behind a partition's scan_out, and is undefined while scan_en is low, so the tester must not sample it then. Shift mode times it, scan_out[17] on apb_pclk and the others on clk.
set_false_path -to [get_ports scan_out*]
