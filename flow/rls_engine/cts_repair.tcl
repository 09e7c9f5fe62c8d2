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

# Leaf nets of the ungated tree below a net: those that clock scan flops directly.
# The clock gates have more than one input, so the search stops at them.
proc ungated_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clocks_flops 1
      } elseif {[set output [tree_cell_output $inst]] ne "" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$clocks_flops && [driver_of $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clocks on the register tree
# Each SRAM gets a copy of the nearest leaf buffer, fed from that buffer's input,
# so that it is clocked with the registers and adds no load to their leaf.
set index 0
dict for {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [ungated_leaves [$block findNet $net_name]] {
    set driver [[driver_of $leaf] getInst]
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No leaf of $net_name's tree for $name"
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
  $buffer setLocation [expr {[[$sram getBBox] xMin] - 5 * [$block getDbUnitsPerMicron]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s from a copy of %s (%s), %.1f um away" $name [$best getName] \
    [$master getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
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
