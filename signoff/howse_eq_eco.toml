include = ["signoff/howse_eq.limits.toml", "signoff/howse_eq.bumps.toml", "signoff/howse_eq.common.toml"]
design = "eco/howse_eq.json"

# The top is read flat with its eight partitions, some 310,000 cells, so every tool gets three times its time.
patience = 3

# Release 1.2: STATUS.ERR_NEW made in metal on the routed top of release 1.1, both as make
# signoff builds them, and a synthesis of the patched RTL for the equivalence proof
[vars]
engine = "build/release/partition"
base = "build/release/howse_eq/results/asap7/howse_eq/base"
top = "build/release/howse_eq/results/asap7/howse_eq/eco"

[files]
synth = "build/release/eco_synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change of release 1.1: spare cells are reconnected and no cell is added, moved, removed or resized"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Faults of the change, planted in the patched copy of the RTL
[[fault]]
name = "err_new_clear_beats_copy"
build = "python3 tests/faults/err_new_fault.py clear_beats_copy"
fails = "bench"

[[fault]]
name = "err_new_no_reset"
build = "python3 tests/faults/err_new_fault.py no_reset"
fails = "bench"

[[fault]]
name = "err_new_read_as_zero"
build = "python3 tests/faults/err_new_fault.py read_as_zero"
fails = "bench"
