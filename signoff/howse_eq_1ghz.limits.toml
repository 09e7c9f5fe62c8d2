# Howse-EQ top level, 1 GHz speed grade: the specification's limits with the core clock at 1.000 ns
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface and mode
[[timing.port]]
name = ["bin_in_*", "eq_out_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency at the planned two MAC units
[[goal]]
figure = "bench_bin_interval_cycles"
max = 5.0

[[goal]]
figure = "bench_bin_latency_cycles"
max = 24

# Outline at RTL freeze: the L of the floorplan (bounding box, notch included),
# sized from the partitions at 54% utilization and the channel widths
[[goal]]
figure = "die_area_um2"
max = 272000
