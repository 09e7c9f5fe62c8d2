include = "signoff/rls_engine.limits.toml"
design = "designs/rls_engine.json"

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

# Port budgets: the top owns 60% of the period on every port
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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
