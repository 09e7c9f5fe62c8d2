# rls_engine clock, variation and port budgets

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# The top takes 60% of the period on every port, which leaves 40% between a pin and its port register.
set outside [expr {0.6 * $core_period}]

# Broadcast, configuration and reset inputs
set_input_delay {*}$core_clock -max $outside [get_ports {rst_n bc_* cfg_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n bc_* cfg_*}]

# Return outputs
set_output_delay {*}$core_clock -max $outside [get_ports rt_*]
set_output_delay {*}$core_clock -min 0 [get_ports rt_*]

# Scan
set_input_delay {*}$core_clock -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max $outside [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
