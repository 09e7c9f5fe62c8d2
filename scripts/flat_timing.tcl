# Flat timing of the routed top with the routed partitions inside it, one corner a session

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

# Wires, the partition's SPEF under each instance path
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

# Summary lines start with "flat", which the Makefile and budget_triage.py parse.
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

# Mean clock arrival at the clk registers of each partition and of the top
# The top's apb_pclk registers hang on a tree of their own, so they are left out.
set edge_name [expr {$corner eq "slow" ? "max" : "min"}]
set means {}
foreach level [concat $instances howse_eq] {
  if {$level eq "howse_eq"} {
    set pins [lmap pin [get_pins -quiet */* -filter "is_register_clock"] {
      expr {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] ? $pin : [continue]}
    }]
  } else {
    set pins [get_pins -quiet $level/*/* -filter "is_register_clock"]
  }
  set arrivals [lsearch -all -inline -not -regexp [lmap pin $pins {get_property $pin arrival_${edge_name}_rise}] {^$|INF}]
  if {![llength $arrivals]} {
    error "No clocked register in $level"
  }
  dict set means $level [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "flat %s %s mean clock: %s, spread %.1f" $mode $corner \
  [join [lmap {level mean} $means {format "%s %.1f" $level $mean}] ", "] $spread]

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

# Port budgets of each partition in its place, by port group
# The partition is signed off with each group's share of the period outside its
# ports (constraints/rls_engine_budgets.tcl), counted from the mean clock arrival
# at its own registers. At the slow corner an input must arrive, and an output be
# needed, within that share. At the fast corner an input must not arrive, nor an
# output be needed, before that mean plus the group's hold term. A port is read at
# the partition's own cells on its inner net. A group that the mode does not time
# is counted, not checked.
# The capture run is timed at the shift clock, so it takes the shift column.
source $::env(FLAT_BUDGETS)
if {![regexp {_(func|shift|capture)$} $mode -> run_mode]} {
  error "No budget column for the mode $mode"
}
set budget_mode [expr {$run_mode eq "func" ? "func" : "shift"}]
set group_names {}
foreach {group direction func shift hold patterns} $port_budgets {
  lappend group_names $group
  set group_hold($group) $hold
  set group_direction($group) $direction
  set group_percent($group) [expr {$budget_mode eq "func" ? $func : $shift}]
  set group_patterns($group) $patterns
  set group_ports($group) 0
  set group_checked($group) 0
  set group_constant($group) 0
  set group_values($group) {}
  set group_over($group) 0
  set group_worst($group) {}
}

proc port_group {name} {
  set found {}
  foreach group $::group_names {
    foreach pattern $::group_patterns($group) {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "Partition port $name is in [llength $found] budget groups"
  }
  return [lindex $found 0]
}

# A port without a timed pin on its inner net counts as held by the mode only
# where every such pin has a constant logic value.
proc held_constant {group pins} {
  upvar #0 place_constant($group) count group_values($group) values
  set found [lsort -unique [lmap pin $pins {sta::pin_sim_logic_value $pin}]]
  if {[llength $pins] && [llength $found] == 1 && $found in {0 1}} {
    incr count
    set values [lsort -unique [concat $values $found]]
  }
}

# Arrivals at a partition input launched by clk, which clocks every register inside
# scan_en also has an apb_pclk input delay for the top's apb_pclk registers, whose
# paths into a partition are false, so that arrival is left out.
proc clk_arrivals {pins edge} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
      set line [string trim $line]
      if {![string match (* $line]} {
        continue
      }
      if {![regexp {^\((\S+) [v^]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock \
          rise_early rise_late fall_early fall_late]} {
        error "Unparsed arrival at [get_full_name $pin]: $line"
      }
      if {$clock eq "clk"} {
        set pair [expr {$edge eq "max" ? [list $rise_late $fall_late] : [list $rise_early $fall_early]}]
        lappend times {*}[lsearch -all -inline -regexp $pair {^-?[0-9.]+$}]
      }
    }
  }
  return $times
}

proc worst_text {worst} {
  if {![llength $worst]} {
    return none
  }
  format "%.1f at %s" {*}$worst
}

set period [get_property [get_clocks clk] period]
set edge [expr {$corner eq "slow" ? "max" : "min"}]
set over 0
set budget_report [open ${prefix}_budgets.rpt w]
set port_table [open ${prefix}_ports.csv w]
puts $port_table "instance,port,direction,mode,corner,arrival,required,budget,slack"
foreach instance $instances {
  set arrivals [lmap pin [get_pins -quiet $instance/*/* -filter "is_register_clock"] {
    get_property $pin arrival_${edge}_rise
  }]
  set arrivals [lsearch -all -inline -not -regexp $arrivals {^$|INF}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst_in {}
  set worst_out {}
  foreach group $group_names {
    set place_ports($group) 0
    set place_checked($group) 0
    set place_constant($group) 0
    set place_over($group) 0
    set place_worst($group) {}
  }
  foreach port [get_pins $instance/*] {
    set name [get_property $port name]
    if {$name eq "clk"} {
      continue
    }
    set group [port_group $name]
    set side [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    if {$side ne $group_direction($group)} {
      error "Partition port $name is an ${side}put in the group $group"
    }
    incr place_ports($group)
    if {$group_percent($group) eq "-"} {
      continue
    }
    set share [expr {$group_percent($group) / 100.0}]
    set inner [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] -filter "!is_hierarchical"]
    if {$side eq "in"} {
      set times [clk_arrivals [get_pins -quiet $inner -filter "direction == input"] $edge]
      if {![llength $times]} {
        held_constant $group $inner
        continue
      }
      if {$edge eq "max"} {
        set margin [expr {$mean + $share * $period - [tcl::mathfunc::max {*}$times]}]
      } else {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean - $group_hold($group)}]
      }
    } else {
      set times [lmap pin [get_pins -quiet $inner -filter "direction == output"] {get_property $pin required_$edge}]
      set times [lsearch -all -inline -not -regexp $times {^$|INF}]
      if {![llength $times]} {
        held_constant $group $inner
        continue
      }
      if {$edge eq "max"} {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean - (1.0 - $share) * $period}]
      } else {
        set margin [expr {$mean + $group_hold($group) - [tcl::mathfunc::max {*}$times]}]
      }
    }
    puts $budget_report [format "%s %s %s %.1f" $instance $side $name $margin]

    # Per-port row, with arrival and required worked back from the margin
    # The slack is required minus arrival at the slow corner and arrival minus
    # required at the fast one.
    set measured [expr {($side eq "in") == ($edge eq "max") ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
    set sign [expr {$edge eq "max" ? 1.0 : -1.0}]
    if {$side eq "in"} {
      set arrival $measured
      set required [expr {$measured + $sign * $margin}]
    } else {
      set required $measured
      set arrival [expr {$measured - $sign * $margin}]
    }
    puts $port_table [format "%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f" $instance $name \
      [get_property $port direction] $mode $corner $arrival $required [expr {$share * $period}] $margin]
    incr place_checked($group)
    if {$margin < 0} {
      incr over
      incr place_over($group)
    }
    if {$place_worst($group) eq "" || $margin < [lindex $place_worst($group) 0]} {
      set place_worst($group) [list $margin $name]
    }
    set worst worst_$side
    if {[set $worst] eq "" || $margin < [lindex [set $worst] 0]} {
      set $worst [list $margin $name]
    }
  }
  puts [format "flat %s %s %s budgets: mean clock %.1f, inputs %.1f at %s, outputs %.1f at %s" \
    $mode $corner $instance $mean {*}$worst_in {*}$worst_out]

  # Each group in this place, and its sums over the places
  set other_mode [expr {$budget_mode eq "func" ? "shift" : "func"}]
  foreach group $group_names {
    incr group_ports($group) $place_ports($group)
    if {$group_percent($group) eq "-"} {
      puts "flat $mode $corner $instance $group: $place_ports($group) ports, timed in $other_mode mode only"
      continue
    }
    incr group_checked($group) $place_checked($group)
    incr group_constant($group) $place_constant($group)
    incr group_over($group) $place_over($group)
    set worst $place_worst($group)
    if {[llength $worst] && ($group_worst($group) eq "" || [lindex $worst 0] < [lindex $group_worst($group) 0])} {
      set group_worst($group) [list [lindex $worst 0] $instance/[lindex $worst 1]]
    }
    if {!$place_checked($group) && $place_constant($group) == $place_ports($group)} {
      puts "flat $mode $corner $instance $group: $place_ports($group) ports held constant by the mode"
      continue
    }
    puts [format "flat %s %s %s %s: %d of %d ports checked at %s%%, %d over, worst %s" $mode $corner \
      $instance $group $place_checked($group) $place_ports($group) $group_percent($group) \
      $place_over($group) [worst_text $worst]]
  }
}
close $budget_report
close $port_table

# Groups over all places
# A group that the mode times fails if any of its ports is neither checked nor held
# constant by the mode, so a group with no checked port passes only when the mode
# holds every one of its ports.
set unchecked {}
foreach group $group_names {
  if {$group_percent($group) eq "-"} {
    puts "flat $mode $corner $group: $group_ports($group) ports in [llength $instances] places, timed in $other_mode mode only"
  } elseif {!$group_checked($group) && $group_constant($group) == $group_ports($group)} {
    puts "flat $mode $corner $group: $group_ports($group) ports held constant by the mode (at [join $group_values($group) " and "])"
  } else {
    puts [format "flat %s %s %s: %d of %d ports checked at %s%% in %d places, %d over, worst %s" $mode $corner \
      $group $group_checked($group) $group_ports($group) $group_percent($group) [llength $instances] \
      $group_over($group) [worst_text $group_worst($group)]]
    if {$group_checked($group) + $group_constant($group) < $group_ports($group)} {
      lappend unchecked $group
    }
  }
}
# Hold terms at SS
# The hold terms bind at FF, but they are promises at every corner, so the slow
# session checks them against the early arrivals as well, with the terms that
# the table gives for SS where they differ.
if {$corner eq "slow"} {
  foreach group $group_names {
    set slow_term($group) $group_hold($group)
    if {[info exists slow_hold_terms] && [dict exists $slow_hold_terms $group]} {
      set slow_term($group) [dict get $slow_hold_terms $group]
    }
  }
  foreach group $group_names {
    set slow_hold_checked($group) 0
    set slow_hold_over($group) 0
    set slow_hold_worst($group) {}
  }
  foreach instance $instances {
    set arrivals [lmap pin [get_pins -quiet $instance/*/* -filter "is_register_clock"] {
      get_property $pin arrival_min_rise
    }]
    set arrivals [lsearch -all -inline -not -regexp $arrivals {^$|INF}]
    set early_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach port [get_pins $instance/*] {
      set name [get_property $port name]
      if {$name eq "clk"} {
        continue
      }
      set group [port_group $name]
      if {$group_percent($group) eq "-"} {
        continue
      }
      set inner [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] -filter "!is_hierarchical"]
      if {$group_direction($group) eq "in"} {
        set times [clk_arrivals [get_pins -quiet $inner -filter "direction == input"] min]
        if {![llength $times]} {
          continue
        }
        set margin [expr {[tcl::mathfunc::min {*}$times] - $early_mean - $slow_term($group)}]
      } else {
        set times [lmap pin [get_pins -quiet $inner -filter "direction == output"] {get_property $pin required_min}]
        set times [lsearch -all -inline -not -regexp $times {^$|INF}]
        if {![llength $times]} {
          continue
        }
        set margin [expr {$early_mean + $slow_term($group) - [tcl::mathfunc::max {*}$times]}]
      }
      incr slow_hold_checked($group)
      if {$margin < 0} {
        incr over
        incr slow_hold_over($group)
      }
      if {$slow_hold_worst($group) eq "" || $margin < [lindex $slow_hold_worst($group) 0]} {
        set slow_hold_worst($group) [list $margin $instance/$name]
      }
    }
  }
  foreach group $group_names {
    if {$group_percent($group) ne "-" && $slow_hold_checked($group)} {
      puts [format "flat %s %s %s hold term: %d ports checked against %s ps, %d over, worst %s" $mode $corner \
        $group $slow_hold_checked($group) $slow_term($group) $slow_hold_over($group) [worst_text $slow_hold_worst($group)]]
    }
  }
}
puts "flat $mode $corner budgets: $over partition ports outside their group's budget"
puts "flat $mode $corner groups: [llength $unchecked] timed groups with a port neither checked nor held constant[expr {[llength $unchecked] ? " ([join $unchecked {, }])" : ""}]"

# scan_en to the scan flops and clock gates, in the capture run
# Every SE pin, of a scan flop or of a clock gate (its test enable), must be reached
# from scan_en and checked: setup at the slow corner, hold at the fast one.
if {$run_mode eq "capture"} {
  set check [expr {$edge eq "max" ? "setup" : "hold"}]
  set enable_pins [get_pins -hierarchical */SE]
  set path_slack [dict create]
  foreach path_end [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay $edge \
      -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $path_slack $name] || $slack < [dict get $path_slack $name]} {
      dict set path_slack $name $slack
    }
  }
  set failed 0
  foreach kind {flops gates} {
    set pin_count($kind) 0
    set timed($kind) 0
    set enable_worst($kind) {}
    set first_bad($kind) {}
  }
  foreach pin $enable_pins {
    set name [get_full_name $pin]
    set kind [expr {[string match ICG* [get_property [get_property $pin instance] ref_name]] ? "gates" : "flops"}]
    incr pin_count($kind)
    if {![dict exists $path_slack $name]} {
      incr failed
      lappend first_bad($kind) "$name untimed"
      continue
    }
    set slack [dict get $path_slack $name]
    incr timed($kind)
    if {$slack < 0} {
      incr failed
      lappend first_bad($kind) [format "%s %.1f" $name $slack]
    }
    if {$enable_worst($kind) eq "" || $slack < [lindex $enable_worst($kind) 0]} {
      set enable_worst($kind) [list $slack $name]
    }
  }
  foreach kind {flops gates} text {"SE pins of scan flops" "test enables (SE) of clock gates"} {
    puts [format "flat %s %s scan_en %s: %d %s, %d timed from scan_en, %s worst %s" $mode $corner $kind \
      $pin_count($kind) $text $timed($kind) $check [worst_text $enable_worst($kind)]]
    foreach bad [lrange $first_bad($kind) 0 9] {
      puts "flat $mode $corner scan_en $kind failing: $bad"
    }
  }
  if {!$pin_count(flops) || !$pin_count(gates)} {
    error "No scan flop or no clock gate found by its SE pin"
  }
  puts "flat $mode $corner enables: $failed of [expr {$pin_count(flops) + $pin_count(gates)}] SE and TE pins untimed or negative"
  report_checks -from [get_ports scan_en] -path_delay $edge -group_path_count 10 > ${prefix}_scan_enable.rpt
}
