# rls_engine constraints for synthesis, placement and repair

# scan_en stays free here, unlike in either sign-off mode, so that repair sees the functional and the shift paths together.
# For the same reason the scan data ports keep their delays on the core period, which the func mode cuts.
set core_period 1000
set budget_mode func

# The flow reads a copy of this file from its results folder, so the files it sources are looked for in the repository's constraints folder as well.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir rls_engine_common.sdc]]} {
    set constraints_dir [file join $::env(DESIGN_DIR) .. .. constraints]
}
source [file join $constraints_dir rls_engine_drive.sdc]
source [file join $constraints_dir rls_engine_common.sdc]
