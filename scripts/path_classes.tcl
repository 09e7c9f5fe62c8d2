# Worst setup paths by path class of a level, for the timing plan
#
# Reads a database of either level with the level's functional SDC at the slow
# corner (a placed one with ideal clocks and wires estimated from the placement,
# a later one with propagated clocks, a routed one with its extracted wires), and
# writes the worst path of each alternative of each class as
# JSON (CLASS_OUT/CLASS.N.json). scripts/path_classes.py sums them up.
#
# Variables: STAGE_DB (database in the results folder), CLASS_SDC (the mode's
# SDC), CLASS_DEFINITIONS (the classes of the level), CLASS_OUT (folder)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

# Wires from the placement, or from extraction on a routed database. A database
# with a built tree is timed with propagated clocks, and its port delays count
# from the registers' mean arrival.
if {[string match 6_final* $::env(STAGE_DB)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  }
  estimate_parasitics -placement
}
if {![string match 3_* $::env(STAGE_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
if {![string match 3_* $::env(STAGE_DB)]} {
  set_propagated_clock [all_clocks]
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set macros [lmap cell [get_cells -quiet -filter "is_macro==1" *] {get_full_name $cell}]

# Registers and macros whose full name matches one of the glob patterns; a
# pattern that matches none stops the script
proc cells_named {args} {
  set found {}
  foreach pattern $args {
    set matched [lsearch -all -inline -glob [concat $::registers $::macros] $pattern]
    if {![llength $matched]} {
      error "path classes: no register or macro matches $pattern"
    }
    lappend found {*}$matched
  }
  return [get_cells [lsort -unique $found]]
}

# Data pins of the registers whose full name matches one of the glob patterns,
# as endpoints for -to, which takes no instances
proc data_pins_of {args} {
  set found {}
  foreach pattern $args {
    set matched {}
    foreach pin $::data_pins {
      if {[string match $pattern [get_full_name [$pin instance]]]} {
        lappend matched $pin
      }
    }
    if {![llength $matched]} {
      error "path classes: no register data pin matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}
set data_pins [all_registers -data_pins]

source $::env(CLASS_DEFINITIONS)
file mkdir $::env(CLASS_OUT)
set period [get_property [lindex [all_clocks] 0] period]
set info [open $::env(CLASS_OUT)/run.txt w]
puts $info "design [current_design]"
puts $info "database $::env(STAGE_DB)"
puts $info "sdc [file tail $::env(CLASS_SDC)]"
puts $info "period_ps $period"
close $info

foreach {class alternatives} $classes {
  set index 0
  foreach options $alternatives {
    set selection [eval "list $options"]
    sta::redirect_file_begin $::env(CLASS_OUT)/$class.$index.json
    report_checks -path_delay max -group_path_count 1 -format json {*}$selection
    sta::redirect_file_end
    incr index
  }
}
puts "path classes: written to $::env(CLASS_OUT)"
