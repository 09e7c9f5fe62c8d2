# Mean clock arrival behind each clock gate and each tap of the routed top, one corner a session

set corner $::env(GROUP_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
set edge [expr {$corner eq "slow" ? "max" : "min"}]

# Register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pins {*}[registers_below [$output getNet]]
      }
    }
  }
  return $pins
}

proc arrivals {pins edge} {
  set times [lsearch -all -inline -not -regexp [lmap pin $pins {get_property $pin arrival_${edge}_rise}] {^$|INF}]
  if {![llength $times]} {
    error "no clock arrival at [llength $pins] pins"
  }
  format "%4d registers, mean %.1f, from %.1f to %.1f ps" [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    puts [format "clock group %s gate %s: %s" $corner [$inst getName] [arrivals [registers_below [[$inst findITerm GCLK] getNet]] $edge]]
  } elseif {[string match clk_tap_* [$inst getName]] && ![string match *_partitions* [$inst getName]]} {
    puts [format "clock group %s tap %s: %s" $corner [$inst getName] [arrivals [registers_below [[$inst findITerm Y] getNet]] $edge]]
  }
}

# Register banks whose hold chains the run records follow
foreach bank $::env(GROUP_BANKS) {
  set pins {}
  foreach pin [get_pins -hierarchical $bank/CLK] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  puts [format "clock group %s bank %s: %s" $corner $bank [arrivals $pins $edge]]
}
