# SRAM clock pins off the clock net before the tree
#
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers, and hold repair would then pay for the gap. They are hung
# on the register tree again after it is built (cts_repair.tcl).

set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clocks: [dict size $::sram_clock_nets] pins off the tree"
