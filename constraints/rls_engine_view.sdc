# rls_engine constraints for writing its timing views

# The views are written without the outside drivers, because the view writer would add the clock driver's delay to every arc and the top would then read hold too optimistically. scan_en stays free, so that the views carry the scan arcs for the top's shift mode.
set core_period 1000
set budget_mode func

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir rls_engine_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir rls_engine_common.sdc]
