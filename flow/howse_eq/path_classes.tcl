# Path classes of the top for the timing plan (scripts/path_classes.tcl)
# Each class lists report_checks options, one alternative a line; its worst path
# over them stands for the class.
set classes {
  ingress {
    {-from [get_ports bin_in_*]}
    {-to [data_pins_of u_ingress.*]}
  }
  broadcast {
    {-from [cells_named u_ingress.bc_*]}
    {-to [data_pins_of u_stage*.bc_*]}
    {-to [get_pins u_engine*/bc_*]}
  }
  return {
    {-through [get_pins u_engine*/rt_*]}
    {-from [cells_named u_stage*.root_rt*]}
  }
  gather {
    {-from [cells_named u_stage*.root_rt*]}
    {-to [data_pins_of u_gather.*]}
  }
  output_port {
    {-to [get_ports {eq_out_* bin_in_ready}]}
    {-from [get_ports eq_out_ready]}
  }
  level {
    {}
  }
}
