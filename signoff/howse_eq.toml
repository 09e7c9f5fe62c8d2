include = ["signoff/howse_eq.limits.toml", "signoff/howse_eq.bumps.toml", "signoff/howse_eq.common.toml"]
design = "designs/howse_eq.json"

# The top is read flat with its eight partitions, some 310,000 cells, so every tool gets three times its time.
patience = 3

# The top as make signoff builds it, against a snapshot of the routed partition
[vars]
engine = "build/release/partition"
top = "build/release/howse_eq/results/asap7/howse_eq/base"

[files]
synth = "$top/1_2_yosys.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# Faults planted in the STATUS.ERR_NEW logic of apb_regs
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
