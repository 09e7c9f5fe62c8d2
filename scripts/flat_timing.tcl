# Flat timing of the routed top with the routed partitions inside it, one corner a session
#
# Both netlists are linked, the top reads its own SPEF and each partition instance
# the partition's SPEF under its path. Lines starting with "flat" are the summary.

set corner $::env(FLAT_CORNER)
set mode [file rootname [file tail $::env(FLAT_SDC)]]
set partition_dir $::env(RLS_ENGINE_RESULTS)

# Libraries of the corner, without the partition's timing view
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match *rls_engine* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

read_verilog $partition_dir/6_final.v
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design howse_eq

# SLVT share of the standard cells at each level
set instances [lsort [lmap cell [get_cells u_engine*] {get_full_name $cell}]]
foreach {level cells} [list howse_eq [get_cells -filter "ref_name !~ rls_engine" *] \
    rls_engine [get_cells [lindex $instances 0]/*]] {
  set standard [lsearch -all -inline -regexp [lmap cell $cells {get_property $cell ref_name}] {_ASAP7_75t_}]
  set slvt [llength [lsearch -all -inline -glob $standard *_ASAP7_75t_SL]]
  puts [format "flat %s cells: %d standard, %d SLVT (%.1f%%)" $level [llength $standard] $slvt \
    [expr {100.0 * $slvt / max(1, [llength $standard])}]]
}

# Wires
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach instance $instances {
  read_spef -path $instance $partition_dir/6_final.spef
}

# Constraints of the mode, and the partition's own derate on its SRAMs
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

puts [format "flat %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Insertion delay and skew of clk over the registers of both levels
foreach {what command} {latency {report_clock_latency -clock clk -digits 1} \
    setup_skew {report_clock_skew -setup -clock clk -digits 1} hold_skew {report_clock_skew -hold -clock clk -digits 1}} {
  with_output_to_variable text $command
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      puts "flat $mode $corner $what: $line"
    }
  }
}

# Endpoints inside each partition, against the partition's own figures
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance in $instances} {
    dict lappend endpoints $instance $pin
  }
}

proc endpoint_slack {pins delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -to $pins]
  set slacks [lmap {match value} [regexp -all -inline {([-0-9.]+)\s+slack \(} $text] {set value}]
  if {![llength $slacks]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach instance $instances {
  set pins [dict get $endpoints $instance]
  puts [format "flat %s %s %s: %d register endpoints, setup %s, hold %s" $mode $corner $instance \
    [llength $pins] [endpoint_slack $pins max] [endpoint_slack $pins min]]
}

set prefix $::env(REPORTS_DIR)/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 10 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 > ${prefix}_hold.rpt
file delete ${prefix}_partition_setup.rpt ${prefix}_partition_hold.rpt
foreach instance $instances {
  report_checks -path_delay max -to [dict get $endpoints $instance] >> ${prefix}_partition_setup.rpt
  report_checks -path_delay min -to [dict get $endpoints $instance] >> ${prefix}_partition_hold.rpt
}
report_check_types -violators > ${prefix}_violators.rpt

# Port budgets of each partition in its place
# The partition is signed off with FLAT_PORT_BUDGET percent of the period outside
# each port, counted from the mean clock arrival at its own registers. At the slow
# corner an input must arrive and an output be needed within that share; at the
# fast corner an input must not arrive, nor an output be needed, before that mean.
# A port is read at the partition's own cells on its inner net.
set share [expr {$::env(FLAT_PORT_BUDGET) / 100.0}]
set period [get_property [get_clocks clk] period]
set edge [expr {$corner eq "slow" ? "max" : "min"}]
set over 0
set budget_report [open ${prefix}_budgets.rpt w]
foreach instance $instances {
  set arrivals [lmap pin [get_pins -quiet $instance/*/* -filter "is_register_clock"] {
    get_property $pin arrival_${edge}_rise
  }]
  set arrivals [lsearch -all -inline -not -regexp $arrivals {^$|INF}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst_in {}
  set worst_out {}
  foreach port [get_pins $instance/*] {
    set name [get_property $port name]
    if {$name eq "clk"} {
      continue
    }
    set inner [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] -filter "!is_hierarchical"]
    if {[get_property $port direction] eq "input"} {
      set times [lmap pin [get_pins -quiet $inner -filter "direction == input"] {get_property $pin arrival_$edge}]
      set times [lsearch -all -inline -not -regexp $times {^$|INF}]
      if {![llength $times]} {
        continue
      }
      if {$edge eq "max"} {
        set margin [expr {$mean + $share * $period - [tcl::mathfunc::max {*}$times]}]
      } else {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean}]
      }
      set side in
    } else {
      set times [lmap pin [get_pins -quiet $inner -filter "direction == output"] {get_property $pin required_$edge}]
      set times [lsearch -all -inline -not -regexp $times {^$|INF}]
      if {![llength $times]} {
        continue
      }
      if {$edge eq "max"} {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean - (1.0 - $share) * $period}]
      } else {
        set margin [expr {$mean - [tcl::mathfunc::max {*}$times]}]
      }
      set side out
    }
    puts $budget_report [format "%s %s %s %.1f" $instance $side $name $margin]
    if {$margin < 0} {
      incr over
    }
    set worst worst_$side
    if {[set $worst] eq "" || $margin < [lindex [set $worst] 0]} {
      set $worst [list $margin $name]
    }
  }
  puts [format "flat %s %s %s budgets: mean clock %.1f, inputs %.1f at %s, outputs %.1f at %s" \
    $mode $corner $instance $mean {*}$worst_in {*}$worst_out]
}
close $budget_report
puts "flat $mode $corner budgets: $over partition ports outside their budget of $::env(FLAT_PORT_BUDGET)%"
