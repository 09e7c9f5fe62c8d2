# SRAM clocks off the clock net before the tree

# Each SRAM's clock comes through its own clock gate (sram_64x256). The gate's
# clock pin stays off the net until the register tree is built, and is then hung
# on it (cts_repair.tcl). Left on the net, the gates would be clocked as leaves
# of the register tree and the SRAMs a gate's delay after the registers, and
# hold repair would then pay for the gap into the SRAMs' data pins, as it did for
# the SRAMs' own macro tree before they were taken off the tree in this way.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set ram_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$ram_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM clock: [$inst getName] is not clocked by a clock gate"
  }
  # By the kit's tables an ICGx1 takes about 80 ps at FF and 185 ps at SS into the SRAM's clock pin,
  # with a slew past the SRAM view's table at SS.
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set pin [$gate findITerm CLK]
  dict set ::sram_clock_nets [$inst getName] [list [$gate getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clocks: [dict size $::sram_clock_nets] clock gates off the tree"
