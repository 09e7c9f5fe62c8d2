# rls_engine partition, ASAP7
ROOT = $(abspath $(DESIGN_DIR)/../..)

export DESIGN_NAME = rls_engine
export DESIGN_NICKNAME = rls_engine
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(ROOT)/rtl/, \
  howse_pkg.sv \
  clock_gate.sv \
  sram_64x256.sv \
  cmac.sv \
  recip.sv \
  operand_regs.sv \
  p_normalize.sv \
  engine_sequencer.sv \
  rls_engine.sv)
export SDC_FILE ?= $(ROOT)/constraints/rls_engine_flow.sdc

# Libraries and corners
# Release 1.4 (1 GHz): SLVT too, which only timing repair brings in, on the paths
# that need it. Synthesis maps to RVT and LVT.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_DONT_USE_CELLS ?= *_ASAP7_75t_SL
export CORNER = WC
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
# Read only for the typical timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl

# DFFHQx4 and the falling-edge and set/reset flops have no SDFH twin. The
# platform sets its own list after this file is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFL* DFFASR*

# Floorplan
# core_size.tcl turns the utilization and margin into DIE_AREA and CORE_AREA.
export CORE_UTILIZATION = 54
# Core width of release 1.1, whose outline the top's floorplan is built around
export CORE_WIDTH = 116.208
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4.0 2.4
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY_LB_ADDON = 0.15
# The global placer swells cells until its routes fill 75% of the router's
# capacity, not 100%. At 100% the datapath in front of u_pmem's data pins kept
# about 100 tracks of overflow into detailed routing, once repair had added its
# buffers and sizes, and with the spare groups 85% still kept 3. At 1 GHz repair
# sizes more of the core's datapath, and 80% left one track over in its middle.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
# Spares go in after the chains are stitched, at the places that spares.csv plans.
export SPARES_PLAN = $(DESIGN_DIR)/spares.csv
export POST_GLOBAL_PLACE_TCL = $(ROOT)/scripts/place_spares.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# Repair waits until the tree is built and the port budgets have been set again
# from its mean arrival (cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_sink_slew 60
export PRE_CTS_TCL = $(DESIGN_DIR)/sram_clocks.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export FLOW_SDC = $(ROOT)/constraints/rls_engine_flow.sdc

# The SRAM inputs ask 50 ps of hold in their own Liberty. The margin covers the
# few picoseconds by which flat timing at the top reads hold worse than the block.
export HOLD_SLACK_MARGIN = 10

# Flat timing holds both levels to +30 ps of setup at SS. Without a margin the
# partition's own worst path moved between +22 and +37 ps from build to build.
export SETUP_SLACK_MARGIN = 35

# Final report
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl
