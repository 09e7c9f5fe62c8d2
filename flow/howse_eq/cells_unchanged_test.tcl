# The cell comparison on the trial's final database, which must pass, and then with
# one cell moved by a site, which must fail

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] cells_unchanged.tcl]
set block [ord::get_db_block]

cells_unchanged $block $::env(TRIAL_PLACES)
puts "check passed: cells: the final database's cells are those of the base"

set moved ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set moved $inst
    break
  }
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[$moved getMaster] getSite] getWidth]}] $y
puts "cells test: [$moved getName] moved from ($x, $y) by a site"

if {[catch {cells_unchanged $block $::env(TRIAL_PLACES)} message]} {
  puts "check passed: cells test: the comparison fails on a moved cell ($message)"
} else {
  puts "check FAIL: cells test: the comparison passes a moved cell"
  exit 1
}
