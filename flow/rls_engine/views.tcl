# Abstract and timing view of the partition for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# One corner a run, named alone in CORNERS
# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "Views are written one corner a session, not for $corner"
}

# The view SDC has no port drivers, because the view writer would add the clock
# driver's delay to every arc.
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# A placed partition has no clock tree, so its view has no insertion to correct
set offset_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $offset_file "mean_offset_ps 0.00"
close $offset_file

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
puts "Timing view: $view"

# Occupied layers are blocked whole, so the top routes over the partition only above them
if {[env_var_equals VIEW_ABSTRACT 1]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Abstract: $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"
}
