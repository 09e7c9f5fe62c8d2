# The 1 GHz speed grade (release 1.4). The 850 MHz grade is release 1.3, signed
# off by the configuration rls_engine at its own commit.
include = "signoff/rls_engine_1ghz.limits.toml"
design = "designs/rls_engine.json"

# Power at the grade's clock: the workload run with the bench's clock at 1.000 ns
[power]
workload = "test=workload +period_ns=1.0"

[files]
synth = "build/flow/rls_engine/results/asap7/rls_engine/base/1_2_yosys.v"
def = "build/flow/rls_engine/results/asap7/rls_engine/base/6_final.def"
gds = "build/flow/rls_engine/results/asap7/rls_engine/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rls_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rls_engine_shift.sdc"]

# Port budgets
# The top owns at least 60% of the period on every port, and each group takes
# its share from the table in constraints/rls_engine_budgets.tcl.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bc_valid", "bc_addr*", "bc_x*", "bc_ref*", "bc_train"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["cfg_lambda*", "cfg_lambda_inv*", "cfg_delta*", "cfg_init"]
input_pct = [0.0, 60.0]

# The reset takes 70% outside in the func mode
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0.0, 60.0]

# The partition keeps its returns 30 ps past its mean clock, which is 3.0% of
# the functional period and 0.3% of the shift period
[[timing.port]]
name = ["rt_valid", "rt_y*", "rt_err_valid", "rt_err*", "rt_wb_done", "rt_init_done"]
modes = ["func"]
output_pct = [-3.0, 60.0]

[[timing.port]]
name = ["rt_valid", "rt_y*", "rt_err_valid", "rt_err*", "rt_wb_done", "rt_init_done"]
modes = ["shift"]
output_pct = [-0.3, 60.0]

[[timing.port]]
name = ["scan_en"]
input_pct = [0.0, 60.0]

# The func mode cuts the scan data ports, so their budgets bind in shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 60.0]

# The partition keeps its scan outputs 30 ps past its mean clock, 0.3% of the
# shift period
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [-0.3, 60.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Release 1.4: the partition's standard-cell area at most release 1.3's 5,144 um2
# (R29) plus 10%, for the sizing and added registers of the faster clock
[[goal]]
figure = "cell_area_um2"
max = 5660
