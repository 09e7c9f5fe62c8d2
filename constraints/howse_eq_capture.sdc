# Howse-EQ scan capture at the shift clock, for flat timing of the scan-enable tree

set core_period 10000
set apb_period 10000
set core_input 4500
set core_output 4500

# Test controls
# Hold scan_mode high as in the shift mode. scan_en stays free, so that its tree is timed to every scan flop's SE pin and every clock gate's test enable, and the functional paths are timed at the shift clock as well.
set_case_analysis 1 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir howse_eq_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir howse_eq_drive.sdc]
source [file join $constraints_dir howse_eq_common.sdc]

# scan_en across the clocks
# scan_en has an input delay on both clocks, and each register's SE pin is timed against its own clock. Without these, the clk delay would also be checked at the apb_pclk registers and the reverse, as crossings that count the other tree's latency into the delay.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_pclk]
# Same for the apb_pclk delay at the clk registers and clock gates.
set_false_path -from [get_clocks apb_pclk] -through [get_ports scan_en] -to [get_clocks clk]
