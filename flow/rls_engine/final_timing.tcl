# Slack at each corner from the extracted wires

# Each corner reads the SPEF again for itself. The flow reads it once, and with
# several corners that left fast-corner hold a few picoseconds off sign-off's.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_corners.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/6_final_hold.rpt
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
