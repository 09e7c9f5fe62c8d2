# Checks and figures of a placed top database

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

# Partitions
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rls_engine"} continue
  set inst
}]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] rls_engine instances, not 8"
}
foreach inst $partitions {
  if {![$inst isFixed]} {
    fail "partition [$inst getName] is not fixed"
  }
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
# Cells stand on the rails only once they are legalized
foreach net {VDD VSS} {
  set options [expr {$detailed ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    fail "power grid $net: $message"
  }
}

# Own scan chains 16 (clk) and 17 (apb_pclk)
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

proc repeated_nets {net {depth 32}} {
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
foreach chain {16 17} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  while {$net ne "NULL"} {
    set next [next_in_chain $net $port]
    if {$next eq "NULL"} {
      break
    }
    if {$next eq $port} break
    set net [[[$next getInst] findITerm QN] getNet]
    incr length
  }
  if {$net eq "NULL" || $next ne $port} {
    fail "scan chain $chain breaks after $length flops"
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
# The top's own area is that of its rows, which leave out the notch and the
# partitions with their halos.
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    incr cells
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
puts [format "figure die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts "figure cells $cells"
puts [format "figure own_area_um2 %.0f" $row_area]
puts [format "figure own_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]

# Final overflow of the global placement
set overflow ""
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
while {[gets $log line] >= 0} {
  regexp {Final overflow: ([0-9.]+)} $line -> overflow
}
close $log
if {$overflow ne ""} {
  puts "figure gpl_overflow $overflow"
}

puts [format "figure setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts [format "figure setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts [format "figure hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
report_checks -corner slow -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/${stage}_setup.rpt

write_def $::env(RESULTS_DIR)/$stage.def

if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "check passed: $stage"
