# Abstract and timing view of a routed layout, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# One corner
# With several corners loaded every view gets the slow clock-to-output, so CORNERS
# must name one corner alone.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "Views are written one corner a session, not for $corner"
}

# Routed clock tree and extracted wires
# The view then carries the block's insertion delay on its clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_SOURCE)].spef

report_clock_min_period
puts [format "Worst slack %s: setup %.1f, hold %.1f" $corner [worst_slack -max] [worst_slack -min]]

# Mean clock arrival of the registers against the middle of the earliest and
# latest, which is what the view's clock tree arcs let the top see. Behind
# clock gates the arrivals do not spread evenly about that middle, and the top
# balances its trunk with the mean.
set pins [get_pins -quiet -hierarchical * -filter "is_register_clock"]
set early [lsearch -all -inline -not -regexp [lmap pin $pins {get_property $pin arrival_min_rise}] {^$|INF}]
set late [lsearch -all -inline -not -regexp [lmap pin $pins {get_property $pin arrival_max_rise}] {^$|INF}]
if {![llength $early] || [llength $early] != [llength $late]} {
  error "No clocked register to measure the clock arrivals by"
}
set arrivals [expr {$corner eq "fast" ? $early : $late}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set middle [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
set offset_file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $offset_file [format "mean_offset_ps %.2f" [expr {$mean - $middle}]]
close $offset_file
puts [format "Clock arrival %s: registers' mean %.1f ps, middle of the view's arcs %.1f ps" $corner $mean $middle]

set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
puts "Timing view: $view"

# Occupied layers are blocked whole, so the top routes over the partition only above them
if {[env_var_equals VIEW_ABSTRACT 1]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "Abstract: $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef"
}
