# Top pins, in bit order along their planned edges

source [file join [file dirname [info script]] plan.tcl]

proc port_bits {args} {
    set block [ord::get_db_block]
    set found {}
    foreach name $args {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend found $name
            continue
        }
        set bits {}
        for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
        if {![llength $bits]} {
            utl::error FLW 2 "top has no port $name"
        }
        lappend found {*}$bits
    }
    return $found
}

# Place pins on every step-th track of a layer from the first track at or
# above start. An edge is west (x = 0), notch (x = notch edge, pins reach
# west into the die) or south (y = 0).
proc place_pin_row {pins edge layer start step} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [$plan::tech findLayer $layer]]
    set length 0.24
    set width [plan::microns [[$plan::tech findLayer $layer] getWidth]]
    if {$edge eq "south"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set index 0
    while {[lindex $tracks $index] < $start} {
        incr index
    }
    foreach pin $pins {
        set track [plan::microns [lindex $tracks $index]]
        switch $edge {
            west {
                place_pin -pin_name $pin -layer $layer -location [list [expr {$length / 2}] $track] \
                    -pin_size [list $length $width]
            }
            notch {
                # The router takes the notch for a wide obstruction, so a pin
                # that touches it is a short. It stops two pitches short of the
                # edge, which clears the 72 nm wide-metal spacing on M4.
                set gap [expr {2 * [plan::microns [[$plan::tech findLayer $layer] getPitch]]}]
                set x [expr {[plan::microns $plan::notch_x] - $gap - $length / 2}]
                place_pin -pin_name $pin -layer $layer -location [list $x $track] -pin_size [list $length $width]
            }
            south {
                place_pin -pin_name $pin -layer $layer -location [list $track [expr {$length / 2}]] \
                    -pin_size [list $width $length]
            }
        }
        incr index $step
    }
}

proc row_start {centre count step layer} {
    set pitch [[$plan::tech findLayer $layer] getPitch]
    return [expr {round($centre - ($count - 1) * $step * $pitch / 2.0)}]
}

# Equalized output: west edge, at the west end of the trunk
set pins [port_bits eq_out_ready eq_out_valid eq_out_index eq_out_data]
set centre [expr {($plan::y0 + $plan::height + $plan::y1) / 2}]
place_pin_row $pins west M4 [row_start $centre [llength $pins] 2 M4] 2

# Bin input: inner vertical edge of the notch, just above its floor, next to the ingress
set pins [port_bits bin_in_ready bin_in_valid bin_in_frame_start bin_in_index bin_in_data]
place_pin_row $pins notch M4 [expr {$plan::notch_y + [plan::um 2]}] 4

# Clock, resets and test controls: south edge, at the foot of the west spine
set pins [port_bits rst_n clk scan_en scan_mode]
set centre [expr {($plan::x0 + $plan::width + $plan::x1) / 2}]
place_pin_row $pins south M5 [row_start $centre [llength $pins] 8 M5] 8

# Scan chains of partitions 0 to 5 and of the top's clk flops, east of the spine foot
set pins {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 16} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $pins south M5 [expr {$plan::x1 + [plan::um 2]}] 8

# APB with its clock and reset, and the chain of the apb_pclk flops, under the
# channel between u_engine0 and u_engine6
set pins [port_bits apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr]
lappend pins "scan_in\[17\]" "scan_out\[17\]"
set centre [expr {($plan::x1 + $plan::width + $plan::x2) / 2}]
place_pin_row $pins south M5 [row_start $centre [llength $pins] 8 M5] 8

# Scan chains of partitions 6 and 7, at the foot of the southeast spine
set pins {}
foreach chain {12 13 14 15} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre [expr {($plan::x2 + $plan::width + $plan::x3) / 2}]
place_pin_row $pins south M5 [row_start $centre [llength $pins] 8 M5] 8
