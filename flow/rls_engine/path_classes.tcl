# Path classes of the partition for the timing plan (scripts/path_classes.tcl)
# Each class lists report_checks options, one alternative a line; its worst path
# over them stands for the class.
set classes {
  gain_reciprocal {
    {-from [cells_named u_recip.*]}
    {-to [data_pins_of u_recip.*]}
  }
  sram_operands {
    {-from [cells_named u_pmem.u_ram u_wmem0.u_ram u_wmem1.u_ram]}
  }
  sram_inputs {
    {-to [get_pins -filter "direction==input" {u_pmem.u_ram/* u_wmem0.u_ram/* u_wmem1.u_ram/*}]}
  }
  sram_gate_enables {
    {-to [get_pins {u_pmem.u_gate.u_icg/ENA u_wmem0.u_gate.u_icg/ENA u_wmem1.u_gate.u_icg/ENA}]}
  }
  mac_accumulate {
    {-to [data_pins_of g_mac*]}
  }
  normalize {
    {-from [cells_named u_normalize.*]}
    {-to [data_pins_of u_normalize.*]}
  }
  port_inputs {
    {-from [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]}
  }
  port_outputs {
    {-to [all_outputs]}
  }
  level {
    {}
  }
}
