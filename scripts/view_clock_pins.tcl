# Clock pins of a routed partition by kind, with their arrivals, for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "Clock pins are measured one corner a session, not for $corner"
}

# Same timing set-up as the view session
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_SOURCE)].spef

# What drives a clock net: the clk port, a clock gate, or the tree above a buffer
# or inverter. Nets are looked up once.
array set net_source {}
proc net_source {net} {
  global net_source
  set name [$net getName]
  if {[info exists net_source($name)]} {
    return $net_source($name)
  }
  set source [list free port]
  if {[llength [$net getBTerms]] == 0} {
    set source [list undriven -]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set source [list gated [$inst getName]]
      } else {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          set source [list other [$inst getName]]
        } else {
          set source [net_source [$input getNet]]
        }
      }
      break
    }
  }
  set net_source($name) $source
  return $source
}

# Register clock pins, and every SRAM and clock gate clock pin whether or not
# the timer counts it as one
set pins [get_pins -quiet -hierarchical * -filter "is_register_clock"]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend pins [get_pins [$inst getName]/clk]
  } elseif {[string match ICG* $master]} {
    lappend pins [get_pins [$inst getName]/CLK]
  }
}

set path $::env(CLOCK_PINS_DIR)/clock_pins_$corner.csv
set out [open $path w]
puts $out "pin,master,kind,source,register_clock,early,late,slew"
set seen [dict create]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [net_source [$iterm getNet]] kind source
  if {[string match fakeram* $master]} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  }
  puts $out [join [list $name $master $kind $source [get_property $pin is_register_clock] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]] ,]
}
close $out
puts "Clock pins: $path ([dict size $seen])"

# The timer's own clock latency summary, which the view's clock tree arcs come from
report_clock_latency -clock clk
