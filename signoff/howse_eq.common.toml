# Modes, crossings, scan and macros of the top

# Modes
[[mode]]
name = "func"
sdc = ["constraints/howse_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/howse_eq_shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_mon_sync.acknowledge"]
reason = "four-phase requests and acknowledges from the APB side, each into a sync_bit in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.acknowledge", "u_cfg_sync.word_wanted", "u_cfg_sync.busy", "u_ingress.init_busy", "u_mon_sync.request"]
reason = "handshake levels and status levels from the core, each into a sync_bit on the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_*", "u_mon_sync.held_*"]
reason = "held words of the handshakes: stable from the request until the acknowledge returns, and captured only while the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through reset_sync in their own clock domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them inactive while shifting"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls set by the tester for a whole mode: both low in operation, both high in shift"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "scan data, which the functional mode leaves untimed: every bit reaches only scan inputs of muxed scan flops whose select is scan_en, held low in this mode, so it reaches no register's state; the scan port check proves that structure on the routed netlists"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the RTL ties the top's own scan_out bits low"

# Macros
[[macro]]
name = "rls_engine"
# The partition's own sign-off run, under its configuration's name
report = "build/signoff/rls_engine_1ghz/report.json"
lef = "$engine/rls_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine/rls_engine_slow.lib", typical = "$engine/rls_engine_typical.lib", fast = "$engine/rls_engine_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Power
# Each partition counts with its own run's power, which adds 1.2 mW for each of
# its three SRAMs, so the top names no macro power of its own.
