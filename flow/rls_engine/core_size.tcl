# Die and core size from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]

proc area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro areas
# Flops count at the area of their scan twin, because they are swapped after the
# floorplan.
set cell_area 0.0
set flop_count 0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    lappend macro_heights [expr {double([$master getHeight]) / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
}

# Height from the SRAM column, in whole rows
# The three SRAMs are stacked flush with the core's top and bottom, with two row
# halos between each pair.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set column_height [expr {[tcl::mathop::+ {*}$macro_heights] + 2.0 * $halo_y * ([llength $macro_heights] - 1)}]
set rows [expr {int(ceil($column_height / $row_height - 1e-6))}]
set core_height [expr {$rows * $row_height}]

# Taps: two end caps and a tap every 25 um in each row
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [area_um2 $tap_master $dbu]

# Width for CORE_UTILIZATION of cells, taps and SRAMs
# It is rounded up to steps of 0.432 um, a multiple of both the site (0.054) and
# the M5 pitch (0.048).
set step 0.432
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
for {set i 0} {$i < 5} {incr i} {
  set taps_per_row [expr {2 + int(ceil($core_width / 25.0))}]
  set total [expr {$cell_area + $macro_area + $rows * $taps_per_row * $tap_area}]
  set core_width [expr {$total / $utilization / $core_height}]
}
set core_width [expr {$step * ceil($core_width / $step - 1e-6)}]

# Outline of the floorplan
# The top's floorplan is built around the partition's outline, so a given
# width wins over the derived one, as long as the cells still fit it.
set derived_width $core_width
if {[info exists ::env(CORE_WIDTH)]} {
  if {$derived_width > $::env(CORE_WIDTH) + 1e-6} {
    error "the cells need a core $derived_width um wide at $::env(CORE_UTILIZATION)%, more than the given $::env(CORE_WIDTH) um"
  }
  set core_width $::env(CORE_WIDTH)
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

# Derivation
set report [open $::env(REPORTS_DIR)/core_size.rpt w]
puts $report [format "cells             %9.1f um2 (%d flops counted as SDFH)" $cell_area $flop_count]
puts $report [format "SRAMs             %9.1f um2 (%d)" $macro_area [llength $macro_heights]]
puts $report [format "taps (estimate)   %9.1f um2 (%d a row)" [expr {$rows * $taps_per_row * $tap_area}] $taps_per_row]
puts $report [format "total             %9.1f um2" $total]
puts $report [format "SRAM column       %9.2f um = SRAM heights + %d x 2 x %.1f um halo" \
  $column_height [expr {[llength $macro_heights] - 1}] $halo_y]
puts $report [format "core height       %9.2f um = %d rows of %.2f um" $core_height $rows $row_height]
puts $report [format "derived width     %9.3f um = total / %.2f / height, rounded up to %.3f um" \
  $derived_width $utilization $step]
puts $report [format "core width        %9.3f um" $core_width]
puts $report [format "utilization       %9.1f %%" [expr {100.0 * $total / $core_width / $core_height}]]
puts $report [format "die               %9.3f x %.3f um (core margin %.2f um)" $die_width $die_height $margin]
close $report
puts "Core size: $::env(CORE_AREA), die $::env(DIE_AREA)"
