# Bin output hold against the reference register of their budgets, top alone or flat

set corner $::env(REF_CORNER)
set view $::env(REF_VIEW)
set partition_dir $::env(RLS_ENGINE_RESULTS)
set edge [expr {$corner eq "slow" ? "max" : "min"}]

# Libraries of the corner
# The top alone takes the partition by its LEF and timing view, as its flow and
# sign-off do. Flat timing takes it by its netlist and SPEF.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {$view eq "top" || ![string match *rls_engine* [file tail $lib]]} {
    read_liberty $lib
  }
}
if {$view eq "top"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
} else {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
  read_verilog $partition_dir/6_final.v
}
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design howse_eq

set instances [lsort [lmap cell [get_cells u_engine*] {get_full_name $cell}]]
read_spef $::env(RESULTS_DIR)/6_final.spef
if {$view eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $partition_dir/6_final.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(REF_SDC)
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
}
set tag "ref $view $corner"

# Reference register of clk, as the SDC's at_mean_arrival chose it
set reference [lindex [at_mean_arrival clk] end]
set reference_name [get_full_name $reference]
puts [format "%s reference: %s early %.1f late %.1f, mean %.1f" $tag $reference_name \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [mean_clock_arrival clk]]

# Midway arrival of each clk register group, as at_mean_arrival weighs them
proc midway {pins} {
  set values {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e9 && abs($late) < 1e9} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  list [llength $values] [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0}]
}
set top_pins [lmap pin [get_pins -quiet */* -filter "is_register_clock"] {
  expr {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] && ![string match u_engine* [get_full_name $pin]] ? $pin : [continue]}
}]
puts [format "%s group howse_eq: %d registers, midway %.1f" $tag {*}[midway $top_pins]]
set all_pins $top_pins
if {$view eq "flat"} {
  foreach instance $instances {
    set pins [get_pins -quiet $instance/*/* -filter "is_register_clock"]
    lappend all_pins {*}$pins
    puts [format "%s group %s: %d registers, midway %.1f" $tag $instance {*}[midway $pins]]
  }
}
puts [format "%s group all: %d registers, midway %.1f" $tag {*}[midway $all_pins]]

# Hold and setup of the bin outputs, and the clock terms of the worst path
set outputs [get_ports {bin_in_ready eq_out_valid eq_out_data* eq_out_index*}]
set rows [open $::env(REF_OUT)/ports_${view}_$corner.csv w]
puts $rows "port,hold,setup"
set worst {}
foreach port $outputs {
  set name [get_full_name $port]
  set hold [get_property $port slack_min]
  set setup [get_property $port slack_max]
  puts $rows [format "%s,%.2f,%.2f" $name $hold $setup]
  if {$worst eq "" || $hold < [lindex $worst 0]} {
    set worst [list $hold $name]
  }
}
close $rows
puts [format "%s bin outputs: worst hold %.1f at %s" $tag {*}$worst]

with_output_to_variable text {report_checks -path_delay min -to [get_ports [lindex $worst 1]] -format full_clock_expanded -digits 2}
set file [open $::env(REF_OUT)/worst_${view}_$corner.rpt w]
puts $file $text
close $file
foreach term {"clock reconvergence pessimism" "clock network delay" "output external delay" "data arrival time"} {
  foreach line [split $text \n] {
    if {[string first $term $line] >= 0} {
      puts "$tag term: [string trim $line]"
    }
  }
}

# The same ports against another reference register
# REF_PINS names a file of register clock pins, one a line; each bin output is then
# timed against each of them as well, at the SDC's -min of 0, so that references
# can be compared on one layout.
if {[info exists ::env(REF_PINS)] && [file exists $::env(REF_PINS)]} {
  set file [open $::env(REF_PINS)]
  set others [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  foreach other $others {
    set pin [get_pins $other]
    set_output_delay -clock clk -min 0 -reference_pin $pin $outputs
    set worst {}
    foreach port $outputs {
      set hold [get_property $port slack_min]
      if {$worst eq "" || $hold < [lindex $worst 0]} {
        set worst [list $hold [get_full_name $port]]
      }
    }
    puts [format "%s against %s (early %.1f late %.1f): worst hold %.1f at %s" $tag $other \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] {*}$worst]
  }
}

# The same ports against the register nearest the overall mean in each group
# Flat timing's reference is whichever register lies nearest the mean, so its
# common clock path with the bin-output registers depends on the group it falls in.
proc nearest {pins mean} {
  set best {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e9 || abs($late) > 1e9} {
      continue
    }
    set off [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  lindex $best 1
}
if {[info exists ::env(REF_EACH)] && $::env(REF_EACH)} {
  set mean [lindex [midway $all_pins] 1]
  set groups [list howse_eq $top_pins]
  if {$view eq "flat"} {
    foreach instance $instances {
      lappend groups $instance [get_pins -quiet $instance/*/* -filter "is_register_clock"]
    }
  }
  foreach {group pins} $groups {
    set pin [nearest $pins $mean]
    set_output_delay -clock clk -min 0 -reference_pin $pin $outputs
    set worst {}
    foreach port $outputs {
      set hold [get_property $port slack_min]
      if {$worst eq "" || $hold < [lindex $worst 0]} {
        set worst [list $hold [get_full_name $port]]
      }
    }
    with_output_to_variable text {report_checks -path_delay min -to [get_ports [lindex $worst 1]] -digits 2}
    set crpr 0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
    puts [format "%s nearest in %s: %s (early %.1f late %.1f), worst hold %.1f at %s, reconvergence %s" $tag $group \
      [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] {*}$worst $crpr]
  }
}
