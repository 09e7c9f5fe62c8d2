# Howse-EQ clocks, port budgets and crossings

# Core clock
set setup_uncertainty 35
set hold_uncertainty 8
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks apb_pclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks apb_pclk]

# On-chip variation
# The clock balance of the flow reads these two values as well.
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -early -net_delay $early_derate
set_timing_derate -late -net_delay $late_derate

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# Bin input
set bin_inputs [get_ports {bin_in_valid bin_in_frame_start bin_in_data* bin_in_index*}]
set_input_delay {*}$core_clock -max $core_input $bin_inputs
set_input_delay {*}$core_clock -min 0 $bin_inputs
set_output_delay {*}$core_clock -max $core_output [get_ports bin_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports bin_in_ready]

# Equalized output
set eq_outputs [get_ports {eq_out_valid eq_out_data* eq_out_index*}]
set_output_delay {*}$core_clock -max $core_output $eq_outputs
set_output_delay {*}$core_clock -min 0 $eq_outputs
set_input_delay {*}$core_clock -max $core_input [get_ports eq_out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports eq_out_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chains
# Chain 17 holds the apb_pclk registers and is timed on that clock. The partitions' chains (0 to 15) and chain 16 are on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $core_input [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $core_output [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_clock -max 4500 [get_ports {scan_in[17]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_clock -max 4500 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[17]}]

# Test controls reach registers of both clocks
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_input $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls
set_input_delay {*}$apb_clock -max $core_input -add_delay $test_controls
set_input_delay {*}$apb_clock -min 0 -add_delay $test_controls

# Resets
# rst_n is asserted asynchronously and released through its reset_sync, so it has no input delay. Bound it to one core period instead, so that an assertion reaches the synchronizer and the gated bin_in_ready within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The release of rst_n is synchronized, so its raw path has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is handled like rst_n, bounded to one APB period so that it reaches its synchronizer and the gated apb_pready within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $apb_period
# The release of apb_presetn is synchronized, so its raw path has no hold requirement.
set_false_path -hold -from [get_ports apb_presetn]

# Clock-domain crossings
# clk and apb_pclk are asynchronous. Every crossing is a four-phase handshake whose data is held until the synchronized request or acknowledge is seen, so a path need only settle within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $core_period
# Same bound for the return direction of the handshakes.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $core_period
# A crossing has no fixed phase, so it has no hold requirement. The synchronizers and the held data cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Same for the return direction.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
