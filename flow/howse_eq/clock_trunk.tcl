# Trunk and taps of clk

# The flow sources this file inside a procedure, so the procedures below take
# what they need as arguments.
proc pin_spot {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sinks on the clock net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [get_property [get_clocks clk] sources]
set clock_net [$block findNet [get_full_name [get_nets -of_objects $clock_port]]]
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {![llength $partition_pins] || ![llength $register_pins]} {
  utl::error FLW 21 "clk has [llength $partition_pins] partition pins and [llength $register_pins] register pins"
}

# Partition pairs
# Pins that face each other across a spine share a site at the middle of the spine.
set pair_reach 50.0
set pairs {}
foreach iterm $partition_pins {
  set spot [pin_spot $iterm]
  set index [lsearch [lmap pins $pairs {expr {[distance $spot [pin_spot [lindex $pins 0]]] < $pair_reach}}] 1]
  if {$index < 0} {
    lappend pairs [list $iterm]
  } else {
    lset pairs $index [linsert [lindex $pairs $index] end $iterm]
  }
}
set sites [dict create]
set site_partitions [dict create]
foreach pins $pairs {
  set name [join [lsort [lmap iterm $pins {[$iterm getInst] getName}]] _]
  set xs [lmap iterm $pins {lindex [pin_spot $iterm] 0}]
  set ys [lmap iterm $pins {lindex [pin_spot $iterm] 1}]
  dict set sites $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set site_partitions $name $pins
}

# Spines, trunk channel and corner region
# The west spine holds the pairs with the smallest x, and the east spine those
# with the largest. The trunk channel is the gap above the lowest row of
# partitions, and the corner region lies between it and the highest row of
# cells at the east spine.
set spine_x [tcl::mathfunc::min {*}[lmap {name spot} $sites {lindex $spot 0}]]
set east_x [tcl::mathfunc::max {*}[lmap {name spot} $sites {lindex $spot 0}]]
set partition_boxes [lmap iterm $partition_pins {[$iterm getInst] getBBox}]
set row_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMax}]]
set next_row [tcl::mathfunc::min {*}[lmap box $partition_boxes {
  expr {[$box yMin] > $row_top ? [$box yMin] : inf}
}]]
set trunk_y [expr {($row_top + $next_row) / 2.0 / $dbu}]
set west_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set west_x [expr {($west_edge / $dbu + $spine_x) / 2.0}]
set corner_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $east_x * $dbu && [$box xMax] >= $east_x * $dbu} {
    set corner_top [expr {max($corner_top, [$box yMax])}]
  }
}
set corner_y [expr {($next_row + $corner_top) / 2.0 / $dbu}]

dict set sites junction [list $spine_x $trunk_y]
dict set sites west [list $west_x $trunk_y]
dict set sites corner [list $east_x $corner_y]

# Registers to the nearest site
# Registers placed in a spine beside a pair join that pair's site, and the rest
# the junction, the west end of the trunk channel or the corner region. Clock
# gates get taps of their own at their site. On the registers' tap, the flops
# behind a gate came a gate and a four-level tree after the tap's other flops,
# and at 1 GHz the skid entries, which take the bin inputs, were 55 ps past
# the mean at SS, where sign-off holds port registers within 50 ps. A tap of
# their own is balanced to the others like any tap.
set site_registers [dict create]
set site_gates [dict create]
foreach iterm $register_pins {
  set spot [pin_spot $iterm]
  set nearest {}
  dict for {name site} $sites {
    set way [distance $spot $site]
    if {$nearest eq "" || $way < $best} {
      set nearest $name
      set best $way
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend site_gates $nearest $iterm
  } else {
    dict lappend site_registers $nearest $iterm
  }
}

# Trunk
# The root stands at the port and drives the junction of the west spine with the
# trunk channel. From the junction an early trunk feeds the partition taps, on
# the west spine and, along the trunk channel, at the east spine. A late trunk,
# which starts at the junction too, feeds the register taps the same way. The
# registers are clocked one insertion delay after the partition pins, and the
# late trunk is where that delay goes, shared by all register taps so that
# paths between them see little of the derates. Segments longer than
# longest_segment get repeaters on the way.
set trunk_cell BUFx16f_ASAP7_75t_R
set tap_cell BUFx12f_ASAP7_75t_R
set longest_segment 65.0

proc drive {loads spot cell name} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] \
    -location $spot -buffer_name $name -net_name $name
}

proc segment {inputs from to cell longest name} {
  set repeaters [expr {int(ceil([distance $from $to] / $longest)) - 1}]
  set buffers {}
  for {set step $repeaters} {$step > 0} {incr step -1} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set spot [lmap start $from end $to {expr {$start + $share * ($end - $start)}}]
    set repeater [drive $inputs $spot $cell ${name}_$step]
    lappend buffers $repeater
    set inputs [list [$repeater findITerm A]]
  }
  return [list $inputs $buffers]
}

set port_spot [pin_spot [lindex [$clock_net getBTerms] 0]]
set root [list [lindex $port_spot 0] [expr {[lindex $port_spot 1] + 4.0}]]
set ends [dict create junction [list $spine_x $trunk_y] east [list $east_x $trunk_y]]
set junction [dict get $ends junction]
set east [dict get $ends east]

# Taps, each at its site and fed from the nearer end of its trunk
set taps {}
set tap_nets {}
set trunk_insts {}
set loads [dict create]
dict for {name site} $sites {
  set end [expr {[distance $site $junction] <= [distance $site $east] ? "junction" : "east"}]
  foreach {kind trunk sinks} [list partitions early $site_partitions registers late $site_registers \
      gates late $site_gates] {
    if {![dict exists $sinks $name]} {
      continue
    }
    if {$kind eq "gates" && [llength [dict get $sinks $name]] > 1} {
      # Where a site has several clock gates, each gate gets a tap of its own
      # beside it, so that each gated group is balanced on its own, and a buffer
      # at the site feeds their taps. The pads that all of them need go in front
      # of that buffer.
      set gate_inputs {}
      set index 0
      foreach iterm [dict get $sinks $name] {
        set tap [drive [list $iterm] [pin_spot $iterm] $tap_cell clk_tap_${name}_gate$index]
        lappend taps $tap
        lappend gate_inputs [$tap findITerm A]
        incr index
      }
      set tap [drive $gate_inputs $site $trunk_cell clk_trunk_${name}_gates]
      lappend trunk_insts $tap
    } else {
      set tap [drive [dict get $sinks $name] $site $tap_cell clk_tap_${name}_$kind]
      lappend taps $tap
      if {$kind eq "registers"} {
        lappend tap_nets [[[$tap findITerm Y] getNet] getName]
      }
    }
    lassign [segment [list [$tap findITerm A]] [dict get $ends $end] $site $trunk_cell $longest_segment clk_trunk_${name}_$kind] \
      inputs repeaters
    lappend trunk_insts {*}$repeaters
    dict lappend loads ${trunk}_$end {*}$inputs
  }
}

# Both trunks from their east ends back to the root
# The three buffers at the junction stand 4 um apart across the spine, since the
# spine's vertical tracks there are nearly full and each clock pin takes a via
# stack up to the clock layers.
set junction_spots [dict create junction $junction \
  early [list [expr {[lindex $junction 0] + 4.0}] [lindex $junction 1]] \
  late [list [expr {[lindex $junction 0] + 8.0}] [lindex $junction 1]]]
set inputs {}
foreach trunk {early late} {
  set far_inputs {}
  if {[dict exists $loads ${trunk}_east]} {
    set far [drive [dict get $loads ${trunk}_east] $east $trunk_cell clk_trunk_${trunk}_east]
    lassign [segment [list [$far findITerm A]] $junction $east $trunk_cell $longest_segment clk_trunk_${trunk}_east] \
      far_inputs repeaters
    lappend trunk_insts $far {*}$repeaters
  }
  set near_inputs [expr {[dict exists $loads ${trunk}_junction] ? [dict get $loads ${trunk}_junction] : {}}]
  set near [drive [concat $near_inputs $far_inputs] [dict get $junction_spots $trunk] $trunk_cell clk_trunk_$trunk]
  lappend trunk_insts $near
  lappend inputs [$near findITerm A]
}
set near [drive $inputs [dict get $junction_spots junction] $trunk_cell clk_trunk_junction]
lassign [segment [list [$near findITerm A]] $root $junction $trunk_cell $longest_segment clk_trunk_junction] inputs repeaters
lappend trunk_insts $near {*}$repeaters
lappend trunk_insts [drive $inputs $root $trunk_cell clk_trunk_root]

# Keep the trunk and taps as built
# The trunk's nets are clock nets, which the router keeps to the clock layers.
foreach inst [concat $trunk_insts $taps] {
  set net [[$inst findITerm A] getNet]
  if {$net ne $clock_net} {
    $net setSigType CLOCK
  }
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$net getName]]
}

# Trees below the taps
# Naming the tap nets keeps the tree builder off the trunk. Every other clock
# keeps its own tree from its source.
set other_roots {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne "clk"} {
    lappend other_roots [get_full_name [get_nets -of_objects [get_property $clock sources]]]
  }
}
# The nets behind clock gates get a tree only if they are named too.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $gated_nets $tap_nets $other_roots]}"

dict for {name site} $sites {
  set partitions [expr {[dict exists $site_partitions $name] ? [llength [dict get $site_partitions $name]] : 0}]
  set registers [expr {[dict exists $site_registers $name] ? [llength [dict get $site_registers $name]] : 0}]
  set gates [expr {[dict exists $site_gates $name] ? [llength [dict get $site_gates $name]] : 0}]
  puts [format "clock trunk: site %-20s at (%.1f, %.1f), %d partitions, %d registers, %d clock gates" $name {*}$site \
    $partitions $registers $gates]
}
puts "clock trunk: [llength $trunk_insts] trunk buffers, tree builder on $::env(CTS_ARGS)"
