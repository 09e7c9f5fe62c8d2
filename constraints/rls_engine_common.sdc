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

# Port budgets by group, from the column of the mode
# The scan data groups have no share in the func column and take their shift share
# there, so that the flow and the views, which read that column with scan_en free,
# still time the shift paths. The func mode then cuts those ports.
source [file join $constraints_dir rls_engine_budgets.tcl]
foreach {group direction func shift hold patterns} $port_budgets {
  if {[slow_session] && [dict exists $slow_hold_terms $group]} {
    set hold [dict get $slow_hold_terms $group]
  }
  set percent [expr {$budget_mode eq "shift" || $func eq "-" ? $shift : $func}]
  set outside [expr {$percent / 100.0 * $core_period}]
  set group_ports [get_ports $patterns]
  if {$direction eq "in"} {
    set_input_delay {*}$core_clock -max $outside $group_ports
    set_input_delay {*}$core_clock -min $hold $group_ports
  } else {
    set_output_delay {*}$core_clock -max $outside $group_ports
    set_output_delay {*}$core_clock -min [expr {-$hold}] $group_ports
  }
}
