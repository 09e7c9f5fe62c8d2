# Hold after detailed routing

# Hold repair at global route aims 14 ps past zero on estimated wires, and in
# release 1.4 the routed wires took up to 5 ps of that on the shortest paths
# (+9.4 ps at FF in the final report), which flat timing read below its 10 ps.
# Once extracted, the ends short of the margin get their delay here and are
# routed again. Only those ends are padded, as at global route, and the padding
# keeps the flow's setup margin, as at global route. Without it, laypnr's hold
# cells on bin outputs took the routed top from +45 to +17 ps at SS, and flat
# timing to +8.4 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 2 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only -setup_margin $::env(ROUTE_SETUP_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

foreach corner {slow fast} {
  puts [format "route repair %s: setup WNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
