# Tap delays, port budgets and timing repair behind the tree

# Constraints first, for the derates and the hold uncertainty
source $::env(FLOW_SDC)
set derates [dict create early $early_derate late $late_derate]

# Tap delays
# The trunk reaches its taps at different times, and the trees below the register
# taps differ in depth. Early taps get buffers in front and taps and buffers are
# sized until the mean clock arrival of what each tap serves, the registers below
# it or those inside its partitions, is as even as it can be at SS and FF at once.

# A partition's registers are clocked on average midway between its clock-tree
# arcs after its clk pin, moved by the offset that the view's session measured.
# Behind the partition's clock gates the mean lies 10 to 25 ps past the middle,
# and balanced to the middle alone, flat timing put the partitions 26 ps after
# the top's registers at SS. The views give the arcs as tables over the pin's slew,
# without the derates of the constraints, which flat timing applies inside the
# partition too. The session took the middle of the earliest pin's early and the
# latest pin's late arrival, so the early arc takes the early derate and the late
# arc the late one at every corner. One derate on both put the partitions 8 ps
# late at SS and 9 ps early at FF (R37, R38).
proc view_arcs {master pin corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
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
    # The registers' mean against the arcs' middle, written beside the view
    set offset_path [file rootname $lib].clock
    if {![file exists $offset_path] || ![regexp {^mean_offset_ps (-?[0-9.]+)$} [string trim [exec cat $offset_path]] -> offset]} {
      utl::error FLW 35 "no mean clock offset for the $corner view of $master in $offset_path"
    }
    return [list [split $slews ,] {*}$arcs $offset]
  }
  utl::error FLW 32 "no $corner view of $master"
}

proc view_insertion {arcs slew derates} {
  lassign $arcs slews early late offset
  set index [expr {max(0, min([lsearch -real -bisect $slews $slew], [llength $slews] - 2))}]
  lassign [lrange $slews $index [expr {$index + 1}]] slew0 slew1
  set share [expr {($slew - $slew0) / ($slew1 - $slew0)}]
  set middle 0.0
  foreach table [list $early $late] kind {early late} {
    lassign [lrange $table $index [expr {$index + 1}]] value0 value1
    set middle [expr {$middle + [dict get $derates $kind] * ($value0 + $share * ($value1 - $value0)) / 2.0}]
  }
  return [expr {$middle + $offset}]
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

# Mean arrival below each tap, the late one at SS and the early one at FF, as
# flat timing takes them, on the global routes
proc tap_means {tap_sinks views derates} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set means [dict create]
  dict for {tap sinks} $tap_sinks {
    set totals [dict create slow 0.0 fast 0.0]
    foreach iterm $sinks {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      foreach {corner edge} {slow max fast min} {
        set arrival [get_property $pin arrival_${edge}_rise]
        if {[dict exists $views $key]} {
          set arrival [expr {$arrival + [view_insertion [dict get $views $key $corner] \
            [get_property $pin slew_${edge}_rise] $derates]}]
        }
        dict set totals $corner [expr {[dict get $totals $corner] + $arrival}]
      }
    }
    dict set means $tap [dict map {corner total} $totals {expr {$total / [llength $sinks]}}]
  }
  return $means
}

proc corner_spread {means corner} {
  set values [lmap {tap mean} $means {dict get $mean $corner}]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Mean distance of the taps from their average at one corner
proc corner_deviation {means corner} {
  set values [lmap {tap mean} $means {dict get $mean $corner}]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  expr {[tcl::mathop::+ {*}[lmap value $values {expr {abs($value - $average)}}]] / [llength $values]}
}

# The larger spread decides, and the smaller one breaks ties. Each tap's
# distance from the average counts as well, so that the sizes move every tap
# toward the middle and not only the earliest and the latest.
proc imbalance {means} {
  set slow [corner_spread $means slow]
  set fast [corner_spread $means fast]
  expr {max($slow, $fast) + 0.25 * min($slow, $fast) + 0.5 * ([corner_deviation $means slow] + [corner_deviation $means fast])}
}

# The cell that makes the taps most even
proc trim {inst cells tap sinks views derates means} {
  set best [[$inst getMaster] getName]
  set score [imbalance $means]
  foreach cell $cells {
    replace_cell $inst $cell
    dict set means $tap [dict get [tap_means [dict create $tap $sinks] $views $derates] $tap]
    if {[imbalance $means] < $score} {
      set best $cell
      set score [imbalance $means]
    }
  }
  replace_cell $inst $best
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Clock gates on their taps' own nets
# The tree builder takes a gate's clock pin as one more sink of its tap's tree,
# so the registers behind a gate came a gate and a tree later than the tap's
# other registers, about 120 ps at SS. Hung on the tap's net, the gate and its
# tree take about as long as the tap's tree does. The walk up passes buffers and
# the tree builder's clock inverters, and a gate moves only where the inverters
# below its tap come in pairs, so that no gate changes polarity.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set tap_net NULL
  set walked {}
  set inversions 0
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend walked "[$cell getName] ($master)"
    if {[string match clk_tap_* [$cell getName]]} {
      set tap_net $net
      break
    }
    if {[string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$tap_net eq "NULL" || $inversions % 2} {
    utl::error FLW 34 "no tap above the clock gate [$inst getName] with its polarity, whose clock comes from [join $walked {, }]"
  }
  $clock disconnect
  $clock connect $tap_net
  puts "clock gate: [$inst getName] on [$tap_net getName]"
}

# Trunk, taps and what they serve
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
        foreach corner {slow fast} {
          dict set views $key $corner [view_arcs [$master getName] [[$iterm getMTerm] getName] $corner]
        }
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

# Trunk nets on the tree's rule
# The router keeps the non-default rule that the tree builder gave the nets
# below the taps, so the trunk and its pads get it before any tap is measured.
# Balanced on default wires, pair 4/5 came out 12 ps early at SS.
proc keep_clock_nets {block rule} {
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(pad|tap_|trunk_)} [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {![llength [$net getBTerms]]} {
        $net setSigType CLOCK
        if {$rule ne "NULL"} {
          $net setNonDefaultRule $rule
        }
      }
    }
  }
}
keep_clock_nets $block $rule

# The rest of the stage, the port budgets included, uses the estimates that
# foretell extraction. They follow the routed trunk within about 10 ps, whereas
# the layer values price its long runs on M6 up to 35 ps slow.
source_env_var_if_exists LAYOUT_ESTIMATES_TCL

# The taps are measured on global routes. From the placement alone the
# estimates missed the trunk's vertical runs, which the router takes up M7 a
# few microns off the spine's middle, by about 3 ps at SS each 65 um, and the
# routed pairs came out up to 12 ps apart from what was balanced.
pin_access
global_route -congestion_iterations 30

# Pads in front of the early taps, one a round, while a tap is short of the
# latest at SS by more than half of what its last pad brought. Where every tap
# below a cell of the trunk is short, the pad goes in front of that cell
# instead. A pad brings about half as much at FF, and padding toward both
# corners at once drove the latest tap ever later, so the pads follow SS and
# the sizes below weigh both corners.
set pad_cell BUFx2_ASAP7_75t_L
set means [tap_means $tap_sinks $views $derates]
set before_pads $means
set target [tcl::mathfunc::max {*}[lmap {tap mean} $means {dict get $mean slow}]]
set steps [dict map {tap mean} $means {expr {24.0}}]
set order [lsort -integer -decreasing -index 1 [lmap {node below} $nodes {list $node [llength $below]}]]
for {set round 0} {$round < 40} {incr round} {
  set early [dict keys [dict filter $means script {tap mean} {
    expr {$target - [dict get $mean slow] > [dict get $steps $tap] / 2.0}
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
  keep_clock_nets $block $rule
  set before $means
  set means [tap_means $tap_sinks $views $derates]
  foreach tap $padded {
    dict set steps $tap [expr {max(5.0, [dict get $means $tap slow] - [dict get $before $tap slow])}]
  }
}

# The sizes of each tap and of its last pad trim what is left, in three passes
set pad_cells {}
set tap_cells {}
foreach flavor {R L} {
  foreach size {x2 x3 x4 x4f x5 x6f} {
    lappend pad_cells BUF${size}_ASAP7_75t_$flavor
  }
  foreach size {x4f x6f x8 x10 x12f x16f x24} {
    lappend tap_cells BUF${size}_ASAP7_75t_$flavor
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {tap sinks} $tap_sinks {
    set driver [[[$tap findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clk_pad* [[$driver getInst] getName]]} {
      trim [$driver getInst] $pad_cells $tap $sinks $views $derates $means
      set means [tap_means $tap_sinks $views $derates]
    }
    trim $tap $tap_cells $tap $sinks $views $derates $means
    set means [tap_means $tap_sinks $views $derates]
  }
}

# Keep the trunk, pads and taps
foreach inst [$block getInsts] {
  if {[regexp {^clk_(pad|tap_|trunk_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_taps.rpt w]
dict for {tap mean} $means {
  puts $report [format "%-48s %5d sinks, mean arrival %.1f ps at SS, %.1f ps at FF, before pads %.1f and %.1f" \
    [$tap getName] [llength [dict get $tap_sinks $tap]] [dict get $mean slow] [dict get $mean fast] \
    [dict get $before_pads $tap slow] [dict get $before_pads $tap fast]]
}
close $report
puts [format "tap delays: %d rounds of pads, spread %.1f ps at SS and %.1f ps at FF, before pads %.1f and %.1f" $round \
  [corner_spread $means slow] [corner_spread $means fast] [corner_spread $before_pads slow] [corner_spread $before_pads fast]]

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

# Hold of the partition outputs against their budget
# The views give an output's real earliest change at FF, about 105 ps after the
# partition's mean for the returns, and the partition's sign-off guarantees the
# hold term of the budget table (60 ps), which flat timing also holds the top
# to. The paths through each partition's outputs therefore get the gap as a
# minimum delay, so that the hold repair behind global routing pads only what
# the guarantee does not cover, and no other path into the same registers is
# padded. Repaired against the views alone, u_engine0 kept 4.4 ps of margin
# (R14). The cushion covers flat timing, which reads some returns' hold after
# routing up to 21 ps worse than this estimate once the partitions' mean is
# estimated with both derates, and the 10 ps that flat timing asks. At 6 and
# 15 ps the worst return kept +3.1 and +7.2 ps in flat timing (R38).
set budget_cushion 20.0
source [file join $::env(DESIGN_DIR) .. .. constraints rls_engine_budgets.tcl]
set gaps {}
foreach instance [get_cells u_engine*] {
  set name [get_full_name $instance]
  set clock_pin [get_pins $name/clk]
  set mean [expr {[get_property $clock_pin arrival_min_rise] + [view_insertion [dict get $views rls_engine/clk fast] \
    [get_property $clock_pin slew_min_rise] $derates]}]
  foreach {group direction func shift hold patterns} $port_budgets {
    if {$direction ne "out" || $hold <= 0} {
      continue
    }
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $name/ $pattern}]]
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
    }
    set arrivals [lsearch -all -inline -not -regexp $arrivals {^$|INF}]
    if {![llength $arrivals]} {
      utl::error FLW 33 "no arrival at the $group outputs of $name"
    }
    set gap [expr {[tcl::mathfunc::min {*}$arrivals] - $mean - $hold}]
    lappend gaps $gap
    # The views' outputs change later than the budget promises, by the gap.
    set_min_delay [expr {max(0.0, $gap) + $budget_cushion}] -through $pins
    puts [format "budget hold: %s %s, %d outputs, earliest change %.1f ps after the mean at FF, minimum delay %.1f ps" \
      $name $group [llength $pins] [expr {$gap + $hold}] [expr {max(0.0, $gap) + $budget_cushion}]]
  }
}

foreach corner {slow fast} {
  puts [format "cts %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_hold.rpt
write_def $::env(RESULTS_DIR)/4_cts.def
