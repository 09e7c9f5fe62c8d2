# Partial placement blockage over the west spine around the trunk junction,
# for global placement alone
#
# The spine carries the returns of u_stage1 and u_stage2 (partitions 2 to 5)
# down to the gather and the broadcasts up to those stages. Around the
# junction with the trunk channel its vertical tracks were full to within a
# track once global placement had put the gather's registers and logic among
# them, and in the trials of R23 the edges left over capacity lay there, from
# about 30 um below the channel to 40 um above it.
# Global placement may fill the box to 15% at most, which sends the gather
# into the trunk channel on both sides. The stage registers, fixed before,
# count towards it. The box goes again after global placement
# (global_place_done.tcl), so that repair and legalizing may still put cells
# there, such as the stages' hold chains.

source [file join [file dirname [info script]] plan.tcl]

namespace eval spine {
    # West spine, between the first and the second column of partitions
    variable x_low [expr {$plan::x0 + $plan::width}]
    variable x_high $plan::x1
    # From 34 um below the trunk channel to 53 um above it
    variable y_low [expr {$plan::y0 + $plan::height - 34264}]
    variable y_high [expr {$plan::y1 + 52712}]
    variable max_density 15
}
create_blockage -region [lmap value [list $spine::x_low $spine::y_low $spine::x_high $spine::y_high] {
    expr {double($value) / $plan::dbu}
}] -max_density $spine::max_density
puts [format "Spine: blockage of %d%% over x %.3f to %.3f um, y %.3f to %.3f um for global placement" \
    $spine::max_density [expr {double($spine::x_low) / $plan::dbu}] [expr {double($spine::x_high) / $plan::dbu}] \
    [expr {double($spine::y_low) / $plan::dbu}] [expr {double($spine::y_high) / $plan::dbu}]]
