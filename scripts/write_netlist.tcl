# Verilog netlist of a saved database, scan ports included

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
write_verilog $::env(NETLIST_FILE)
set block [ord::get_db_block]
puts "figure netlist_instances [llength [$block getInsts]]"
puts "figure netlist_file $::env(NETLIST_FILE)"
