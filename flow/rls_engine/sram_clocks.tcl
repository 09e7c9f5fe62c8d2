# SRAM clock pins off the clock net before the tree

# The SRAM clock pins stay off the net until the register tree is built, and are
# then hung on it (cts_repair.tcl). Left on the net, they would get a macro tree
# of their own from the tree builder, clocked well before the registers, and
# hold repair would then pay for the gap.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clocks: [dict size $::sram_clock_nets] pins off the tree"
