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
