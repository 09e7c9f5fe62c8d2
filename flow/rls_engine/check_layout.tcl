# Checks and figures of a placed partition database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [file rootname $::env(STAGE_DB)]
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detailed [expr {![string match 3_3* $stage]}]
set failures {}

# Lines starting with "check" or "figure" make up the summary
proc fail {text} {
  global failures
  lappend failures $text
  puts "check FAIL: $text"
}

# Constraints, with every query that comes back empty counted
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach miss $unmatched {
  fail "constraint matches nothing: $miss"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Unconstrained endpoints
# The spare flops have their clock pins tied low, so they are the only
# unclocked registers allowed. Any other pin in that list fails.
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORTS_DIR)/${stage}_check_setup.rpt
set report [open $::env(REPORTS_DIR)/${stage}_check_setup.rpt]
set unclocked_list 0
set spare_clocks 0
while {[gets $report line] >= 0} {
  if {[regexp {unclocked register/latch pins} $line]} {
    set unclocked_list 1
    continue
  }
  if {$unclocked_list && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {^spare_\w+_dff_\d+/CLK$} $pin]} {
      incr spare_clocks
    } else {
      fail "timing: unclocked register pin $pin"
    }
    continue
  }
  set unclocked_list 0
  if {[regexp -nocase {warning} $line]} {
    fail "timing: $line"
  }
}
close $report
puts "figure spare_flops_clock_tied $spare_clocks"

# Macros
set core [$block getCoreArea]
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4 getGridPatternY 0] y_origin - y_pitch
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name is [$inst getOrient], not R0 with its pins facing west"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$core xMax] - [$box xMax] > 0.1 * $dbu} {
    fail "macro $name is not at the east edge"
  }
  set pin_box [lindex [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_centre [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_centre - $y_origin) % $y_pitch != 0} {
    fail "macro $name has its pins off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
set middle [lsort -integer -index 1 [lmap inst $macros {list [$inst getName] [[$inst getBBox] yMin]}]]
if {[llength $macros] != 3 || ![string match *u_pmem* [lindex $middle 1 0]]} {
  fail "u_pmem is not the middle one of three SRAMs"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set pins [lmap bterm [[$block findNet $net] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} continue
    set bterm
  }]
  if {[llength $pins] == 0} {
    fail "supply $net has no block pin"
  }
  if {$detailed} {
    set grid_ok [catch {check_power_grid -net $net} message]
  } else {
    set grid_ok [catch {check_power_grid -net $net -floorplanning} message]
  }
  if {$grid_ok != 0} {
    fail "power grid $net: $message"
  }
}

# Scan chains from scan_in to scan_out
# Repair puts buffers, inverter pairs and hold delay cells into the chains, so a
# chain is followed through any cell of one signal input and one output.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc repeated_nets {net {depth 8}} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[repeated_nets [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $nets
}

proc next_in_chain {net port} {
  foreach reached [repeated_nets $net] {
    if {[lsearch -exact [$reached getBTerms] $port] >= 0} {
      return $port
    }
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  return NULL
}

set enable_nets [repeated_nets [[$block findBTerm scan_en] getNet] 32]
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {[lsearch -exact $enable_nets [[$inst findITerm SE] getNet]] < 0} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  }
}

set chained 0
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  while 1 {
    set next [next_in_chain $net $port]
    if {$next eq "NULL"} {
      fail "scan chain $chain breaks after $length flops"
      break
    }
    if {$next eq $port} break
    set net [[[$next getInst] findITerm QN] getNet]
    incr length
  }
  incr chained $length
  puts "figure scan_chain${chain}_flops $length"
}
if {$chained != $flops} {
  fail "scan chains hold $chained of $flops scan flops"
}

# Legal placement
if {$detailed} {
  set placement_report $::env(REPORTS_DIR)/${stage}_placement.rpt
  file delete $placement_report
  if {[catch {check_placement -verbose -report_file_name $placement_report} message]
      || ([file exists $placement_report] && [file size $placement_report] > 0)} {
    fail "placement: see $placement_report"
  }
}

# Figures
set cell_area 0
set tap_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
puts [format "figure die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts "figure cells $cells"
puts [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts [format "figure setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts [format "figure setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts [format "figure hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
report_checks -corner slow -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/${stage}_setup.rpt

write_def $::env(RESULTS_DIR)/$stage.def

# Netlist for the equivalence check, without the scan outputs, which the RTL ties low
foreach bit {0 1} {
  odb::dbBTerm_destroy [$block findBTerm "scan_out\[$bit\]"]
}
write_verilog $::env(RESULTS_DIR)/${stage}_func.v

if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "check passed: $stage"
