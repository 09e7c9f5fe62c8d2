include = ["signoff/howse_eq_1ghz.limits.toml", "signoff/howse_eq.bumps.toml", "signoff/howse_eq.common.toml"]
design = "designs/howse_eq.json"

# The top is read flat with its eight partitions, some 310,000 cells, so every tool gets three times its time.
patience = 3

# The top as make signoff builds it, against a snapshot of the routed partition
[vars]
engine = "build/release/partition"
top = "build/release/howse_eq/results/asap7/howse_eq/base"

# Power at the grade's clock: the workload run with the bench's clock at 1.000 ns
[power]
workload = "test=workload +period_ns=1.0"

[files]
synth = "$top/1_2_yosys.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# Release 1.4: block power at TT on the workload at 1 GHz not above release 1.3's
# 165.5 mW at 850 MHz (R29), the same power envelope; the top's own standard-cell
# area held to release 1.3's goal
[[goal]]
figure = "power_mw"
max = 165.5

[[goal]]
figure = "cell_area_um2"
max = 3350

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
