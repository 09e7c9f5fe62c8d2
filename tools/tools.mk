# Synthesis, layout, simulation and equivalence tools
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_PLATFORM ?= asap7

# Results of a level stand in its variant's folder: base, or for instance
# FLOW_VARIANT_howse_eq=eco for a change made on the routed top
flow_variant = $(or $(FLOW_VARIANT_$(1)),base)

# Estimates that foretell extraction, for the flow hooks that ask for them
export LAYOUT_ESTIMATES_TCL ?= $(CURDIR)/tools/estimates.tcl

# Settings of the layout tool that the top's flow sources before its first repair
export LAYOUT_SETTINGS_TCL ?= $(CURDIR)/tools/layout_settings.tcl

# Hold repair on extracted wires after detailed routing, with laypnr's own command
export LAYOUT_ROUTE_REPAIR_TCL ?= $(CURDIR)/tools/route_repair.tcl

# Perturbed builds: the global placer's seed and target density, unset for the
# flow's own. laypnr's placer takes the seed as an option of its own.
PLACE_SEED ?=
PLACE_DENSITY ?=
flow_perturbation = $(if $(PLACE_SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(PLACE_SEED)") \
  $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY))

# The stock flow with the layout tool in OpenROAD's place
# $(1) design
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  FLOW_VARIANT=$(call flow_variant,$(1)) \
  NUM_CORES=$(FLOW_THREADS) $(flow_perturbation)

flow_results = $(FLOW_BUILD)/$(1)/results/$(FLOW_PLATFORM)/$(1)/$(call flow_variant,$(1))
flow_logs = $(FLOW_BUILD)/$(1)/logs/$(FLOW_PLATFORM)/$(1)/$(call flow_variant,$(1))
synth_dir = $(FLOW_BUILD)/$(1)/synth

# Netlist and a copy of its SDC in $(synth_dir), from the flow's variables
# $(1) design
define synthesize
	mkdir -p $(call synth_dir,$(1))
	$(call flow_make,$(1)) OBJECTS_DIR=$(call synth_dir,$(1)) vars >/dev/null
	cd $(call synth_dir,$(1)) && export FLOW_HOME=$(FLOW_HOME) && . ./vars.sh && \
	  cp $$SDC_FILE $(1).sdc && \
	  NUM_CORES=$(FLOW_THREADS) $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(call synth_dir,$(1)) >synth.log 2>&1 || \
	  { tail -40 synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(call synth_dir,$(1))/results.txt
endef

# Empty layout folders seeded with the netlist, so that the flow starts after its own synthesis step
# $(1) design
define layout_start
	rm -rf $(addprefix $(FLOW_BUILD)/$(1)/,results logs reports objects)
	mkdir -p $(call flow_results,$(1))
	cp $(call synth_dir,$(1))/$(1).v $(call flow_results,$(1))/1_2_yosys.v
	cp $(call synth_dir,$(1))/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
endef

# Flow stages up to the named results
# $(1) design, $(2) result files such as 3_3_place_gp.odb
define layout
	$(call flow_make,$(1)) \
	  -o $(call flow_results,$(1))/1_2_yosys.v \
	  -o $(call flow_results,$(1))/1_2_yosys.sdc \
	  $(addprefix $(call flow_results,$(1))/,$(2))
endef

# A script of our own in the flow's environment, with STAGE_DB naming the database
# $(1) design, $(2) script, $(3) database in the results folder, $(4) log name
define layout_script
	$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) STAGE_DB=$(3) RUN_LOG_NAME_STEM=$(4) \
	  >/dev/null 2>&1 || { tail -40 $(call flow_logs,$(1))/$(4).log; exit 1; }
	grep -E '^(check|figure)' $(call flow_logs,$(1))/$(4).log
endef

# Abstract and timing views of a placed block, each corner in a session of its own,
# the abstract with the first corner
# $(1) design, $(2) script, $(3) database in the results folder, $(4) SDC, $(5) corners
define views
	for corner in $(5); do \
	  $(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) VIEW_SOURCE=$(3) VIEW_SDC=$(CURDIR)/$(4) \
	    CORNERS=$$corner VIEW_ABSTRACT=$$([ $$corner = $(firstword $(5)) ] && echo 1 || echo 0) \
	    RUN_LOG_NAME_STEM=views_$$corner >/dev/null 2>&1 || \
	    { tail -40 $(call flow_logs,$(1))/views_$$corner.log; exit 1; }; \
	  grep -hE '^(Timing view|Abstract):' $(call flow_logs,$(1))/views_$$corner.log; \
	done
endef

# A picture from a DEF, drawn by OpenROAD itself
# $(1) design, $(2) script, $(3) DEF in the results folder, $(4) PNG
define picture
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(CURDIR)/$(2) PICTURE_DEF=$(3) PICTURE_PNG=$(4) RUN_LOG_NAME_STEM=picture >/dev/null
endef

# The same with the GUI offscreen, for pictures with highlighted objects, which
# OpenROAD draws only in GUI mode
define highlight_picture
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) run OPENROAD_EXE="openroad -gui" \
	  RUN_SCRIPT=$(CURDIR)/$(2) PICTURE_DEF=$(3) PICTURE_PNG=$(4) RUN_LOG_NAME_STEM=picture_highlight >/dev/null
endef

# A script of our own in OpenROAD, in the flow's environment, with its log in the work folder
# $(1) design, $(2) script, $(3) work folder, $(4) log name, $(5) further variables
define openroad_script
	$(call flow_make,$(1)) run OPENROAD_EXE=openroad WORK_HOME=$(3) RUN_SCRIPT=$(CURDIR)/$(2) \
	  RUN_LOG_NAME_STEM=$(4) $(5) >/dev/null 2>&1 || { tail -30 $(3)/logs/$(FLOW_PLATFORM)/$(1)/$(call flow_variant,$(1))/$(4).log; exit 1; }
endef

equiv_dir = $(FLOW_BUILD)/$(1)/equiv

# Equivalence of a layout's netlist with the RTL, scan held off, from a reset
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one level down. Where the reference holds values
# that the language leaves open (x), the netlist may take any of them.
# $(1) design, $(2) netlist in the results folder, $(3) active-low reset input
define equivalence
	rm -rf $(call equiv_dir,$(1))
	mkdir -p $(call equiv_dir,$(1))/in
	cp -r $(call synth_dir,$(1))/stages $(call equiv_dir,$(1))/in/
	cp $(call flow_results,$(1))/$(2) $(call equiv_dir,$(1))/in/net.v
	cd $(call synth_dir,$(1)) && export FLOW_HOME=$(FLOW_HOME) && . ./vars.sh && \
	  $(SYNTH_EXE) ref --top $(1) $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) --remove-port scan_out \
	    --findings $(call equiv_dir,$(1))/in/ref.findings -o $(call equiv_dir,$(1))/in/ref.v $$VERILOG_FILES \
	    >$(call equiv_dir,$(1))/ref.log 2>&1 && \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: $(1)"; \
	    echo "verilog_design2_top: $(1)"; \
	    echo "liberty_files: [$$(echo $$SLOW_LIB_FILES | sed 's/ /, /g')]"; \
	    echo "mode: replace"; \
	    echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(call equiv_dir,$(1))/in/ref.findings && echo dont_care || echo free)"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk']"; \
	    echo "reset: {$(3): 0}"; \
	    echo "reset_cycles: 2"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "ignored_cells: ['TAPCELL*']"; \
	    echo "hints: ['in/stages']"; \
	    echo "budget_wall_s: 900"; \
	    echo "threads: $(FLOW_THREADS)"; \
	    echo "report_json: report.json"; } >$(call equiv_dir,$(1))/job.yaml
	cd $$(realpath $(call equiv_dir,$(1))) && $(EQUIV_EXE) --config job.yaml >equiv.log 2>&1 || \
	  { tail -30 equiv.log; exit 1; }
	tail -3 $(call equiv_dir,$(1))/equiv.log
endef

# Simulation of a testbench, which fails on $error or a failed assertion
# $(1) file list, $(2) top module, $(3) seed, $(4) log, $(5) further words (plusargs)
define simulate
	mkdir -p $(dir $(4))
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(5) >$(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

SIM_THREADS ?= 4

# Simulation of a gate-level netlist with the kit's cell models, whose timing is left out
# $(1) file list, $(2) top module, $(3) seed, $(4) log
define simulate_netlist
	$(call simulate,$(1),$(2),$(3),$(4),-nospecify --threads $(SIM_THREADS))
endef

# Equivalence of a drawn mutant with the RTL it was drawn from, both from the reset
# The folder is written by scripts/mutant_proof.py and the libraries are the flow's.
# $(1) proof folder, $(2) design whose flow variables are read
MUTANT_BUDGET_S ?= 900

define mutant_equivalence
	mkdir -p $(FLOW_BUILD)/$(2)/vars
	$(call flow_make,$(2)) OBJECTS_DIR=$(FLOW_BUILD)/$(2)/vars vars >/dev/null
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(FLOW_THREADS) PROOF_BUDGET_S=$(MUTANT_BUDGET_S) \
	  bash tools/mutant_equivalence.sh $(1) $(FLOW_BUILD)/$(2)/vars/vars.sh
endef

# Equivalence of two netlists of a level, register by register, such as a routed
# top before and after a metal change; its folder holds the job, log and result.txt
# $(1) golden netlist, $(2) candidate netlist, $(3) work folder, $(4) design whose flow
# variables are read, $(5) clocks
define netlist_equivalence
	mkdir -p $(FLOW_BUILD)/$(4)/vars
	$(call flow_make,$(4)) OBJECTS_DIR=$(FLOW_BUILD)/$(4)/vars vars >/dev/null
	EQUIV_EXE=$(EQUIV_EXE) THREADS=$(FLOW_THREADS) PROOF_CLOCKS="$(5)" \
	  bash tools/netlist_equivalence.sh $(1) $(2) $(3) $(FLOW_BUILD)/$(4)/vars/vars.sh $(4)
endef
