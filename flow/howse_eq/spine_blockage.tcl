# Partial placement blockages over the bus channels, for global placement alone
#
# Around the junction of the west spine with the trunk channel the vertical
# tracks were full to within a track once global placement had put the
# gather's registers and logic among them (R23), so global placement may fill
# the box from 34 um below the trunk channel to 53 um above it to 15% at most,
# which sends the gather into the trunk channel on both sides. The rest of the
# bus channels may be filled to 40%: left to the placer's own density, the
# monitor's accumulators and the gather's slots packed the trunk channel so
# densely that its horizontal tracks over them filled (R36). The stage
# registers, fixed before, count towards both. The boxes go again after global
# placement (global_place_done.tcl), so that repair and legalizing may still
# put cells there, such as the stages' hold chains.

source [file join [file dirname [info script]] plan.tcl]

namespace eval spine {
    # Junction box in the west spine
    variable x_low [expr {$plan::x0 + $plan::width}]
    variable x_high $plan::x1
    variable y_low [expr {$plan::y0 + $plan::height - 34264}]
    variable y_high [expr {$plan::y1 + 52712}]

    # Rest of the bus channels, clear of the junction box
    variable trunk_low [expr {$plan::y0 + $plan::height}]
    variable trunk_high $plan::y1
    variable boxes [list \
        [list $x_low $y_low $x_high $y_high 15] \
        [list $x_low 0 $x_high $y_low 40] \
        [list $x_low $y_high $x_high $plan::die_height 40] \
        [list 0 $trunk_low $x_low $trunk_high 40] \
        [list $x_high $trunk_low $plan::die_width $trunk_high 40] \
        [list [expr {$plan::x2 + $plan::width}] 0 $plan::x3 $trunk_low 40]]
}
foreach box $spine::boxes {
    lassign $box x0 y0 x1 y1 density
    set region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $plan::dbu}}]
    create_blockage -region $region -max_density $density
    puts [format "Bus channels: blockage of %d%% over x %.3f to %.3f um, y %.3f to %.3f um for global placement" \
        $density {*}[lmap value [list $x0 $x1 $y0 $y1] {expr {double($value) / $plan::dbu}}]]
}
