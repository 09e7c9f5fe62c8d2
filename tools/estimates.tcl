# Estimates from the kit's extraction rules
# laypnr's estimate_parasitics then foretells extraction. From the layer values
# alone it priced the top's clock trunk up to 35 ps slow on its long M6 runs.
set_extraction_rules_file $::env(RCX_RULES)

# Hold repair without padding in hand
# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN, to
# keep slack in hand. On the top it put four to five buffers on return paths
# that needed one or two, and left them 60 ps over the margin at FF (R26).
# -hold_missed_only stops that. The flow's helper takes no options of its own,
# so the global route step's call is given it here.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
