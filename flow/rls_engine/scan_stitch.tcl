# Two scan chains, stitched by location after a first global placement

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

# Serpentine over columns, flops given as {inst x y}
proc serpentine {flops column_width east} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$east} {
    set keys [lreverse $keys]
  }
  set order {}
  set up 1
  foreach key $keys {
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

# Chain 0 on the southern half of the flops, chain 1 on the northern half
# Both chains start and end near the middle of the west edge, where scan_in and
# scan_out are. Each goes east through the half of its flops nearer the middle
# and comes back west through the outer half.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set half [expr {[llength $flops] / 2}]
set halves [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

foreach chain {0 1} flops $halves {
  set sorted [lsort -integer -index 2 $flops]
  set split [expr {[llength $sorted] / 2}]
  set south [lrange $sorted 0 $split-1]
  set north [lrange $sorted $split end]
  if {$chain == 0} {
    set order [concat [serpentine $north $column_width 1] [serpentine $south $column_width 0]]
  } else {
    set order [concat [serpentine $south $column_width 1] [serpentine $north $column_width 0]]
  }
  set insts [lmap flop $order {lindex $flop 0}]

  # No chain may end on a synchronizer's first stage: the nearest flop that is
  # not one takes the last place instead
  set last [llength $insts]
  while {[first_sync_stage [lindex $insts [incr last -1]]]} {}
  set insts [concat [lreplace $insts $last $last] [lindex $insts $last]]

  # Scan input to the first SI, each QN to the next SI
  # The chain therefore inverts from flop to flop.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
  puts "Scan chain $chain: [llength $insts] flops, [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}
