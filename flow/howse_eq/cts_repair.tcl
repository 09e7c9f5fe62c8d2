# Tap delays, port budgets and timing repair behind the tree

# Tap delays
# The trunk reaches its taps at different times, and the trees below the register
# taps differ in depth. Early taps get buffers in front until the mean clock
# arrival at SS of what each tap serves, the registers below it or those inside
# its partitions, meets the latest.

# A partition's registers are clocked on average midway between its clock-tree
# arcs after its clk pin. The slow view gives the arcs as tables over the pin's
# slew, without the late derate of the constraints (1.05), which flat timing
# applies inside the partition too.
proc view_arcs {master pin} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match ${master}* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text [string first "cell (\"$master\")" $text]]
    set arcs {}
    foreach arc {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $arc;" $text $start]
      if {$start < 0 || $at < 0} {
        utl::error FLW 31 "no $arc on $master/$pin in [file tail $lib]"
      }
      regexp -start $at {cell_rise\((\w+)\)} $text -> template
      regexp -start $at {values\("([^"]+)"\)} $text -> values
      regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> slews
      lappend arcs [split $values ,]
    }
    return [list [split $slews ,] {*}$arcs]
  }
  utl::error FLW 32 "no slow view of $master"
}

proc view_insertion {arcs slew} {
  lassign $arcs slews early late
  set index [expr {max(0, min([lsearch -real -bisect $slews $slew], [llength $slews] - 2))}]
  lassign [lrange $slews $index [expr {$index + 1}]] slew0 slew1
  set share [expr {($slew - $slew0) / ($slew1 - $slew0)}]
  set middle 0.0
  foreach table [list $early $late] {
    lassign [lrange $table $index [expr {$index + 1}]] value0 value1
    set middle [expr {$middle + ($value0 + $share * ($value1 - $value0)) / 2.0}]
  }
  return [expr {1.05 * $middle}]
}

# Clock pins of the registers and partitions below a net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Taps below a net of the trunk
proc taps_below {net} {
  set taps {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    } elseif {[string match clk_tap_* [$inst getName]]} {
      lappend taps $inst
    } elseif {[regexp {^clk_(trunk_|pad)} [$inst getName]]} {
      lappend taps {*}[taps_below [[$inst findITerm Y] getNet]]
    }
  }
  return $taps
}

# Mean arrival at SS below each tap
proc tap_means {tap_sinks views} {
  detailed_placement
  estimate_parasitics -placement
  set means [dict create]
  dict for {tap sinks} $tap_sinks {
    set total 0.0
    foreach iterm $sinks {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $views $key]} {
        set arrival [expr {$arrival + [view_insertion [dict get $views $key] [get_property $pin slew_max_rise]]}]
      }
      set total [expr {$total + $arrival}]
    }
    dict set means $tap [expr {$total / [llength $sinks]}]
  }
  return $means
}

# The cell that gives the mean below a tap closest to the target
proc trim {inst cells tap sinks views target} {
  set best [[$inst getMaster] getName]
  set miss [expr {abs([dict get [tap_means [dict create $tap $sinks] $views] $tap] - $target)}]
  foreach cell $cells {
    replace_cell $inst $cell
    set mean [dict get [tap_means [dict create $tap $sinks] $views] $tap]
    if {abs($mean - $target) < $miss} {
      set best $cell
      set miss [expr {abs($mean - $target)}]
    }
  }
  replace_cell $inst $best
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Trunk, taps and what they serve
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nodes [dict create]
set tap_sinks [dict create]
set views [dict create]
set rule NULL
foreach inst [$block getInsts] {
  if {[string match clk_tap_* [$inst getName]]} {
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    dict set tap_sinks $inst $sinks
    dict set nodes $inst [list $inst]
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      set key "[$master getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] && ![dict exists $views $key]} {
        dict set views $key [view_arcs [$master getName] [[$iterm getMTerm] getName]]
      }
    }
    if {$rule eq "NULL"} {
      set rule [[[$inst findITerm Y] getNet] getNonDefaultRule]
    }
  } elseif {[string match clk_trunk_* [$inst getName]]} {
    dict set nodes $inst [taps_below [[$inst findITerm Y] getNet]]
  } else {
    continue
  }
  unset_dont_touch [get_cells [$inst getName]]
  unset_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
}

# The rest of the stage, the port budgets included, uses the estimates that
# foretell extraction. They follow the routed trunk within about 10 ps, whereas
# the layer values price its long runs on M6 up to 35 ps slow.
source_env_var_if_exists LAYOUT_ESTIMATES_TCL

# Pads in front of the early taps, one a round, while a tap is short of the
# latest by more than half of what its last pad brought. Where every tap below a
# cell of the trunk is short, the pad goes in front of that cell instead.
set pad_cell BUFx2_ASAP7_75t_R
set means [tap_means $tap_sinks $views]
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps [dict map {tap mean} $means {expr {24.0}}]
set order [lsort -integer -decreasing -index 1 [lmap {node below} $nodes {list $node [llength $below]}]]
for {set round 0} {$round < 40} {incr round} {
  set early [dict keys [dict filter $means script {tap mean} {
    expr {$target - $mean > [dict get $steps $tap] / 2.0}
  }]]
  if {![llength $early]} {
    break
  }
  set padded {}
  foreach link $order {
    set node [lindex $link 0]
    set below [dict get $nodes $node]
    set short 1
    foreach tap $below {
      if {$tap ni $early || $tap in $padded} {
        set short 0
      }
    }
    if {$short} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$node getName]/A] \
        -location [lmap value [$node getLocation] {expr {double($value) / $dbu}}] -buffer_name clk_pad -net_name clk_pad
      lappend padded {*}$below
    }
  }
  set before $means
  set means [tap_means $tap_sinks $views]
  foreach tap $padded {
    dict set steps $tap [expr {max(5.0, [dict get $means $tap] - [dict get $before $tap])}]
  }
}

# The sizes of each tap and of its last pad trim what is left
set pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set tap_cells {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
dict for {tap sinks} $tap_sinks {
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clk_pad* [[$driver getInst] getName]]} {
    trim [$driver getInst] $pad_cells $tap $sinks $views $target
  }
  trim $tap $tap_cells $tap $sinks $views $target
}
set means [tap_means $tap_sinks $views]

# Keep the trunk, pads and taps, all on the rule that the tree builder gave the
# nets below the taps
foreach inst [$block getInsts] {
  if {[regexp {^clk_(pad|tap_|trunk_)} [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    if {![llength [$net getBTerms]]} {
      $net setSigType CLOCK
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
    }
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_taps.rpt w]
dict for {tap mean} $means {
  puts $report [format "%-48s %5d sinks, mean arrival %.1f ps" [$tap getName] [llength [dict get $tap_sinks $tap]] $mean]
}
close $report
puts [format "tap delays: %d rounds of pads, target %.1f ps, means %.1f to %.1f ps" $round $target \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Port budgets from the mean arrival of the built tree
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clock pins against the top's own registers
# A partition's registers are clocked one insertion delay after its clk pin, so
# the pin should be reached that much ahead of the top's registers.
set report [open $::env(REPORTS_DIR)/4_cts_partition_clocks.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s: mean arrival at the top's clk registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
foreach pin [get_pins u_engine*/clk] {
  report_arrival -scene slow -digits 1 [get_full_name $pin] >> $::env(REPORTS_DIR)/4_cts_partition_clocks.rpt
}

# Setup
# Hold waits for global routing. Repaired here on estimated wires, it padded the
# scan outputs with about 100 ps more than the routed top needed, all of it lost on setup.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_hold.rpt
write_def $::env(RESULTS_DIR)/4_cts.def
