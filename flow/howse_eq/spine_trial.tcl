# Trial of a metal-only change in the west spine's fullest band, on a copy of a routed top

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TRIAL_BASE)
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set change $::env(TRIAL_CHANGE)

# Router and database commands are echoed as the flow's logs do
proc echo_run {args} {
  puts $args
  uplevel 1 $args
}

proc um {value} {
  return [expr {double($value) / $plan::dbu}]
}

# Cell places of the base
set places [open $::env(TRIAL_PLACES) w]
foreach inst [$block getInsts] {
  puts $places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $places

# West spine, as the channel check draws it
set spine_x0 [expr {$plan::x0 + $plan::width}]
set spine_x1 $plan::x1

# Fullest band: given, or the west spine's fullest band in the channel check's report
if {[info exists ::env(TRIAL_BAND)] && $::env(TRIAL_BAND) ne ""} {
  lassign $::env(TRIAL_BAND) band_from band_to
} else {
  set report [open $::env(TRIAL_CHANNELS)]
  set best -1
  while {[gets $report line] >= 0} {
    if {[regexp {^west spine\s+([0-9.]+)\s+([0-9.]+)\s+\d+\s+([0-9.]+)$} $line -> from to share] && $share > $best} {
      lassign [list $from $to $share] band_from band_to best
    }
  }
  close $report
  if {$best < 0} {
    utl::error FLW 60 "$::env(TRIAL_CHANNELS) lists no band of the west spine"
  }
  puts [format "trial figure band_use %.1f" $best]
}
set band [list $spine_x0 [plan::um $band_from] $spine_x1 [plan::um $band_to]]
puts [format "trial band west spine x %.1f to %.1f um, y %.1f to %.1f um" [um $spine_x0] [um $spine_x1] $band_from $band_to]

# Cells with one signal input and one output, which pass a bit on as it is or inverted
proc pass_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {inst direction} {
  return [[[signal_pin $inst $direction] getMTerm] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Wire of a net inside a box: length in um and its middle, in database units
proc wire_in_box {net box} {
  lassign $box bx0 by0 bx1 by1
  set wire [$net getWire]
  set length 0
  set sum_x 0.0
  set sum_y 0.0
  if {$wire eq "NULL"} {
    return {0 0 0}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set x0 [expr {max([$shape xMin], $bx0)}]
    set x1 [expr {min([$shape xMax], $bx1)}]
    set y0 [expr {max([$shape yMin], $by0)}]
    set y1 [expr {min([$shape yMax], $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    set run [expr {max($x1 - $x0, $y1 - $y0)}]
    incr length $run
    set sum_x [expr {$sum_x + $run * ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + $run * ($y0 + $y1) / 2.0}]
  }
  if {$length == 0} {
    return {0 0 0}
  }
  return [list $length [expr {round($sum_x / $length)}] [expr {round($sum_y / $length)}]]
}

# Broadcast bits: every net from an ingress broadcast register through cells
# that pass the bit on to a pair stage's broadcast register's D pin
set broadcast {}
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_stage\d+\.bc_} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  incr registers
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL" && [llength $chain] < 16} {
    lappend chain $net
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set source_inst [$source getInst]
    if {[regexp {^u_ingress\.bc_(x|ref)} [$source_inst getName]] && [[$source_inst getMaster] isSequential]} {
      foreach net $chain {
        dict set broadcast [$net getName] [$inst getName]
      }
      break
    }
    if {![pass_cell $source_inst]} {
      break
    }
    set input [signal_pin $source_inst INPUT]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}
puts "trial broadcast registers $registers, nets from the ingress [dict size $broadcast]"

# Return bits: every net from a pair stage's return register through cells that
# pass the bit on, towards the gather
set return_bits {}
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_stage\d+\.root_rt_} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  incr registers
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $return_bits [$net getName]]} {
        continue
      }
      dict set return_bits [$net getName] [$inst getName]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [pass_cell $load]} {
          set output [signal_pin $load OUTPUT]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
}
puts "trial return registers $registers, nets towards the gather [dict size $return_bits]"

# Pins that earlier changes connect stay as they are
set used_pins {}
if {[info exists ::env(TRIAL_USED)] && [file exists $::env(TRIAL_USED)]} {
  set table [open $::env(TRIAL_USED)]
  while {[gets $table line] >= 0} {
    set fields [split $line ,]
    if {[string match "#*" $line] || [llength $fields] != 4 || [lindex $fields 0] eq "change"} {
      continue
    }
    dict set used_pins [lindex $fields 1] 1
    dict set used_pins [lindex $fields 3] 1
  }
  close $table
}

# The bit of each kind with the most wire in the band
proc pick {kind nets} {
  global block band used_pins
  set best {}
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $used_pins $name]} {
      continue
    }
    lassign [wire_in_box $net $band] length x y
    if {$length > 0 && ($best eq "" || $length > [lindex $best 1])} {
      set best [list $name $length $x $y [dict get $nets $name]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 61 "no $kind net has wire in the band"
  }
  lassign $best name length x y register
  puts [format "trial bit %s net %s on the path of %s, %.1f um of wire in the band, crossing at (%.1f, %.1f) um" \
    $kind $name $register [um $length] [um $x] [um $y]]
  return $best
}
set bits [list [list broadcast {*}[pick broadcast $broadcast]] [list return {*}[pick return $return_bits]]]

# Spare groups in the west spine with both inverters free: each inverter's input
# on its group's tie and its output driving nothing
proc free_inverter {inst} {
  global used_pins
  if {$inst eq "NULL" || [dict exists $used_pins [$inst getName]] || ![string match INV* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [signal_pin $inst INPUT]
  set output [signal_pin $inst OUTPUT]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set tie [driver [$input getNet]]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1}]
}

set groups {}
set plan [open $::env(TRIAL_SPARES)]
while {[gets $plan line] >= 0} {
  set fields [split $line ,]
  if {![regexp {^spare_(\w+)_inv_\d+$} [lindex $fields 0] -> group]} {
    continue
  }
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 62 "spare [lindex $fields 0] of the plan is missing"
  }
  lassign [$inst getLocation] x y
  if {$x < $spine_x0 || $x + [[$inst getMaster] getWidth] > $spine_x1} {
    continue
  }
  if {[free_inverter $inst]} {
    dict lappend groups $group $inst
  }
}
close $plan
set groups [dict filter $groups script {group inverters} {expr {[llength $inverters] >= 2}}]
puts "trial spare groups in the west spine with two free inverters: [lsort [dict keys $groups]]"

# Nearest group to where each bit crosses the band, nearest pair first
set pairs {}
foreach bit $bits {
  lassign $bit kind name length x y
  dict for {group inverters} $groups {
    lassign [[lindex $inverters 0] getLocation] gx gy
    lappend pairs [list [expr {abs($gx - $x) + abs($gy - $y)}] $kind $group]
  }
}
set chosen {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance kind group
  if {[dict exists $chosen $kind] || $group in $taken} {
    continue
  }
  dict set chosen $kind [list $group $distance]
  lappend taken $group
}
set reach [expr {[info exists ::env(TRIAL_REACH)] ? $::env(TRIAL_REACH) : 80}]
foreach bit $bits {
  set kind [lindex $bit 0]
  if {![dict exists $chosen $kind]} {
    utl::error FLW 63 "no free spare group left in the west spine for the $kind bit"
  }
  lassign [dict get $chosen $kind] group distance
  lassign [[lindex [dict get $groups $group] 0] getLocation] gx gy
  set outside [expr {max(0.0, max([plan::um $band_from] - $gy, $gy - [plan::um $band_to]))}]
  puts [format "trial spares %s group %s at (%.1f, %.1f) um, %.1f um from the crossing, %.1f um outside the band" \
    $kind $group [um $gx] [um $gy] [um $distance] [um $outside]]
  if {[um $distance] > $reach} {
    utl::error FLW 64 "the nearest free spare group for the $kind bit is [um $distance] um away, over $reach um"
  }
}

# Connections: net -> first inverter -> second inverter -> the net's old loads
set rows {}
foreach bit $bits {
  lassign $bit kind name
  set inverters [dict get $groups [lindex [dict get $chosen $kind] 0]]
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inverters] first second
  set middle ${change}_${kind}_middle
  set out ${change}_${kind}_out
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength [$net getBTerms]]} {
    utl::error FLW 65 "$kind net $name reaches a port, which the trial does not move"
  }
  lappend rows [list [$first getName] [pin_name $first INPUT] $name]
  lappend rows [list [$first getName] [pin_name $first OUTPUT] $middle]
  lappend rows [list [$second getName] [pin_name $second INPUT] $middle]
  lappend rows [list [$second getName] [pin_name $second OUTPUT] $out]
  foreach load [lsort $loads] {
    lappend rows [list {*}$load $out]
  }
}

# The table of connections, in the form of the table of used spares
set table [open $::env(RESULTS_DIR)/spine_trial.csv w]
puts $table "# generated by flow/howse_eq/spine_trial.tcl from the routed top, band $band_from to $band_to um of the west spine; do not edit"
puts $table "change,instance,pin,net"
foreach row $rows {
  puts $table [join [list $change {*}[lmap field $row {string map {\\ {}} $field}]] ,]
}
close $table

# Routing layers as the flow sets them
source $::env(FASTROUTE_TCL)
echo_run pin_access
echo_run global_route -start_incremental

# Pins move to the trial's nets. Spares, their tie nets and the nets that they
# join are dont_touch, and keep it once connected.
set touched [dict create]
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "trial new net $net_name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
  set objects [lsearch -all -inline -not [list $inst $old $net] NULL]
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set touched $old_name 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
  dict set touched $net_name 1
  puts "trial pin $inst_name/$pin_name [[$inst getMaster] getName] $old_name -> $net_name"
}

# A spare's unused output net is left with no pin and goes; every other touched net is routed again
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set pins [llength [$net getITerms]]
  if {$pins == 0 && [llength [$net getBTerms]] == 0} {
    puts "trial net $net_name removed, no pin left"
    odb::dbNet_destroy $net
    dict unset touched $net_name
    continue
  }
  if {$pins < 2 && [llength [$net getBTerms]] == 0} {
    utl::error FLW 66 "net $net_name is left with $pins pin"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "trial net $net_name pins $pins"
}
puts "trial figure nets_touched [dict size $touched]"

echo_run global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt -verbose
echo_run detailed_route -output_drc $::env(REPORTS_DIR)/trial_route_drc.rpt -droute_end_iter 64 -verbose 1
set drc_report $::env(REPORTS_DIR)/trial_route_drc.rpt
set violations 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set file [open $drc_report]
  set violations [expr {max(1, [regexp -all -line {^\s*violation type} [read $file]])}]
  close $file
}
puts "trial figure route_violations $violations"
if {$violations > 0} {
  utl::error FLW 67 "detailed routing left $violations violations, see $drc_report"
}

# No cell may move, change or appear
source [file join [file dirname [info script]] cells_unchanged.tcl]
cells_unchanged $block $::env(TRIAL_PLACES)

echo_run write_db $::env(RESULTS_DIR)/6_1_fill.odb
