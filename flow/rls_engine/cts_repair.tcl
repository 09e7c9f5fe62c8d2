# SRAM clocks, port budgets and timing repair behind the tree

set block [ord::get_db_block]

# Output of a tree cell (one signal input, one output, no state), else empty
proc tree_cell_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  if {$inputs != 1 || $output eq "" || [[$inst getMaster] isSequential]} {
    return ""
  }
  return $output
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the free tree below a net, with the cells that drive them. Clock gates
# have more than one input, so the walk stops at them. Only cells whose output
# has the root's polarity are listed, since a copy of one feeds a gate.
proc free_tree_drivers {root} {
  set drivers {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[set output [tree_cell_output $inst]] ne "" && [$output getNet] ne "NULL"} {
        set below $inversions
        if {[string match *INV* [[$inst getMaster] getName]]} {
          incr below
        } elseif {![string match BUF* [[$inst getMaster] getName]]} {
          error "SRAM clock: [$inst getName] ([[$inst getMaster] getName]) in the free tree is neither a buffer nor an inverter"
        }
        if {$below % 2 == 0} {
          lappend drivers $inst
        }
        lappend queue [$output getNet] $below
      }
    }
  }
  return $drivers
}

# SRAM clocks on the register tree
# Each SRAM's clock gate gets a copy of a buffer of the free tree, fed from that
# buffer's input, so that it adds no load to the registers' nets. The buffer is
# chosen by its arrival at FF, the one closest to 50 ps before the registers'
# mean less the gate's own delay, with each micron between its net and the SRAM
# counted as 0.2 ps, and the gate and the copy stand beside the SRAM's clock pin.
# The SRAM's 50 ps of hold on its inputs is then met by the registers' own
# delay, and its read data come that much earlier, which the read paths can use.
# Copies of the nearest leaf clocked two SRAMs 10 to 20 ps after their registers
# once the flops beside them were behind gates, and their data pins took about
# 1,300 hold buffers more.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
  }
}
set sram_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 50.0}]
set dbu [$block getDbUnitsPerMicron]

# A copy of the free-tree buffer whose arrival is nearest the target, on the gate's clock pin
proc feed_gate {sram gate net_name target index} {
  set ::feed_candidates {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre [[$sram findITerm clk] getBBox]] pin_x pin_y
  set best ""
  set best_score 0
  foreach driver [free_tree_drivers [$block findNet $net_name]] {
    # Copies made for other SRAMs may be fed again, so none is a source.
    if {[string match sram_clock_buffer_* [$driver getName]]} continue
    set distance ""
    foreach iterm [[[tree_cell_output $driver] getNet] getITerms] {
      if {[$iterm getInst] eq $driver} continue
      lassign [centre [$iterm getBBox]] x y
      set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
      }
    }
    if {$distance eq ""} continue
    set arrival [get_property [get_pins "[$driver getName]/[[[tree_cell_output $driver] getMTerm] getName]"] arrival_min_rise]
    # The copy's output reaches over to the gate beside the SRAM, and each
    # micron of that way counts as 0.2 ps of arrival.
    set score [expr {abs($arrival + 0.2 * $distance / $dbu - $target)}]
    lappend ::feed_candidates [list $score [$driver getName] $arrival [expr {double($distance) / $dbu}]]
    if {$best eq "" || $score < $best_score} {
      set best $driver
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "No buffer of $net_name's tree for [$sram getName]"
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set feed $iterm
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect [$feed getNet]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  [$gate findITerm CLK] connect $net
  # The copy stands beside the buffer it copies and drives the way to the gate,
  # which stands beside the SRAM. Beside the SRAM, a copy of the root took its
  # input over 100 to 150 um of the port's net and clocked the SRAMs 11 to 20 ps
  # late at FF.
  set left [[$sram getBBox] xMin]
  $gate setLocation [expr {$left - 4 * $dbu}] $pin_y
  $gate setPlacementStatus PLACED
  $buffer setLocation [[$best getBBox] xMin] [[$best getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $best]
}

proc sram_pin_arrival {name} {
  get_property [get_pins $name/clk] arrival_min_rise
}

# The gate's delay is first taken as 36 ps, an ICGx4's at FF into the SRAM pin.
# A gate whose SRAM pin then lands more than 5 ps off the target is fed again,
# with the feed's target moved by the miss, up to three times.
set feeds {}
set targets {}
set candidates {}
set index 0
dict for {name entry} $::sram_clock_nets {
  lassign $entry gate_name net_name
  dict set targets $name [expr {$sram_target - 36.0}]
  set feed [feed_gate [$block findInst $name] [$block findInst $gate_name] $net_name [dict get $targets $name] $index]
  dict set feeds $name [list $index {*}$feed]
  dict set candidates $name $::feed_candidates
  incr index
}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set fed_again 0
  dict for {name entry} $::sram_clock_nets {
    lassign $entry gate_name net_name
    lassign [dict get $feeds $name] index buffer net best
    set miss [expr {[sram_pin_arrival $name] - $sram_target}]
    if {abs($miss) <= 5.0} continue
    dict set targets $name [expr {[dict get $targets $name] - $miss}]
    [[$block findInst $gate_name] findITerm CLK] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set feed [feed_gate [$block findInst $name] [$block findInst $gate_name] $net_name [dict get $targets $name] $index]
    dict set feeds $name [list $index {*}$feed]
    dict set candidates $name $::feed_candidates
    incr fed_again
  }
  if {!$fed_again} break
}
estimate_parasitics -placement

# Every SRAM clock at most 10 ps early and 25 ps late at FF, and its slew at SS
# within the SRAM view's table. Behind its gate an SRAM is clocked about 70 ps
# after the feed's output, so even copies of the tree's root landed 11 to 20 ps late
# in the first 1 GHz build with the gates, 30 to 39 ps before the registers'
# mean. Hold repair pads the SRAM inputs that this leaves short.
dict for {name entry} $::sram_clock_nets {
  lassign $entry gate_name net_name
  lassign [dict get $feeds $name] index buffer net best
  set pin_arrival [sram_pin_arrival $name]
  set slew [get_property [get_pins $name/clk] slew_max_rise]
  puts [format "SRAM clock: %s through %s (%s) from a copy of %s (%s), %.1f ps at FF against %.1f, slew %.1f ps at SS" \
    $name $gate_name [[[$block findInst $gate_name] getMaster] getName] [$best getName] [[$best getMaster] getName] \
    $pin_arrival $sram_target $slew]
  if {$pin_arrival - $sram_target > 25.0 || $pin_arrival - $sram_target < -10.0} {
    foreach candidate [lrange [lsort -real -index 0 [dict get $candidates $name]] 0 7] {
      puts [format "SRAM clock candidate: score %.1f %s at %.1f ps, %.1f um" {*}$candidate]
    }
    error "SRAM clock: $name lands [format %.1f [expr {$pin_arrival - $sram_target}]] ps off its target"
  }
  if {$slew > 227.0} {
    error "SRAM clock: $name has a slew of [format %.1f $slew] ps, past the SRAM view's table"
  }
}
global_connect

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS_DIR)/4_cts_hold.rpt
write_def $::env(RESULTS_DIR)/4_cts.def
