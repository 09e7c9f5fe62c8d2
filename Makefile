# Howse-EQ build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

.PHONY: synth-rls_engine gpl-rls_engine place-rls_engine equiv-rls_engine

# Partition rls_engine
ENGINE_SOURCES = $(or $(VERILOG_FILES),$(shell python3 -c 'import json; print(*json.load(open("designs/rls_engine.json"))["files"])'))
ENGINE_SDC = $(or $(SDC_FILE),$(wildcard constraints/rls_engine_*.sdc))
ENGINE_NETLIST = $(call synth_dir,rls_engine)/rls_engine.v
ENGINE_RESULTS = $(call flow_results,rls_engine)

synth-rls_engine: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_SOURCES) $(ENGINE_SDC) tools/synth.tcl flow/rls_engine/config.mk
	$(call synthesize,rls_engine)

$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(wildcard flow/rls_engine/*)
	$(call layout_start,rls_engine)

# Through global placement with the scan chains stitched
gpl-rls_engine: $(ENGINE_RESULTS)/1_2_yosys.v
	$(call layout,rls_engine,3_3_place_gp.odb)
	$(call layout_script,rls_engine,flow/rls_engine/check_layout.tcl,3_3_place_gp.odb,check_gpl)

# Through timing repair and detailed placement, with a picture of the result
place-rls_engine: $(ENGINE_RESULTS)/1_2_yosys.v
	$(call layout,rls_engine,3_place.odb 3_place.sdc)
	$(call layout_script,rls_engine,flow/rls_engine/check_layout.tcl,3_place.odb,check_placed)
	$(call picture,rls_engine,flow/rls_engine/picture.tcl,3_place.def,$(FLOW_BUILD)/rls_engine/placed.png)

# Globally placed netlist against the RTL
equiv-rls_engine: gpl-rls_engine
	$(call equivalence,rls_engine,3_3_place_gp_func.v,rst_n)
