# Howse-EQ constraints for synthesis, placement and repair

set core_period 1000
set apb_period 10000
set core_input 470
set core_output 590

# Test controls
# scan_en stays free here, unlike in either sign-off mode, so that repair sees the functional and the shift paths together.
# For the same reason the scan data ports keep their delays, which the func mode cuts.
# Hold scan_mode low as in operation. It only selects the reset bypass, which the shift mode bounds to one shift period, and left free it would put clk-timed inputs on paths to apb_pclk outputs.
set_case_analysis 0 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir howse_eq_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir howse_eq_drive.sdc]
source [file join $constraints_dir howse_eq_common.sdc]

# scan_en late arrival
# scan_en gets the whole core period here, which is still stricter than shift mode. It changes only in scan test, where the shift mode times it on a 10 ns clock. With the bin inputs' 470 ps on clk, its tree to the far partitions missed by 120 ps, although no mode of operation asks for that. Its early arrival stays at 0, so shift paths keep their hold repair.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
# That replaced the apb_pclk delays of scan_en as well, so they are set again.
set_input_delay {*}$apb_clock -max $core_input -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# Scan data ports on clk: late arrivals
# Setup of the scan data ports gets the whole core period here as well. The func
# mode cuts them and the shift mode times them on its 10 ns clock, so no mode
# of operation asks for 470 ps in and 590 ps out of a 1,000 ps period; with those,
# repair chased scan_out paths of the far partitions 36 ps short (first 1 GHz
# placement, timing plan R32). The early arrivals stay at 0 for hold repair.
set_input_delay {*}$core_clock -max 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 0 [get_ports $core_scan_out]

# Bin outputs: early arrivals
# Flat timing reads these outputs' hold 17 to 46 ps worse at FF than the top
# alone. Its reference register sits in a partition, which leaves the clock
# trunk at the junction, while the top's own shares the trunk's late branch
# with the output registers and earns more reconvergence credit (R37). The
# outputs keep 22 ps more here, for the flow's hold repair alone.
set_output_delay {*}$core_clock -min -22 [get_ports {bin_in_ready eq_out_valid eq_out_data* eq_out_index*}]

# Test controls across the clocks
# Each control is timed against the clock of the registers it reaches. Once the tree is built, the crossing bounds count the reference register's latency into the input delay, which would leave a clk-timed control no time to reach an apb_pclk register.
set_false_path -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks apb_pclk]
set_false_path -from [get_clocks apb_pclk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]
