# Howse-EQ build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: synth-rls_engine gpl-rls_engine place-rls_engine views-rls_engine equiv-rls_engine early-rls_engine \
  bench-rls_engine mutants-howse_eq synth-howse_eq gpl-howse_eq place-howse_eq early-howse_eq bench-howse_eq \
  floorplan-check model-test ci

design_files = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1).json"))["files"])')

# Sign-off runs, which exit non-zero on FAIL or ERROR; an early run says PARTIAL at best
# $(1) design, $(2) placed DEF or netlist
SIGNOFF_JOBS ?= 4
MUTANT_JOBS ?= 12
signoff_early = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --early $(2) --out build/signoff/early-$(1)
signoff_bench = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench-$(1)

# Partition rls_engine
ENGINE_SOURCES = $(or $(VERILOG_FILES),$(call design_files,rls_engine))
ENGINE_SDC = $(or $(SDC_FILE),$(wildcard constraints/rls_engine_*.sdc))
ENGINE_NETLIST = $(call synth_dir,rls_engine)/rls_engine.v
ENGINE_RESULTS = $(call flow_results,rls_engine)
ENGINE_CORNERS = slow typical fast
ENGINE_VIEWS = $(ENGINE_RESULTS)/rls_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_RESULTS)/rls_engine_$(corner).lib)

synth-rls_engine: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_SOURCES) $(ENGINE_SDC) tools/synth.tcl flow/rls_engine/config.mk
	$(call synthesize,rls_engine)

# The view and picture scripts read the layout and change nothing in it
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(filter-out %/views.tcl %/picture.tcl,$(wildcard flow/rls_engine/*))
	$(call layout_start,rls_engine)

# Through global placement with the scan chains stitched
gpl-rls_engine: $(ENGINE_RESULTS)/3_3_place_gp.def

$(ENGINE_RESULTS)/3_3_place_gp.def: $(ENGINE_RESULTS)/1_2_yosys.v
	$(call layout,rls_engine,3_3_place_gp.odb)
	$(call layout_script,rls_engine,flow/rls_engine/check_layout.tcl,3_3_place_gp.odb,check_gpl)

# Through timing repair and detailed placement, with a picture of the result
place-rls_engine: $(ENGINE_RESULTS)/3_place.def $(FLOW_BUILD)/rls_engine/placed.png

$(ENGINE_RESULTS)/3_place.def: $(ENGINE_RESULTS)/1_2_yosys.v
	$(call layout,rls_engine,3_place.odb 3_place.sdc)
	$(call layout_script,rls_engine,flow/rls_engine/check_layout.tcl,3_place.odb,check_placed)

$(FLOW_BUILD)/rls_engine/placed.png: $(ENGINE_RESULTS)/3_place.def flow/rls_engine/picture.tcl
	$(call picture,rls_engine,flow/rls_engine/picture.tcl,3_place.def,$@)

# Abstract and timing views for the top, from the placed partition until a routed one exists
views-rls_engine: $(ENGINE_VIEWS)

$(ENGINE_VIEWS) &: $(ENGINE_RESULTS)/3_place.def flow/rls_engine/views.tcl constraints/rls_engine_view.sdc \
    constraints/rls_engine_common.sdc
	$(call views,rls_engine,flow/rls_engine/views.tcl,3_place.odb,constraints/rls_engine_view.sdc,$(ENGINE_CORNERS))

# Globally placed netlist against the RTL
equiv-rls_engine: $(ENGINE_RESULTS)/3_3_place_gp.def
	$(call equivalence,rls_engine,3_3_place_gp_func.v,rst_n)

# Constraints and taps of the placed partition
early-rls_engine: $(ENGINE_RESULTS)/3_place.def
	$(call signoff_early,rls_engine,$<)

# The partition is tested where it stands in the top's testbench
bench-rls_engine:
	$(call signoff_bench,rls_engine)

# Top howse_eq, with the partitions as black boxes from their views
TOP_SOURCES = $(call design_files,howse_eq)
TOP_NETLIST = $(call synth_dir,howse_eq)/howse_eq.v
TOP_RESULTS = $(call flow_results,howse_eq)

# The top's flow finds the partition views here
export RLS_ENGINE_RESULTS = $(ENGINE_RESULTS)

synth-howse_eq: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(wildcard constraints/howse_eq_*.sdc) tools/synth.tcl flow/howse_eq/config.mk \
    $(ENGINE_VIEWS)
	$(call synthesize,howse_eq)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(filter-out %/picture.tcl,$(wildcard flow/howse_eq/*))
	$(call layout_start,howse_eq)

# Floorplan, partitions, pins, grid and global placement with the scan chains stitched
gpl-howse_eq: $(FLOW_BUILD)/howse_eq/floorplan_3_3_place_gp.txt

$(TOP_RESULTS)/3_3_place_gp.def: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,howse_eq,3_3_place_gp.odb)
	$(call layout_script,howse_eq,flow/howse_eq/check_layout.tcl,3_3_place_gp.odb,check_gpl)

# Through timing repair and detailed placement, with a picture of the result
place-howse_eq: $(FLOW_BUILD)/howse_eq/floorplan_3_place.txt $(FLOW_BUILD)/howse_eq/placed.png

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,howse_eq,3_place.odb 3_place.sdc)
	$(call layout_script,howse_eq,flow/howse_eq/check_layout.tcl,3_place.odb,check_placed)

$(FLOW_BUILD)/howse_eq/placed.png: $(TOP_RESULTS)/3_place.def flow/howse_eq/picture.tcl
	$(call picture,howse_eq,flow/howse_eq/picture.tcl,3_place.def,$@)

# Constraints and taps of the placed top
early-howse_eq: $(TOP_RESULTS)/3_place.def
	$(call signoff_early,howse_eq,$<)

bench-howse_eq:
	$(call signoff_bench,howse_eq)

# Mutants drawn over every module, the partition's included
mutants-howse_eq:
	signoff run signoff/howse_eq.toml -j $(MUTANT_JOBS) --only mutants --out build/signoff/mutants-howse_eq

# Floorplan and scan targets of the placed levels
# Two chains a partition and the top's own chains 16 (clk) and 17 (apb_pclk)
TOP_CHAINS = 18
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/howse_eq/config.mk \
  --partition-lef $(ENGINE_RESULTS)/rls_engine.lef --partition-def $(ENGINE_RESULTS)/3_place.def \
  --partition-config flow/rls_engine/config.mk --chains $(TOP_CHAINS) --partition-chains 2

# The placed top against the floorplan, with the partition it was placed with
$(FLOW_BUILD)/howse_eq/floorplan_%.txt: $(TOP_RESULTS)/%.def $(ENGINE_RESULTS)/3_place.def scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) --top-def $< >$@ || { cat $@; exit 1; }
	tail -1 $@

floorplan-check: $(TOP_RESULTS)/3_place.def $(ENGINE_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) --top-def $<

# Bit-exact model
model-test:
	cd model && python3 -m unittest -v test_model test_rls_model

# Continuous integration
CI_TARGETS = model-test bench-howse_eq bench-rls_engine mutants-howse_eq gpl-rls_engine equiv-rls_engine \
  early-rls_engine gpl-howse_eq place-howse_eq floorplan-check early-howse_eq

ci:
	bash scripts/run_checks.sh $(CI_TARGETS)
