# The top's own scan chains, stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]

# The ports are fixed, so the flow placed nothing before this step
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port behind a flop's clock pin, through buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Serpentine west to east over columns, flops given as {inst x y}
proc serpentine {flops column_width} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set order {}
  set up 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$up} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set up [expr {!$up}]
  }
  return $order
}

# A synchronizer's first stage: a flop in a *sync* instance whose output reaches
# another flop of that instance directly or through one inverter
proc first_sync_stage {inst} {
  set name [$inst getName]
  set scope [string range $name 0 [string last . $name]]
  if {![string match *sync* $scope]} {
    return 0
  }
  set nets [list [[$inst findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]]
          && [string first $scope [$other getName]] == 0} {
        return 1
      }
    }
  }
  return 0
}

# Scan flops by clock
set chains [dict create clk 16 apb_pclk 17]
set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port $inst]
  if {![dict exists $domains $clock]} {
    error "Scan flop [$inst getName] is clocked by no top clock port"
  }
  dict lappend domains $clock [list $inst {*}[centre $inst]]
}

# Flops behind one clock gate follow each other in the chain. Taken by location
# alone, the chain alternated between the output slots' gates and the free tree,
# whose clocks stand up to 30 ps apart at FF, and shift hold took about 1,000
# buffers on those links.
proc clock_group {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

dict for {clock chain} $chains {
  set groups [dict create]
  foreach flop [dict get $domains $clock] {
    dict lappend groups [clock_group [lindex $flop 0]] $flop
  }
  set order {}
  foreach group [lsort [dict keys $groups]] {
    lappend order {*}[serpentine [dict get $groups $group] $column_width]
  }
  set insts [lmap flop $order {lindex $flop 0}]
  if {![llength $insts]} {
    error "No scan flops on $clock"
  }

  # No chain may end on a synchronizer's first stage: the nearest flop that is
  # not one takes the last place instead
  set last [llength $insts]
  while {[first_sync_stage [lindex $insts [incr last -1]]]} {}
  set insts [concat [lreplace $insts $last $last] [lindex $insts $last]]

  # Scan input to the first SI, each QN to the next SI
  # The chain therefore inverts from flop to flop.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  set index 0
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  # The RTL ties scan_out low; its tie cell goes and the last QN drives the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "Scan chain $chain ($clock): [llength $insts] flops, [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}
