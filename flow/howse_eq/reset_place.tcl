# Core reset synchronizer, placed among its loads before global placement
#
# Left to global placement, the synchronizer went 55 um east into the trunk
# channel, and flat setup's worst path then ran from it to bin_in_ready (R23).
# It is found by its connections, not by name: the flops clocked by clk whose
# asynchronous reset comes from the rst_n port through buffers alone. The run
# stops unless there is exactly one such chain.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

# Nets that carry a net's signal on through buffers and inverters
proc net_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc port_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 60 "no port $port"
  }
  net_tree [$bterm getNet]
}

# Synchronizer stages: flops clocked from clk with the reset port on a set or reset pin
set clock_nets [port_nets clk]
set stages {}
foreach net [port_nets rst_n] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {RESETN SETN RESET SET}} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] in $clock_nets && $inst ni $stages} {
      lappend stages $inst
    }
  }
}

# Stages in order: the first takes no other stage's output on D
set outputs [dict create]
foreach inst $stages {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach net [net_tree [$iterm getNet]] {
        dict set outputs $net $inst
      }
    }
  }
}
set firsts {}
foreach inst $stages {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || ![dict exists $outputs $data]} {
    lappend firsts $inst
  }
}
if {[llength $firsts] != 1} {
  utl::error FLW 61 "expected one core reset synchronizer (flops clocked by clk and reset from rst_n), found\
    [llength $firsts]: [lmap inst $stages {$inst getName}]"
}
set chain $firsts
while {1} {
  set next {}
  foreach inst $stages {
    set data [[$inst findITerm D] getNet]
    if {$inst ni $chain && $data ne "NULL" && [dict exists $outputs $data] && [dict get $outputs $data] eq [lindex $chain end]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
}
if {[llength $chain] != [llength $stages]} {
  utl::error FLW 62 "the reset flops [lmap inst $stages {$inst getName}] form no single chain"
}

# Loads of the core reset: every timing end that the last stage reaches,
# partition ports included, at the places of the first global placement
set last [lindex $chain end]
set output_pins {}
foreach iterm [$last getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend output_pins [get_pins "[$last getName]/[[$iterm getMTerm] getName]"]
  }
}
set xs {}
set ys {}
foreach pin [get_fanout -from $output_pins -endpoints_only] {
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    lassign [centre [$bterm getBBox]] x y
  } else {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[$iterm getInst] getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
  }
  lappend xs $x
  lappend ys $y
}
if {![llength $xs]} {
  utl::error FLW 63 "the core reset synchronizer [$last getName] reaches no placed load"
}
set loads [llength $xs]

# The tree runs along the trunk channel at the loads' median height, and the
# reset comes up the west spine from the south edge, so the stages go into the
# channel halfway from the spine's port to the loads' median
set port [[$block findBTerm rst_n] getBBox]
lassign [centre $port] port_x port_y
set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set target_x [expr {($median_x + $port_x) / 2}]
set target_y $median_y

# The stages side by side on the free sites nearest the target, the first
# stage to the west, each fixed for placement and repair
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_span {taken x width box} {
  foreach span $taken {
    lassign $span x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}
set width [tcl::mathop::+ {*}[lmap inst $chain {[$inst getMaster] getWidth}]]
set best {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
  if {[llength $best] && $distance_y >= [lindex $best 0]} {
    continue
  }
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {min(max($target_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set start [expr {$origin + (($start - $origin) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    if {[free_span $taken $x $width $box]} {
      set cost [expr {$distance_y + abs($x + $width / 2 - $target_x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
      break
    }
  }
}
if {![llength $best]} {
  utl::error FLW 64 "no free sites for the core reset synchronizer near ([plan::microns $target_x], [plan::microns $target_y]) um"
}
lassign $best - row x
set box [$row getBBox]
foreach inst $chain {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
puts [format "Reset: core synchronizer %s (%d stages) fixed at (%.3f, %.3f) um, halfway from rst_n at (%.1f, %.1f) to the median of %d loads at (%.1f, %.1f) um" \
  [[lindex $chain 0] getName] [llength $chain] [plan::microns [lindex [[lindex $chain 0] getLocation] 0]] \
  [plan::microns [lindex [[lindex $chain 0] getLocation] 1]] [plan::microns $port_x] [plan::microns $port_y] $loads \
  [plan::microns $median_x] [plan::microns $median_y]]
