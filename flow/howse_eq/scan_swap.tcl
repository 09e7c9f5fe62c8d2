# Scan flops in place of the plain ones in the top's own logic

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizers keep their flops, whose asynchronous reset no scan flop
# has, and stay outside the chains.
set unscanned {u_core_reset.* u_apb_reset.*}

# DFFHQNxN to SDFHxN of the same threshold voltage
# The twin has more pins, so each flop is made anew under its own name. SI stays
# open until the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "No scan flop for [$inst getName] ($name)"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set instance_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every other flop must now be a scan flop
# Clock gates count as sequential cells but hold no state of their own.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential] || [string match SDFH* [$master getName]]
      || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {1 ni [lmap pattern $unscanned {string match $pattern $name}]} {
    error "Flop $name ([$master getName]) has no scan twin"
  }
  incr kept
}
puts "Scan swap: $swapped flops are now SDFH, $kept synchronizer flops stay unscanned"
