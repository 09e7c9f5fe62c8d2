# Port budgets and timing repair behind the tree

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clock pins against the top's own registers
# A partition's registers are clocked one insertion delay after its clk pin, so
# the pin should be reached that much ahead of the top's registers.
set report [open $::env(REPORTS_DIR)/4_cts_partition_clocks.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s: mean arrival at the top's clk registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
foreach pin [get_pins u_engine*/clk] {
  report_arrival -scene slow -digits 1 [get_full_name $pin] >> $::env(REPORTS_DIR)/4_cts_partition_clocks.rpt
}

# Setup
# Hold waits for global routing. Repaired here on estimated wires, it padded the
# scan outputs with about 100 ps more than the routed top needed, all of it lost on setup.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_hold.rpt
write_def $::env(RESULTS_DIR)/4_cts.def
