# Ports on the west edge, on M4 tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Port groups from south to north
# The order puts clock, reset and scan near the middle of the edge. A gap of a
# few pin slots parts the groups.
set groups [list \
  [concat bc_valid bc_train [bus bc_addr 6] [bus bc_x 96] [bus bc_ref 96]] \
  [concat clk rst_n scan_en [bus scan_in 2] [bus scan_out 2]] \
  [concat cfg_init [bus cfg_delta 6] [bus cfg_lambda 16] [bus cfg_lambda_inv 16]] \
  [concat rt_valid rt_wb_done rt_init_done [bus rt_y 128] rt_err_valid [bus rt_err 64]]]
set gap_slots 4

# Every port once
set placed [concat {*}$groups]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "Port [$bterm getName] has no place in the pin order"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "A port is listed twice in the pin order"
}

# Slots on M4 tracks along the core's height
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_pitch [lindex [$grid getGridPatternY 0] 2]
set core [$block getCoreArea]
set slots [expr {[llength $placed] + $gap_slots * ([llength $groups] - 1)}]
set span [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {$track_pitch * ($span / $slots / $track_pitch)}]
set start [expr {[$core yMin] + ($span - $pitch * ($slots - 1)) / 2}]
set start [expr {$track_origin + $track_pitch * (($start - $track_origin) / $track_pitch)}]

set slot 0
foreach group $groups {
  foreach port $group {
    set y [expr {double($start + $slot * $pitch) / $dbu}]
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
    incr slot
  }
  incr slot $gap_slots
}
puts "Pins: [llength $placed] on the west edge, every [expr {double($pitch) / $dbu}] um"
