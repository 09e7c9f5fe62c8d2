# Howse-EQ top level

HOWSE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
HOWSE_ROOT := $(abspath $(HOWSE_FLOW_DIR)/../..)

export DESIGN_NAME = howse_eq
export DESIGN_NICKNAME = howse_eq
export PLATFORM = asap7
export WORK_HOME ?= $(HOWSE_ROOT)/build/flow/howse_eq

# Sources
export VERILOG_FILES = $(addprefix $(HOWSE_ROOT)/rtl/, \
	howse_pkg.sv reset_sync.sv sync_bit.sv clock_gate.sv \
	bin_ingress.sv bin_gather.sv err_monitor.sv pair_stage.sv cfg_sync.sv mon_sync.sv apb_regs.sv \
	howse_eq.sv)
export SDC_FILE = $(HOWSE_ROOT)/constraints/howse_eq_flow.sdc

# Partition abstract and timing views
RLS_ENGINE_RESULTS ?= $(HOWSE_ROOT)/build/flow/rls_engine/results/asap7/rls_engine/base
RLS_ENGINE_LEF ?= $(RLS_ENGINE_RESULTS)/rls_engine.lef
RLS_ENGINE_SLOW_LIB ?= $(RLS_ENGINE_RESULTS)/rls_engine_slow.lib
RLS_ENGINE_FAST_LIB ?= $(RLS_ENGINE_RESULTS)/rls_engine_fast.lib
RLS_ENGINE_TYPICAL_LIB ?= $(RLS_ENGINE_RESULTS)/rls_engine_typical.lib
export ADDITIONAL_LEFS = $(RLS_ENGINE_LEF)

# Libraries and corners, as in the partition
# Release 1.4 (1 GHz): SLVT too, which only timing repair brings in, on the paths
# that need it. Synthesis maps to RVT and LVT.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_DONT_USE_CELLS ?= *_ASAP7_75t_SL
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RLS_ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RLS_ENGINE_FAST_LIB)
# Read only for the typical timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RLS_ENGINE_TYPICAL_LIB)
export LAYER_PARASITICS_FILE = $(HOWSE_FLOW_DIR)/parasitics.tcl

# As in the partition, but the reset synchronizers keep their set/reset flops,
# which stay out of the scan chains.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFL*

# Floorplan
export PRE_FLOORPLAN_TCL = $(HOWSE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(HOWSE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOWSE_FLOW_DIR)/partitions.tcl
export PDN_TCL = $(HOWSE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(HOWSE_FLOW_DIR)/scan_swap.tcl

# Rows keep 1 um from the partitions, as the grid's partition halo does.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Routing
# M8 and M9 carry only the supply mesh. The clock trunk and the upper levels of
# the trees below its taps run on M6 and M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# The pair stages' registers are placed beside their partition ports, then the
# chains are stitched.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOWSE_FLOW_DIR)/place_stages.tcl
# Then the notch is cleared and the spares go in at the places that spares.csv plans.
export SPARES_PLAN = $(HOWSE_FLOW_DIR)/spares.csv
export SPARES_TCL = $(HOWSE_ROOT)/scripts/place_spares.tcl
export POST_GLOBAL_PLACE_TCL = $(HOWSE_FLOW_DIR)/global_place_done.tcl
# The layout tool's own settings, kept in the database from the first repair on,
# which is the timing-driven global placement's. Set later, they let that repair
# take out the port buffer of bin_in_valid.
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_SETTINGS_TCL)
export POST_DETAIL_PLACE_TCL = $(HOWSE_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# clk runs on a trunk of its own (clock_trunk.tcl) up the west spine and along
# the trunk channel, with taps for each partition pair, each group of the top's
# registers and each clock gate. The tree builder builds only below the register
# taps and the clock gates. The early taps are then delayed until the registers of both levels are clocked
# together on average at SS, the partitions' registers taken one insertion delay
# (from the clock-tree arcs of their views) after the clk pin. Repair waits for
# the tree and the port budgets set again from its mean arrival (cts_repair.tcl).
export PRE_CTS_TCL = $(HOWSE_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_sink_slew 60
export POST_CTS_TCL = $(HOWSE_FLOW_DIR)/cts_repair.tcl
# Hold repair behind global routing times the trunk as extraction will, where
# the tools offer such estimates.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_ESTIMATES_TCL)
export FLOW_SDC = $(HOWSE_ROOT)/constraints/howse_eq_flow.sdc

# Flat timing reads the top's own hold within a few ps of the partition views,
# except at the bin outputs, whose reference register earns less reconvergence
# credit there (the flow's SDC gives those outputs a cushion of their own, R37).
# Repair behind global routing pads only the ends below the margin, detailed
# routing then takes 4 to 5 ps of it, and the ends short of the margin after
# routing are padded again on extracted wires (the hold repair after routing).
export HOLD_SLACK_MARGIN = 14
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_ROUTE_REPAIR_TCL)
# The routing stage clears HOLD_SLACK_MARGIN, so its hook takes the margin under a name of its own.
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The hold repair after routing keeps the setup margin below, as the repair behind global routing does.
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Setup margin for flat timing's +30 ps at SS: the top's error monitor sums came
# out at +17.5 ps flat with no margin in repair.
export SETUP_SLACK_MARGIN = 35

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report (PSM-0021), so layer_rc.tcl sets the extraction rules' values.
RLS_ENGINE_GDS ?= $(RLS_ENGINE_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(RLS_ENGINE_GDS)
export PRE_FINAL_REPORT_TCL = $(HOWSE_FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(HOWSE_FLOW_DIR)/final_timing.tcl
