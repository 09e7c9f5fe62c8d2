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
# have more than one input, so the walk stops at them.
proc free_tree_drivers {root} {
  set drivers {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[set output [tree_cell_output $inst]] ne "" && [$output getNet] ne "NULL"} {
        lappend drivers $inst
        lappend queue [$output getNet]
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
# The gate's clock-to-output delay at FF into an SRAM clock pin, from the first
# 1 GHz build with the gates (the line "SRAM clock" below gives the arrival)
set sram_gate_delay 15.0
set feed_target [expr {$sram_target - $sram_gate_delay}]
set dbu [$block getDbUnitsPerMicron]

set index 0
set sram_pins {}
dict for {name entry} $::sram_clock_nets {
  lassign $entry gate_name net_name
  set sram [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin [$gate findITerm CLK]
  lassign [centre [[$sram findITerm clk] getBBox]] pin_x pin_y
  set best ""
  set best_score 0
  foreach driver [free_tree_drivers [$block findNet $net_name]] {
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
    # A micron of the feed's way to the SRAM counts as 0.2 ps.
    set score [expr {abs($arrival - $feed_target) + 0.2 * $distance / $dbu}]
    if {$best eq "" || $score < $best_score} {
      set best $driver
      set best_score $score
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "No buffer of $net_name's tree for $name"
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set feed $iterm
    }
  }
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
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
  $pin connect $net
  set left [[$sram getBBox] xMin]
  $gate setLocation [expr {$left - 4 * $dbu}] $pin_y
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$left - 7 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_pins $name $gate_name $best $master $best_distance $best_arrival
  incr index
}
estimate_parasitics -placement
foreach {name gate_name best master distance arrival} $sram_pins {
  puts [format "SRAM clock: %s through its gate %s from a copy of %s (%s), its net %.1f um away, %.1f ps at FF, the SRAM pin %.1f ps against %.1f" \
    $name $gate_name [$best getName] [$master getName] [expr {double($distance) / $dbu}] $arrival \
    [get_property [get_pins $name/clk] arrival_min_rise] $sram_target]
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
