# Setup repair on the legal placement

# This stage does not bar the platform's cells itself.
set_dont_use $::env(DONT_USE_CELLS)

# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
