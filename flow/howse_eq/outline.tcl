# L-shaped die and core

source [file join [file dirname [info script]] plan.tcl]

# The die is drawn as the L itself, so the notch holds no rows, no grid and no
# routing. The core follows the die, because the partitions stand flush with
# its west, north and east edges.
set ::env(DIE_AREA) [plan::outline die]
set ::env(CORE_AREA) [plan::outline core]
plan::report
