# Synthesis at the slow corner, settings from the flow's variables
set design $::env(DESIGN_NAME)
set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Libraries, standard cells first and macros last
# The first library read sets the units.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
flow_source $::env(LAYER_PARASITICS_FILE)

# Cells
# The flow bars the clock gates from repair. They are taken off the list here
# because the hand-placed ones must stay legal.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
# Cells that layout may use but synthesis may not, such as a threshold voltage
# that only timing repair is to bring in on the paths that need it
if {[info exists ::env(SYNTH_DONT_USE_CELLS)] && [llength $::env(SYNTH_DONT_USE_CELLS)]} {
  set_dont_use $::env(SYNTH_DONT_USE_CELLS)
}
set_tie_cells -per_port \
  -high [lrange $::env(TIEHI_CELL_AND_PORT) 0 1] \
  -low [lrange $::env(TIELO_CELL_AND_PORT) 0 1]
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# Registers as written
# Equivalence and the sign-off register check pair flops by name and value, so
# no register is dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design -unit_per_file -ignore_assertions $::env(VERILOG_FILES)
link_design $design

# The clock gates are instantiated by hand and stay as they are
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$design.v
