# Release 1.2: STATUS.ERR_NEW from the top's spare cells, on the routed top of release 1.1
# Only pins and wires change. Every connection comes from the table of used spares.

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set change $::env(ECO_CHANGE)

# Cell places of the base, to prove that nothing moved
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Router and database commands are echoed as the flow's logs do, for the overflow check
proc echo_run {args} {
  puts $args
  uplevel 1 $args
}

# Names with brackets are stored escaped
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Connections of the change
set rows {}
set table [open $::env(ECO_TABLE)]
gets $table header
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {$header eq "" || [string match "#*" $header]} {
    set header $line
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    error "ECO: unreadable row '$line' in $::env(ECO_TABLE)"
  }
  if {[lindex $fields 0] eq $change} {
    lappend rows [lrange $fields 1 3]
  }
}
close $table
if {$header ne "change,instance,pin,net" || [llength $rows] == 0} {
  error "ECO: no rows of change $change in $::env(ECO_TABLE)"
}

# Routing layers as the flow sets them
source $::env(FASTROUTE_TCL)
echo_run pin_access
echo_run global_route -start_incremental

# Pins move from their old nets to the change's nets. New nets are created.
set touched [dict create]
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "ECO: net $net_name of release 1.1 is missing"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "eco new net $net_name"
  }
  # Spares and their tie nets are dont_touch, and keep it once connected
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
  puts "eco pin $inst_name/$pin_name [[$inst getMaster] getName] $old_name -> $net_name"
}

# Wires of every touched net are removed and routed again
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set pins [llength [$net getITerms]]
  if {$pins < 2 && [llength [$net getBTerms]] == 0} {
    error "ECO: net $net_name is left with $pins pin"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco net $net_name pins $pins"
}
puts "eco figure nets_touched [dict size $touched]"

echo_run global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
echo_run detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
  error "ECO: detailed routing left violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# No cell may move, change or appear
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places $name]} {
    puts "eco error: new cell $name"
    incr moved
  } elseif {[dict get $places $name] ne $now} {
    puts "eco error: $name was [dict get $places $name], is $now"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "ECO: $moved cells changed"
}
puts "eco figure cells_changed 0"

echo_run write_db $::env(RESULTS_DIR)/6_1_fill.odb
