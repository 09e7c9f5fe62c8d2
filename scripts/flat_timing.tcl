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
