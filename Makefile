# Howse-EQ build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: synth-rls_engine gpl-rls_engine place-rls_engine route-rls_engine final-rls_engine views-rls_engine equiv-rls_engine early-rls_engine \
  bench-rls_engine mutants-howse_eq mutants-rls_engine synth-howse_eq plan-howse_eq gpl-howse_eq place-howse_eq grt-howse_eq channel-congestion route-howse_eq final-howse_eq partition-snapshot clock-pins clock-offset flat-timing port-reference early-howse_eq bench-howse_eq \
  floorplan-check spares-plan spares-rls_engine spares-howse_eq spares-used-test scan-sim-rls_engine scan-sim-howse_eq scan-ports-rls_engine \
  scan-ports-howse_eq xcheck-howse_eq bench-units-files bench-units-run bench-units bench-units-test mask-list-test model-test bound-study ci mutant-proof mutant-proofs spacing-files spacing-run spacing-sweep

design_files = $(shell python3 -c 'import json; print(*json.load(open("designs/$(1).json"))["files"])')

# Sign-off runs
# Sign-off exits non-zero on FAIL or ERROR, and an early run says PARTIAL at best.
# $(1) design, $(2) placed DEF or netlist
SIGNOFF_JOBS ?= 4
MUTANT_JOBS ?= 12
# The top's sign-off configuration names the release build. CI runs point it at build/flow.
SIGNOFF_VARS_howse_eq = -D engine=$(patsubst $(CURDIR)/%,%,$(FLOW_BUILD))/rls_engine/results/$(FLOW_PLATFORM)/rls_engine/base \
  -D top=$(patsubst $(CURDIR)/%,%,$(FLOW_BUILD))/howse_eq/results/$(FLOW_PLATFORM)/howse_eq/base
# Each level's sign-off configuration: that of the 1 GHz speed grade. The 850 MHz
# grade (release 1.3) is signed off by rls_engine and howse_eq at its own commit.
SIGNOFF_CONFIG_rls_engine = rls_engine_1ghz
SIGNOFF_CONFIG_howse_eq = howse_eq_1ghz
signoff_early = signoff run signoff/$(SIGNOFF_CONFIG_$(1)).toml $(SIGNOFF_VARS_$(1)) -j $(SIGNOFF_JOBS) --early $(2) --out build/signoff/early-$(1)
signoff_bench = signoff run signoff/$(SIGNOFF_CONFIG_$(1)).toml $(SIGNOFF_VARS_$(1)) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/bench-$(1)

# Partition rls_engine
ENGINE_SOURCES = $(or $(VERILOG_FILES),$(call design_files,rls_engine))
ENGINE_SDC = $(or $(SDC_FILE),$(wildcard constraints/rls_engine_*.sdc) constraints/rls_engine_budgets.tcl)
ENGINE_NETLIST = $(call synth_dir,rls_engine)/rls_engine.v
ENGINE_RESULTS = $(call flow_results,rls_engine)
ENGINE_CORNERS = slow typical fast
ENGINE_VIEWS = $(ENGINE_RESULTS)/rls_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_RESULTS)/rls_engine_$(corner).lib)

synth-rls_engine: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_SOURCES) $(ENGINE_SDC) tools/synth.tcl flow/rls_engine/config.mk
	$(call synthesize,rls_engine)

# The view and picture scripts read the layout and change nothing in it
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(filter-out %/views.tcl %/picture.tcl %/path_classes.tcl,$(wildcard flow/rls_engine/*)) \
    scripts/place_spares.tcl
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

# Clock tree, global and detailed route, filler, on 8 threads
route-rls_engine final-rls_engine: FLOW_THREADS = 8

route-rls_engine: $(ENGINE_RESULTS)/5_route.odb

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/3_place.def
	$(call layout,rls_engine,5_route.odb 5_route.sdc)

# Final report, GDS and a picture of the routed partition
# The GDS dates are zeroed, so that a rebuild of the same commit gives the same MD5 sum.
final-rls_engine: $(ENGINE_RESULTS)/6_final.gds $(FLOW_BUILD)/rls_engine/routed.png

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/5_route.odb scripts/gds_clear_stamps.py
	$(call layout,rls_engine,6_final.gds 6_final.def 6_final.v 6_final.sdc)
	python3 scripts/gds_clear_stamps.py $@

$(FLOW_BUILD)/rls_engine/routed.png: $(ENGINE_RESULTS)/6_final.gds flow/rls_engine/picture.tcl
	$(call picture,rls_engine,flow/rls_engine/picture.tcl,6_final.def,$@)

# Abstract and timing views for the top, from the placed partition until a routed one exists
views-rls_engine: $(ENGINE_VIEWS)

$(ENGINE_VIEWS) &: $(ENGINE_RESULTS)/3_place.def flow/rls_engine/views.tcl constraints/rls_engine_view.sdc \
    constraints/rls_engine_common.sdc constraints/rls_engine_budgets.tcl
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
TOP_VIEWS = $(RLS_ENGINE_RESULTS)/rls_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(RLS_ENGINE_RESULTS)/rls_engine_$(corner).lib)

synth-howse_eq: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(wildcard constraints/howse_eq_*.sdc) tools/synth.tcl flow/howse_eq/config.mk \
    $(TOP_VIEWS)
	$(call synthesize,howse_eq)

# Floorplan of the top, generated from the partition's abstract. As with the bump
# sources, the committed copy is rewritten and must not differ afterwards. A copy
# that git does not track fails too, since nothing would be compared.
TOP_PLAN = flow/howse_eq/floorplan.tcl

plan-howse_eq: $(FLOW_BUILD)/howse_eq/plan.done

$(FLOW_BUILD)/howse_eq/plan.done: scripts/floorplan.py $(wildcard $(TOP_PLAN)) $(RLS_ENGINE_RESULTS)/rls_engine.lef
	python3 scripts/floorplan.py --partition-lef $(RLS_ENGINE_RESULTS)/rls_engine.lef --out $(TOP_PLAN)
	git ls-files --error-unmatch $(TOP_PLAN) >/dev/null
	git diff --exit-code $(TOP_PLAN)
	mkdir -p $(@D) && touch $@

# The table of used spares feeds no stage of the top's own layout, so that a metal change
# that fills it in does not restart the layout it is made on.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(FLOW_BUILD)/howse_eq/plan.done \
    $(filter-out %/picture.tcl %/spares_used.csv %/path_classes.tcl %/channel_congestion.tcl %/spine_trial.tcl %/spine_trial.csv \
      %/cells_unchanged.tcl %/cells_unchanged_test.tcl,$(wildcard flow/howse_eq/*)) scripts/place_spares.tcl \
    $(LAYOUT_ROUTE_REPAIR_TCL)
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

# Through the clock tree and global routing, where trials of the top's placement are judged
grt-howse_eq: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/3_place.def
	$(call layout,howse_eq,5_1_grt.odb 5_1_grt.sdc)

# Routing use of each of the top's channels on the global route: the fullest 2.3 um
# square and the average by 20 um band, failing when a bus channel is above CHANNEL_LIMIT percent
CHANNEL_LIMIT ?= 90
CHANNEL_DB ?= 5_1_grt.odb

channel-congestion: export CHANNEL_LIMIT := $(CHANNEL_LIMIT)
channel-congestion:
	$(call layout_script,howse_eq,flow/howse_eq/channel_congestion.tcl,$(CHANNEL_DB),channel_congestion)

# Clock tree, global and detailed route, filler, on 8 threads
route-howse_eq final-howse_eq: FLOW_THREADS = 8

route-howse_eq: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/3_place.def
	$(call layout,howse_eq,5_route.odb 5_route.sdc)

# Final report, GDS with the partitions merged, and a picture of the routed top
final-howse_eq: $(TOP_RESULTS)/6_final.gds $(FLOW_BUILD)/howse_eq/routed.png

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb scripts/gds_clear_stamps.py
	$(call layout,howse_eq,6_final.gds 6_final.def 6_final.v 6_final.sdc)
	python3 scripts/gds_clear_stamps.py $@

$(FLOW_BUILD)/howse_eq/routed.png: $(TOP_RESULTS)/6_final.gds flow/howse_eq/picture.tcl
	$(call picture,howse_eq,flow/howse_eq/picture.tcl,6_final.def,$@)

# Snapshot of the routed partition for the top, with the abstract and a timing view a corner
# written from the routed database, each corner in a session of its own. Point the top's
# runs at it with RLS_ENGINE_RESULTS, so that they never read a partition still being rebuilt.
PARTITION_SOURCE ?= $(ENGINE_RESULTS)
PARTITION_SNAPSHOT ?= $(FLOW_BUILD)/partition

partition-snapshot:
	mkdir -p $(PARTITION_SNAPSHOT)
	cd $(PARTITION_SOURCE) && md5sum $(addprefix 6_final.,def gds odb sdc spef v) >$(abspath $(PARTITION_SNAPSHOT))/source.md5
	md5sum scripts/routed_views.tcl constraints/rls_engine_view.sdc constraints/rls_engine_common.sdc \
	  constraints/rls_engine_budgets.tcl >>$(PARTITION_SNAPSHOT)/source.md5
	if cmp -s $(PARTITION_SNAPSHOT)/source.md5 $(PARTITION_SNAPSHOT)/snapshot.md5 && \
	  [ -f $(PARTITION_SNAPSHOT)/rls_engine_$(lastword $(ENGINE_CORNERS)).lib ]; then \
	  echo "Snapshot up to date: $(PARTITION_SNAPSHOT)"; exit 0; fi; \
	cp -p $(addprefix $(PARTITION_SOURCE)/6_final.,odb def gds v spef sdc) $(PARTITION_SNAPSHOT)/ && \
	for corner in $(ENGINE_CORNERS); do \
	  $(call flow_make,rls_engine) WORK_HOME=$(abspath $(PARTITION_SNAPSHOT))/views run \
	    RESULTS_DIR=$(abspath $(PARTITION_SNAPSHOT)) VIEW_DIR=$(abspath $(PARTITION_SNAPSHOT)) \
	    RUN_SCRIPT=$(CURDIR)/scripts/routed_views.tcl VIEW_SOURCE=6_final.odb \
	    VIEW_SDC=$(CURDIR)/constraints/rls_engine_view.sdc CORNERS=$$corner \
	    VIEW_ABSTRACT=$$([ $$corner = $(firstword $(ENGINE_CORNERS)) ] && echo 1 || echo 0) \
	    RUN_LOG_NAME_STEM=views_$$corner >/dev/null 2>&1 || exit 1; \
	  grep -hE '^(Worst slack|Timing view|Abstract)' $(abspath $(PARTITION_SNAPSHOT))/views/logs/*/rls_engine/base/views_$$corner.log; \
	done; \
	mv $(PARTITION_SNAPSHOT)/source.md5 $(PARTITION_SNAPSHOT)/snapshot.md5

# Clock pins of a routed partition snapshot by kind, one corner a session, and
# its view offset taken apart against an older snapshot measured the same way.
# An older release's snapshot needs that release's view SDC (CLOCK_PINS_SDC).
CLOCK_PINS_SDC ?= $(CURDIR)/constraints/rls_engine_view.sdc
CLOCK_PINS_CORNERS ?= slow fast

clock-pins:
	for corner in $(CLOCK_PINS_CORNERS); do \
	  $(call flow_make,rls_engine) WORK_HOME=$(abspath $(PARTITION_SNAPSHOT))/views run \
	    RESULTS_DIR=$(abspath $(PARTITION_SNAPSHOT)) CLOCK_PINS_DIR=$(abspath $(PARTITION_SNAPSHOT)) \
	    RUN_SCRIPT=$(CURDIR)/scripts/view_clock_pins.tcl VIEW_SOURCE=6_final.odb \
	    VIEW_SDC=$(CLOCK_PINS_SDC) CORNERS=$$corner RUN_LOG_NAME_STEM=clock_pins_$$corner >/dev/null 2>&1 || exit 1; \
	  grep -h '^Clock pins' $(abspath $(PARTITION_SNAPSHOT))/views/logs/*/rls_engine/base/clock_pins_$$corner.log; \
	done

clock-offset:
	python3 scripts/view_clock_offset.py $(OFFSET_BASE) $(PARTITION_SNAPSHOT) --corners $(CLOCK_PINS_CORNERS)

# Flat timing of the routed top with the routed partitions, one corner a session
# The partition's port budgets come from its table of port groups.
FLAT_SDC ?= constraints/howse_eq_func.sdc
FLAT_BUDGETS ?= constraints/rls_engine_budgets.tcl
FLAT_MODE = $(basename $(notdir $(FLAT_SDC)))

# Fails after both corners on a negative slack, on a partition port outside its group's
# budget, on a timed group with a port neither checked nor held constant, and in the
# capture run on an SE or TE pin that scan_en does not reach in time.
flat-timing: $(TOP_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  $(call flow_make,howse_eq) run RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl FLAT_CORNER=$$corner \
	    FLAT_SDC=$(abspath $(FLAT_SDC)) FLAT_BUDGETS=$(abspath $(FLAT_BUDGETS)) \
	    RUN_LOG_NAME_STEM=flat_$(FLAT_MODE)_$$corner >/dev/null 2>&1 || \
	    { tail -40 $(call flow_logs,howse_eq)/flat_$(FLAT_MODE)_$$corner.log; exit 1; }; \
	  grep -h '^flat' $(call flow_logs,howse_eq)/flat_$(FLAT_MODE)_$$corner.log; \
	done
	for corner in slow fast; do \
	  log=$(call flow_logs,howse_eq)/flat_$(FLAT_MODE)_$$corner.log; \
	  grep -q '^flat [^ ]* [^ ]* groups: ' $$log $(if $(filter %_capture,$(FLAT_MODE)),&& grep -q '^flat [^ ]* [^ ]* enables: ' $$log) || \
	    { echo "flat-timing: $$log has no group or scan enable summary"; exit 1; }; \
	done
	! grep -hE '^flat [^ ]+ [^ ]+: setup WNS -|hold WNS -|budgets: [1-9]|groups: [1-9]|enables: [1-9]' \
	  $(addprefix $(call flow_logs,howse_eq)/flat_$(FLAT_MODE)_,slow.log fast.log)

# Hold of the bin outputs against their reference register, the top alone and flat,
# at both corners, with the register nearest the mean in each group tried as well.
# Nothing is rebuilt: FLOW_BUILD and RLS_ENGINE_RESULTS name a routed build.
REF_SDC ?= constraints/howse_eq_func.sdc
port-reference:
	mkdir -p $(FLOW_BUILD)/port_reference
	for view in top flat; do for corner in slow fast; do \
	  $(call flow_make,howse_eq) run RUN_SCRIPT=$(CURDIR)/scripts/port_reference.tcl REF_VIEW=$$view REF_CORNER=$$corner \
	    REF_SDC=$(abspath $(REF_SDC)) REF_OUT=$(FLOW_BUILD)/port_reference REF_EACH=1 \
	    RUN_LOG_NAME_STEM=port_reference_$${view}_$$corner >/dev/null 2>&1 || \
	    { tail -20 $(call flow_logs,howse_eq)/port_reference_$${view}_$$corner.log; exit 1; }; \
	  grep -h '^ref' $(call flow_logs,howse_eq)/port_reference_$${view}_$$corner.log; \
	done; done

# Hold buffers of a routed top, by the register bank or port where their chains end,
# against the top's target; the test must see a limit one below the count fail.
# Nothing is rebuilt: FLOW_BUILD names a routed build, the release build by default.
HOLD_NETLIST ?= $(TOP_RELEASE)/6_final.v
HOLD_LIMIT ?= 2950

.PHONY: hold-buffers hold-buffers-test clock-groups
hold-buffers:
	python3 scripts/hold_buffers.py $(HOLD_NETLIST) --limit $(HOLD_LIMIT)

hold-buffers-test:
	count=$$(python3 scripts/hold_buffers.py $(HOLD_NETLIST) --limit 1000000 | sed -n 's/^hold buffers \([0-9]*\) .*/\1/p'); \
	  [ -n "$$count" ] || { echo "hold-buffers-test: no count"; exit 1; }; \
	  ! python3 scripts/hold_buffers.py $(HOLD_NETLIST) --limit $$((count - 1)) >$(FLOW_BUILD)/hold_buffers_test.txt && \
	  grep -x "check FAIL: $$count hold buffers against at most $$((count - 1))" $(FLOW_BUILD)/hold_buffers_test.txt

# Mean clock arrival behind each clock gate and tap of a routed top, and of the register
# banks whose hold chains the run records follow, top alone at SS and FF
GROUP_BANKS ?= u_ingress.bc_x* u_ingress.bc_ref* u_ingress.g_entry* u_stage0.root_rt_y* u_stage1.root_rt_y* \
  u_stage2.root_rt_y* u_stage3.root_rt_y* u_gather.eq_out_data*
clock-groups:
	for corner in slow fast; do \
	  $(call flow_make,howse_eq) run RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl GROUP_CORNER=$$corner \
	    GROUP_SDC=$(CURDIR)/constraints/howse_eq_func.sdc GROUP_BANKS="$(GROUP_BANKS)" \
	    RUN_LOG_NAME_STEM=clock_groups_$$corner >/dev/null 2>&1 || \
	    { tail -20 $(call flow_logs,howse_eq)/clock_groups_$$corner.log; exit 1; }; \
	  grep -h '^clock group' $(call flow_logs,howse_eq)/clock_groups_$$corner.log; \
	done

# Partition port budgets of the flat timing runs, by port group and placed context
budget-triage:
	python3 scripts/budget_triage.py $(call flow_logs,howse_eq)

# Constraints and taps of the placed top
early-howse_eq: $(TOP_RESULTS)/3_place.def
	$(call signoff_early,howse_eq,$<)

bench-howse_eq:
	$(call signoff_bench,howse_eq)

# Mutants drawn over every module of the top, and over the partition's alone
mutants-howse_eq:
	signoff run signoff/$(SIGNOFF_CONFIG_howse_eq).toml $(SIGNOFF_VARS_howse_eq) -j $(MUTANT_JOBS) --only mutants --out build/signoff/mutants-howse_eq

mutants-rls_engine:
	signoff run signoff/$(SIGNOFF_CONFIG_rls_engine).toml -j $(MUTANT_JOBS) --only mutants --out build/signoff/mutants-rls_engine

# Equivalence proof of one drawn mutant, MUTANT being its number in the draw MUTANT_DRAW
# A mutant of either draw inside a partition module is proved at the partition,
# within the conditions that the top guarantees at its ports.
MUTANT_DRAW ?= rls_engine
MUTANT_CSV ?= build/signoff/mutants-$(MUTANT_DRAW)/mutants/mutants.csv
MUTANT_PROOF_DIR = build/mutants/$(MUTANT_DRAW)-$(MUTANT)

mutant-proof:
	rm -f $(MUTANT_PROOF_DIR)/result.txt
	python3 scripts/mutant_proof.py --level rls_engine --csv $(MUTANT_CSV) --number $(MUTANT) --out $(MUTANT_PROOF_DIR)
	$(call mutant_equivalence,$(MUTANT_PROOF_DIR),rls_engine)

# Several, as MUTANTS="rls_engine:12 howse_eq:97", with a line each in build/mutants/summary.txt
MUTANTS ?=

mutant-proofs:
	mkdir -p build/mutants
	status=0; for mutant in $(MUTANTS); do \
	  draw=$${mutant%:*}; number=$${mutant#*:}; \
	  $(MAKE) --no-print-directory mutant-proof MUTANT_DRAW=$$draw MUTANT=$$number || status=1; \
	  printf '%s %s: %s\n' $$draw $$number "$$(cat build/mutants/$$draw-$$number/result.txt 2>/dev/null || echo refused)" \
	    >>build/mutants/summary.txt; \
	done; exit $$status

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

# Spare cell plans, generated from the top's floorplan and the partition's settings.
# As with the floorplan, the committed copies are rewritten and must not differ.
SPARES_PLANS = flow/rls_engine/spares.csv flow/howse_eq/spares.csv

spares-plan: scripts/spares.py $(TOP_PLAN) flow/rls_engine/config.mk
	python3 scripts/spares.py --level rls_engine --floorplan $(TOP_PLAN) --config flow/rls_engine/config.mk \
	  --out flow/rls_engine/spares.csv
	python3 scripts/spares.py --level howse_eq --floorplan $(TOP_PLAN) --out flow/howse_eq/spares.csv
	git ls-files --error-unmatch $(SPARES_PLANS) >/dev/null
	git diff --exit-code $(SPARES_PLANS)

# Spares of a layout against the plan: place, tie-offs, open outputs
# $(1) design, $(2) DEF, $(3) netlist, $(4) list of the spares as built, if wanted,
# $(5) table of the pins that metal changes connect, if any
check_spares = python3 scripts/check_spares.py --plan flow/$(1)/spares.csv --def $(2) --netlist $(3) $(if $(4),--list $(4)) \
  $(if $(5),--used $(5))

spares-rls_engine: $(ENGINE_RESULTS)/3_place.def $(ENGINE_RESULTS)/3_place_scan.v scripts/check_spares.py
	$(call check_spares,rls_engine,$<,$(ENGINE_RESULTS)/3_place_scan.v)

spares-howse_eq: $(TOP_RESULTS)/3_place.def $(TOP_RESULTS)/3_place_scan.v scripts/check_spares.py
	$(call check_spares,howse_eq,$<,$(TOP_RESULTS)/3_place_scan.v)

# Table of the pins that metal changes connect on the release's top, empty for a full-layer release
SPARES_USED ?= flow/howse_eq/spares_used.csv

# The spare check with tables of used spares, on the release's routed top and on copies
# edited as text in build/spares-used. The copies are not a layout, only the nets differ.
# The test's own change goes into the first spare group that SPARES_USED leaves alone.
spares-used-test: scripts/check_spares.py tests/spares/used_cases.py flow/howse_eq/spares.csv $(SPARES_USED)
	python3 tests/spares/used_cases.py --base $(TOP_RELEASE) --plan flow/howse_eq/spares.csv \
	  --used $(SPARES_USED) --out build/spares-used

# Mask list of a metal change, tried on copies of the release's routed top: unchanged, with an M5
# wire added, with a cell moved by a site, cut short, with an unnamed layer and with
# the top renamed. Only the first two may pass.
MASK_LIST_GDS ?= $(TOP_RELEASE)/6_final.gds
MASK_LIST_BUILD = build/mask_list
MASK_LIST_JOBS ?= 4

# $(1) case, $(2) exit status, $(3) layer/datatype/kind of the rows in the list, $(4) last line
define mask_list_case
	$(KLAYOUT_PYTHON) scripts/mask_list.py $(MASK_LIST_GDS) $(MASK_LIST_BUILD)/$(1).gds --top howse_eq \
	  --jobs $(MASK_LIST_JOBS) --out $(MASK_LIST_BUILD)/$(1).csv >$(MASK_LIST_BUILD)/$(1).log 2>&1; \
	status=$$?; rows=$$(tail -n +2 $(MASK_LIST_BUILD)/$(1).csv 2>/dev/null | cut -d, -f1,2,4 | tr , / | xargs); \
	grep -v ': same$$' $(MASK_LIST_BUILD)/$(1).log | sed 's/^/    /'; \
	echo "mask list test $(1): exit $$status, rows: $${rows:-none}"; \
	[ $$status = $(2) ] && [[ "$${rows:-none}" =~ ^($(3))$$ ]] && tail -1 $(MASK_LIST_BUILD)/$(1).log | grep -q '$(4)' || \
	  { echo "mask list test $(1) FAIL: expected exit $(2), rows $(3) and a last line with '$(4)'"; exit 1; }
endef

mask-list-test:
	[ -f $(MASK_LIST_GDS) ] || { echo "mask list test: $(MASK_LIST_GDS) is missing"; exit 1; }
	rm -rf $(MASK_LIST_BUILD)
	$(KLAYOUT_PYTHON) tests/mask_list/make_cases.py $(MASK_LIST_GDS) --top howse_eq --out $(MASK_LIST_BUILD)
	$(call mask_list_case,same,0,none,pass: metal and via masks none)
	$(call mask_list_case,wire,0,50/0/metal,pass: metal and via masks M5$$)
	$(call mask_list_case,moved,1,.*/other.*,FAIL: layers other than metal and via differ: .*100/0 BOUNDARY)
	$(call mask_list_case,truncated,2,none,FAIL: cannot read)
	$(call mask_list_case,unknown,2,none,FAIL: layers missing from the kit.s layer map: 63/0$$)
	$(call mask_list_case,renamed,2,none,FAIL: .* has the top cells howse_eq_copy)

# Threshold voltage mix and standard-cell leakage of both routed levels and flat, at TT
# and SS, with SLVT held to 25% of the cells at each; then the same on a copy of the
# partition's netlist with every RVT cell made SLVT, which must fail
VT_MIX_BUILD = build/vt_mix
vt_mix = python3 scripts/vt_mix.py --top howse_eq=$(1) --partition rls_engine=$(2) --instances $(PARTITION_COUNT) \
  --macros fakeram7_64x256 --lib-dir $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lib/NLDM

.PHONY: vt-mix vt-mix-test
vt-mix: release-top
	mkdir -p $(VT_MIX_BUILD)
	$(call vt_mix,$(TOP_RELEASE)/6_final.v,$(PARTITION_RELEASE)/6_final.v) --out $(VT_MIX_BUILD)/vt_mix.txt

vt-mix-test: release-top
	mkdir -p $(VT_MIX_BUILD)
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(PARTITION_RELEASE)/6_final.v >$(VT_MIX_BUILD)/all_slvt.v
	! $(call vt_mix,$(TOP_RELEASE)/6_final.v,$(VT_MIX_BUILD)/all_slvt.v) >$(VT_MIX_BUILD)/all_slvt.txt
	grep -x 'check FAIL: rls_engine SLVT share [0-9.]*% against at most 25%' $(VT_MIX_BUILD)/all_slvt.txt
	grep -x 'check FAIL: flat SLVT share [0-9.]*% against at most 25%' $(VT_MIX_BUILD)/all_slvt.txt

# Scan shift through every chain, from X, on the newest stitched netlist of each level
# The top's partitions are simulated from the partition's own netlist.
DFT_BUILD = build/dft
SCAN_SEED ?= 1
ENGINE_SCAN_NETLIST ?= $(ENGINE_RESULTS)/3_place_scan.v
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/3_place_scan.v
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/verilog/stdcell/*.v))
SCAN_BENCH = python3 scripts/scan_bench.py --models $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/verilog/stdcell \
  --macro-model tb/models/fakeram7_64x256.sv --high scan_en

# The netlists come from the databases as they stand, so that a check never starts a layout run
$(ENGINE_RESULTS)/%_scan.v: export NETLIST_FILE = $@
$(ENGINE_RESULTS)/%_scan.v: $(ENGINE_RESULTS)/%.odb scripts/write_netlist.tcl
	$(call layout_script,rls_engine,scripts/write_netlist.tcl,$*.odb,$*_scan_netlist)

$(TOP_RESULTS)/%_scan.v: export NETLIST_FILE = $@
$(TOP_RESULTS)/%_scan.v: $(TOP_RESULTS)/%.odb scripts/write_netlist.tcl
	$(call layout_script,howse_eq,scripts/write_netlist.tcl,$*.odb,$*_scan_netlist)

scan-sim-rls_engine: $(ENGINE_SCAN_NETLIST) scripts/scan_bench.py
	$(SCAN_BENCH) --netlist $< --top rls_engine --clock clk --high rst_n --out $(DFT_BUILD)/scan-rls_engine
	$(call simulate_netlist,$(DFT_BUILD)/scan-rls_engine/files.f,scan_tb,$(SCAN_SEED),$(DFT_BUILD)/scan-rls_engine/sim.log)
	grep -E '^(chain|scan|[0-9]+ of)' $(DFT_BUILD)/scan-rls_engine/sim.log

scan-sim-howse_eq: $(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST) scripts/scan_bench.py
	$(SCAN_BENCH) --netlist $< --block $(ENGINE_SCAN_NETLIST) --top howse_eq --clock clk --clock apb_pclk \
	  --high scan_mode --high rst_n --high apb_presetn --out $(DFT_BUILD)/scan-howse_eq
	$(call simulate_netlist,$(DFT_BUILD)/scan-howse_eq/files.f,scan_tb,$(SCAN_SEED),$(DFT_BUILD)/scan-howse_eq/sim.log)
	grep -E '^(chain|scan|[0-9]+ of)' $(DFT_BUILD)/scan-howse_eq/sim.log

# Scan data ports on the same netlists
# Each scan_in must reach only scan inputs enabled by scan_en, and each scan_out only
# the last flop of its chain, as the func mode's cuts of both assume. The top's check
# stops at the partitions' scan pins, so the partition's check runs first.
SCAN_PORTS = python3 scripts/scan_ports.py --models $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/verilog/stdcell

scan-ports-rls_engine: $(ENGINE_SCAN_NETLIST) scripts/scan_ports.py scripts/scan_bench.py
	$(SCAN_PORTS) --netlist $< --top rls_engine

scan-ports-howse_eq: scan-ports-rls_engine $(TOP_SCAN_NETLIST) scripts/scan_ports.py
	$(SCAN_PORTS) --netlist $(TOP_SCAN_NETLIST) --block $(ENGINE_SCAN_NETLIST) --top howse_eq

# Four-state reset check of the top's RTL, with the partitions' ports seen from the top
XCHECK_SOURCES ?= $(TOP_SOURCES)

xcheck-howse_eq:
	mkdir -p $(DFT_BUILD)/xcheck-howse_eq
	printf '%s\n' $(abspath $(CELL_MODELS) tb/models/fakeram7_64x256.sv $(XCHECK_SOURCES) \
	  tests/xcheck/howse_eq_xcheck_tb.sv) >$(DFT_BUILD)/xcheck-howse_eq/files.f
	$(call simulate,$(DFT_BUILD)/xcheck-howse_eq/files.f,howse_eq_xcheck_tb,1,$(DFT_BUILD)/xcheck-howse_eq/sim.log)
	grep -E '^(reset|bin_in_ready|note)' $(DFT_BUILD)/xcheck-howse_eq/sim.log

# The top's testbench at another unit count, three in CI
# Sign-off's bench builds the package as it stands, at two units, and MAC_UNITS is a
# package constant. So another build option runs the same twelve runs here, from a copy
# of the package, at the clk period that sign-off gives them. A run passes when its
# last line is BENCH PASS.
BENCH_UNITS ?= 3
UNITS_BUILD = build/bench-units$(BENCH_UNITS)
UNITS_DIR ?= $(UNITS_BUILD)/base
UNITS_SEQUENCER ?= rtl/engine_sequencer.sv
bench_design = python3 -c 'import json, sys; design = json.load(open("designs/howse_eq.json")); $(1)'
BENCH_PERIOD_NS = $(shell $(call bench_design,print(design["clocks"][0]["period_ns"])))

bench-units-files:
	mkdir -p $(UNITS_DIR)
	sed 's/\(localparam int MAC_UNITS =\) [0-9]*;/\1 $(BENCH_UNITS);/' rtl/howse_pkg.sv >$(UNITS_DIR)/howse_pkg.sv
	grep -q 'MAC_UNITS = $(BENCH_UNITS);' $(UNITS_DIR)/howse_pkg.sv
	printf '%s\n' $(abspath $(CELL_MODELS) tb/models/fakeram7_64x256.sv \
	  $(patsubst rtl/engine_sequencer.sv,$(UNITS_SEQUENCER),$(patsubst rtl/howse_pkg.sv,$(UNITS_DIR)/howse_pkg.sv,$(TOP_SOURCES))) \
	  tb/howse_eq_tb.sv) >$(UNITS_DIR)/files.f

# One run, BENCH_NAME its log's name and BENCH_ARGS its plusargs
bench-units-run:
	$(call simulate,$(UNITS_DIR)/files.f,howse_eq_tb,1,$(UNITS_DIR)/$(BENCH_NAME).log,$(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS))
	grep -h '^$(BENCH_NAME): [0-9]* bins' $(UNITS_DIR)/$(BENCH_NAME).log
	! grep -q 'BENCH FAIL' $(UNITS_DIR)/$(BENCH_NAME).log
	[ "$$(tail -n 1 $(UNITS_DIR)/$(BENCH_NAME).log)" = "BENCH PASS" ]

bench-units: bench-units-files
	status=0; while read -r args; do \
	  name=$${args%% *}; name=$${name#+test=}; \
	  if $(MAKE) --no-print-directory -s bench-units-run BENCH_NAME=$$name BENCH_ARGS="$$args"; then \
	    echo "units $(BENCH_UNITS) $$name: PASS"; else echo "units $(BENCH_UNITS) $$name: FAIL"; status=1; fi; \
	done < <($(call bench_design,print("\n".join(design["bench"]["plusargs"])))); \
	[ $$status = 0 ]

# The workload run at three units must fail on a copy of the sequencer whose
# three-unit program is wrong in unit 1's first y terms alone
bench-units-test: override BENCH_UNITS = 3
bench-units-test:
	mkdir -p $(UNITS_BUILD)/fault
	python3 tests/faults/sequencer_fault.py unit1_y_window --out $(UNITS_BUILD)/fault/engine_sequencer.sv
	$(MAKE) --no-print-directory -s bench-units-files BENCH_UNITS=3 UNITS_DIR=$(UNITS_BUILD)/fault \
	  UNITS_SEQUENCER=$(UNITS_BUILD)/fault/engine_sequencer.sv
	grep -q '$(UNITS_BUILD)/fault/engine_sequencer.sv' $(UNITS_BUILD)/fault/files.f
	! $(MAKE) --no-print-directory -s bench-units-run BENCH_UNITS=3 UNITS_DIR=$(UNITS_BUILD)/fault BENCH_NAME=workload \
	  BENCH_ARGS=+test=workload
	grep -E '^BENCH FAIL: [0-9]+ errors, [1-9][0-9]* of them wrong outputs' $(UNITS_BUILD)/fault/workload.log

# Partition sweep over bin spacings from OCCUPANCY to SPACING_LAST and random gaps, a line each
# in build/spacing/summary.log. The unit count is set in a copy of the package, since
# MAC_UNITS is a package constant.
SPACING_BUILD = build/spacing
SPACING_UNITS ?= 2
SPACING_LAST ?= 90
SPACING_FRAMES ?= 32
SPACING_SEEDS ?= 1 2 3
SPACING_ARGS ?=

# OCCUPANCY at one, two and three units
SPACING_FIRST_1 = 80
SPACING_FIRST_2 = 40
SPACING_FIRST_3 = 32
SPACING_DIR = $(SPACING_BUILD)/units$(UNITS)

spacing-files:
	mkdir -p $(SPACING_DIR)
	sed 's/\(localparam int MAC_UNITS =\) [0-9]*;/\1 $(UNITS);/' rtl/howse_pkg.sv >$(SPACING_DIR)/howse_pkg.sv
	grep -q 'MAC_UNITS = $(UNITS);' $(SPACING_DIR)/howse_pkg.sv
	printf '%s\n' $(abspath $(CELL_MODELS) $(SPACING_DIR)/howse_pkg.sv $(filter-out rtl/howse_pkg.sv,$(ENGINE_SOURCES)) \
	  tb/models/fakeram7_64x256.sv tests/spacing/rls_engine_spacing_tb.sv) >$(SPACING_DIR)/files.f

# One run, RUN=spacing or RUN=random<seed>
spacing-run:
	$(call simulate,$(SPACING_DIR)/files.f,rls_engine_spacing_tb,1,$(SPACING_DIR)/$(RUN).log,--threads $(SIM_THREADS) \
	  +cases=$(SPACING_BUILD)/cases $(if $(filter random%,$(RUN)),+random_gaps +seed=$(RUN:random%=%),+spacing=$(RUN)) $(SPACING_ARGS))

spacing_runs = $(foreach units,$(SPACING_UNITS),$(addprefix $(units):,\
  $(shell seq $(or $(SPACING_FIRST_$(units)),$(error no OCCUPANCY for $(units) units)) $(SPACING_LAST)) \
  $(addprefix random,$(SPACING_SEEDS))))

spacing-sweep:
	python3 tests/spacing/spacing_cases.py --out $(SPACING_BUILD)/cases --frames $(SPACING_FRAMES)
	for units in $(SPACING_UNITS); do $(MAKE) --no-print-directory -s spacing-files UNITS=$$units || exit 1; done
	rm -f $(SPACING_BUILD)/summary.log
	status=0; for job in $(spacing_runs); do \
	  units=$${job%:*}; run=$${job#*:}; \
	  $(MAKE) --no-print-directory -s spacing-run UNITS=$$units RUN=$$run >/dev/null || status=1; \
	  grep -h '^units' $(SPACING_BUILD)/units$$units/$$run.log >>$(SPACING_BUILD)/summary.log || \
	    echo "units $$units run $$run: no summary" >>$(SPACING_BUILD)/summary.log; \
	done; \
	cat $(SPACING_BUILD)/summary.log; exit $$status

# Bit-exact model
model-test:
	cd model && python3 -m unittest -v test_model test_rls_model

# Zero-input study of the bounded P, outside CI
bound-study:
	cd model && python3 bound_study.py

# Power by kind, unit and register bank of each level's sign-off output, at TT on the workload
# A second power run, with only the registers' clock pins toggling, splits their power.
POWER_LEVELS ?= rls_engine howse_eq
POWER_SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_CONFIG_$(level))
POWER_BUILD = build/power

.PHONY: power-breakdown
power-breakdown:
	$(foreach level,$(POWER_LEVELS),mkdir -p $(POWER_BUILD)/$(level) && \
	  POWER_SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF_DIR)) POWER_OUT=$(abspath $(POWER_BUILD)/$(level))/clock_pins.tsv \
	  openroad -no_splash -no_init -threads 4 -exit scripts/power_clock_pins.tcl >$(POWER_BUILD)/$(level)/clock_pins.log 2>&1 || \
	  { tail -20 $(POWER_BUILD)/$(level)/clock_pins.log; exit 1; }; \
	  python3 scripts/power_breakdown.py $(POWER_SIGNOFF_DIR) --clock-pins $(POWER_BUILD)/$(level)/clock_pins.tsv \
	    --out $(POWER_BUILD)/$(level) || exit 1; )

# Timing plan: the worst setup path of each path class of a level, with
# the level's functional SDC at SS (CLASS_SDC another, such as a copy at another period)
CLASS_STAGE ?= 3_place.odb
CLASS_SDC ?= $(CURDIR)/constraints/$*_func.sdc
CLASS_OUT ?= $(FLOW_BUILD)/$*/path_classes
CLASS_DEFINITIONS ?= $(CURDIR)/flow/$*/path_classes.tcl

.PHONY: path-classes-rls_engine path-classes-howse_eq
path-classes-rls_engine path-classes-howse_eq: path-classes-%:
	rm -rf $(CLASS_OUT)
	$(call flow_make,$*) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl STAGE_DB=$(CLASS_STAGE) \
	  CLASS_SDC=$(CLASS_SDC) CLASS_DEFINITIONS=$(CLASS_DEFINITIONS) CLASS_OUT=$(CLASS_OUT) \
	  RUN_LOG_NAME_STEM=path_classes >/dev/null 2>&1 || { tail -30 $(call flow_logs,$*)/path_classes.log; exit 1; }
	python3 scripts/path_classes.py $(CLASS_OUT)

# Release: both levels from the RTL to GDS, sign-off of each, and the project's own checks
# The partition is built in build/flow and the top, against a snapshot of the routed
# partition, in RELEASE_BUILD, where sign-off's configuration looks for both.
RELEASE_BUILD = $(CURDIR)/build/release
PARTITION_RELEASE = $(RELEASE_BUILD)/partition
RELEASE_VARIANT = base
TOP_RELEASE = $(RELEASE_BUILD)/howse_eq/results/$(FLOW_PLATFORM)/howse_eq/$(RELEASE_VARIANT)
RELEASE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(RELEASE_BUILD) RLS_ENGINE_RESULTS=$(PARTITION_RELEASE) \
  FLOW_VARIANT_howse_eq=$(RELEASE_VARIANT)
ENGINE_FINAL_SCAN = $(ENGINE_RESULTS)/6_final_scan.v
HANDOFF = build/handoff
SIGNOFF_TARGETS = release-partition release-top spares-used-test mask-list-test route-overflow release-channel-congestion \
  release-spares vt-mix vt-mix-test \
  signoff-rls_engine signoff-howse_eq release-flat-timing release-scan-sim-rls_engine release-scan-sim-howse_eq \
  release-scan-ports-rls_engine release-scan-ports-howse_eq xcheck-howse_eq power-breakdown handoff

.PHONY: release-partition release-top route-overflow release-channel-congestion release-flat-timing release-scan-sim-rls_engine release-scan-sim-howse_eq \
  release-scan-ports-rls_engine release-scan-ports-howse_eq release-spares signoff-rls_engine signoff-howse_eq bump-sources \
  budget-triage handoff signoff

release-partition: $(ENGINE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory partition-snapshot PARTITION_SNAPSHOT=$(PARTITION_RELEASE)

release-top: release-partition
	$(RELEASE_MAKE) final-howse_eq

# Overflow of both levels' global routes where detailed routing starts, from the router's
# own log lines; fails on any track over the adjusted capacity or on a log it cannot read
route-overflow: release-top
	python3 tools/route_overflow.py rls_engine=$(call flow_logs,rls_engine)/5_1_grt.log \
	  howse_eq=$(RELEASE_LOGS)/5_1_grt.log

# Each bus channel of the release top at most CHANNEL_LIMIT percent full on its global route
release-channel-congestion: release-top
	$(RELEASE_MAKE) channel-congestion

# Spares of both routed levels against their plans and the table of used spares
release-spares: release-top
	$(call check_spares,rls_engine,$(PARTITION_RELEASE)/6_final.def,$(PARTITION_RELEASE)/6_final.v)
	$(call check_spares,howse_eq,$(TOP_RELEASE)/6_final.def,$(TOP_RELEASE)/6_final.v,,$(SPARES_USED))

release-flat-timing: release-top
	status=0; \
	$(RELEASE_MAKE) flat-timing FLAT_SDC=constraints/howse_eq_func.sdc || status=1; \
	$(RELEASE_MAKE) flat-timing FLAT_SDC=constraints/howse_eq_shift.sdc || status=1; \
	$(RELEASE_MAKE) flat-timing FLAT_SDC=constraints/howse_eq_capture.sdc || status=1; \
	exit $$status

release-scan-sim-rls_engine: $(ENGINE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-sim-rls_engine ENGINE_SCAN_NETLIST=$(ENGINE_FINAL_SCAN)

release-scan-sim-howse_eq: release-top release-scan-sim-rls_engine
	$(RELEASE_MAKE) scan-sim-howse_eq TOP_SCAN_NETLIST=$(TOP_RELEASE)/6_final_scan.v ENGINE_SCAN_NETLIST=$(ENGINE_FINAL_SCAN)

release-scan-ports-rls_engine: $(ENGINE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-ports-rls_engine ENGINE_SCAN_NETLIST=$(ENGINE_FINAL_SCAN)

release-scan-ports-howse_eq: release-top release-scan-ports-rls_engine
	$(RELEASE_MAKE) scan-ports-howse_eq TOP_SCAN_NETLIST=$(TOP_RELEASE)/6_final_scan.v ENGINE_SCAN_NETLIST=$(ENGINE_FINAL_SCAN)

# Bumps of the top's supply mesh for the drop analysis, from the routed top
bump-sources: release-top
	python3 scripts/bump_sources.py $(TOP_RELEASE)/6_final.def --out signoff/howse_eq.bumps.toml
	git diff --exit-code signoff/howse_eq.bumps.toml

signoff-rls_engine: $(ENGINE_RESULTS)/6_final.gds
	signoff run signoff/$(SIGNOFF_CONFIG_rls_engine).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) \
	  --out build/signoff/$(SIGNOFF_CONFIG_rls_engine)
	$(if $(SIGNOFF_RECORD),python3 scripts/record_rows.py runs/signoff.csv)

# SIGNOFF_RECORD=--record writes the level's figures into runs/signoff.csv, then each row gets its grade and release.
signoff-howse_eq: release-top bump-sources
	signoff run signoff/$(SIGNOFF_CONFIG_howse_eq).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) \
	  --out build/signoff/$(SIGNOFF_CONFIG_howse_eq)
	$(if $(SIGNOFF_RECORD),python3 scripts/record_rows.py runs/signoff.csv)

# Hand-off set for chip integration, taken from the release build as it stands
# Nothing is rebuilt here, so release-top and release-flat-timing must have run.
HANDOFF_WORK = $(RELEASE_BUILD)/handoff-sessions
HANDOFF_JOBS ?= 4
PORT_BUDGETS ?= constraints/rls_engine_budgets.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PARTITION_COUNT = 8
TOP_CORNERS = slow typical fast
SDC_MODES = func shift
# Flat timing runs of the sign-off modes, and the capture run that times scan_en
FLAT_MODES = $(SDC_MODES) capture
RELEASE_LOGS = $(RELEASE_BUILD)/howse_eq/logs/$(FLOW_PLATFORM)/howse_eq/$(RELEASE_VARIANT)
RELEASE_REPORTS = $(RELEASE_BUILD)/howse_eq/reports/$(FLOW_PLATFORM)/howse_eq/$(RELEASE_VARIANT)
RCX_RULES = $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/rcx_patterns.rules
FLAT_REPORTS = setup hold partition_setup partition_hold violators budgets
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(RELEASE_LOGS)/flat_howse_eq_$(mode)_$(corner).log))
HANDOFF_INPUTS = $(addprefix $(TOP_RELEASE)/6_final.,gds def odb v spef) \
  $(addprefix $(PARTITION_RELEASE)/,$(addprefix 6_final.,gds def v spef) rls_engine.lef \
  $(foreach corner,$(ENGINE_CORNERS),rls_engine_$(corner).lib rls_engine_$(corner).clock))
HANDOFF_SDC = $(foreach mode,$(SDC_MODES),$(foreach corner,$(TOP_CORNERS),$(HANDOFF)/howse_eq/howse_eq_$(mode)_$(corner).sdc) \
  $(foreach corner,$(ENGINE_CORNERS),$(HANDOFF)/rls_engine/rls_engine_$(mode)_$(corner).sdc))
SPEF_CORNERS = extracted with the kit's only RC rule set, so the one file serves every corner, as in sign-off

handoff:
	for file in $(HANDOFF_INPUTS) $(PORT_BUDGETS) $(SPARES_USED); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	[ "$$(awk '$$1 == "DensityRate" { print $$2 }' $(RCX_RULES))" = 1 ] || \
	  { echo "handoff: $(RCX_RULES) has several RC corners, so each needs a SPEF of its own"; exit 1; }
	for log in $(FLAT_LOGS); do \
	  [ $$log -nt $(TOP_RELEASE)/6_final.spef ] && [ $$log -nt $(PARTITION_RELEASE)/6_final.spef ] && \
	    grep -q '^flat [^ ]* [^ ]* budgets: ' $$log && grep -q '^flat [^ ]* [^ ]* groups: ' $$log || \
	    { echo "handoff: $$log is missing, unfinished or older than the layouts"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/howse_eq $(HANDOFF)/rls_engine $(HANDOFF)/timing $(HANDOFF_WORK)

	# Layouts, netlists and parasitics
	$(KLAYOUT_PYTHON) scripts/check_gds.py --top-gds $(TOP_RELEASE)/6_final.gds --top howse_eq \
	  --partition-gds $(PARTITION_RELEASE)/6_final.gds --partition rls_engine --instances $(PARTITION_COUNT)
	for suffix in gds def v spef; do \
	  cp $(TOP_RELEASE)/6_final.$$suffix $(HANDOFF)/howse_eq/howse_eq.$$suffix || exit 1; \
	done
	for suffix in gds v spef; do \
	  cp $(PARTITION_RELEASE)/6_final.$$suffix $(HANDOFF)/rls_engine/rls_engine.$$suffix || exit 1; \
	done

	# Abstracts and timing views
	for corner in $(TOP_CORNERS); do \
	  $(RELEASE_MAKE) handoff-views-$$corner || exit 1; \
	done
	cp $(PARTITION_RELEASE)/rls_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(PARTITION_RELEASE)/rls_engine_$(corner).lib \
	  $(PARTITION_RELEASE)/rls_engine_$(corner).clock) $(HANDOFF)/rls_engine/

	# Constraints of each level, mode and corner, and the partition's port budgets
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) FLOW_THREADS=1 $(HANDOFF_SDC)
	{ echo "# level mode corner: worst slack in ps with the mode's SDC and with the written one"; \
	  cat $(foreach sdc,$(HANDOFF_SDC),$(HANDOFF_WORK)/$(basename $(notdir $(sdc))).roundtrip); } \
	  >$(HANDOFF)/timing/sdc_roundtrip.txt
	tclsh scripts/budget_table.tcl $(PORT_BUDGETS) $(HANDOFF)/rls_engine/rls_engine.lef \
	  $(HANDOFF)/rls_engine/rls_engine_func_slow.sdc $(HANDOFF)/rls_engine/rls_engine_port_budgets.csv

	# Spare cells of both levels, as built
	$(call check_spares,rls_engine,$(PARTITION_RELEASE)/6_final.def,$(PARTITION_RELEASE)/6_final.v,$(HANDOFF)/rls_engine/rls_engine_spares.csv)
	$(call check_spares,howse_eq,$(TOP_RELEASE)/6_final.def,$(TOP_RELEASE)/6_final.v,$(HANDOFF)/howse_eq/howse_eq_spares.csv,$(SPARES_USED))

	# Flat timing of both levels, as release-flat-timing left it
	cp $(FLAT_LOGS) $(foreach log,$(FLAT_LOGS),$(foreach report,$(FLAT_REPORTS), \
	  $(RELEASE_REPORTS)/$(basename $(notdir $(log)))_$(report).rpt)) \
	  $(foreach corner,slow fast,$(RELEASE_REPORTS)/flat_howse_eq_capture_$(corner)_scan_enable.rpt) $(HANDOFF)/timing/
	sed -i -e 's|$(CURDIR)/||g' -e 's|$(realpath build)/|build/|g' $(HANDOFF)/timing/*
	! grep -l -e '$(CURDIR)' -e '$(realpath build)' $(HANDOFF)/timing/*

	# Pins that metal changes connect, none before the first change
	cp $(SPARES_USED) $(HANDOFF)/howse_eq/howse_eq_eco_connections.csv

	python3 scripts/handoff_manifest.py $(HANDOFF) --source $(patsubst $(CURDIR)/%,%,$(RELEASE_BUILD)) --spef-note "$(SPEF_CORNERS)"
	cat $(HANDOFF)/timing/sdc_roundtrip.txt

# One hand-off SDC, written in one session and read back in another
# The file's name gives the level, mode and corner (rls_engine/rls_engine_func_slow.sdc).
handoff_level = $(notdir $(patsubst %/,%,$(dir $(1))))
handoff_case = $(subst _, ,$(patsubst $(call handoff_level,$(1))_%.sdc,%,$(notdir $(1))))
handoff_layout = $(if $(filter howse_eq,$(call handoff_level,$(1))),$(TOP_RELEASE),$(PARTITION_RELEASE))
handoff_libs = $(shell echo $(lastword $(call handoff_case,$(1))) | tr a-z A-Z)_LIB_FILES

# $(1) role, write or check, $(2) hand-off SDC
define handoff_sdc
	$(call openroad_script,$(call handoff_level,$(2)),scripts/handoff_sdc.tcl,$(abspath $(HANDOFF_WORK))/$(call handoff_level,$(2)),$(1)_$(basename $(notdir $(2))), \
	  HANDOFF_ROLE=$(1) HANDOFF_CORNER=$(lastword $(call handoff_case,$(2))) HANDOFF_LIB_FILES='$$($(call handoff_libs,$(2)))' \
	  HANDOFF_DEF=$(abspath $(call handoff_layout,$(2)))/6_final.def HANDOFF_SPEF=$(abspath $(call handoff_layout,$(2)))/6_final.spef \
	  HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(call handoff_level,$(2))_$(firstword $(call handoff_case,$(2))).sdc \
	  HANDOFF_SDC=$(abspath $(2)) HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK))/$(basename $(notdir $(2))) \
	  RLS_ENGINE_RESULTS=$(abspath $(PARTITION_RELEASE)))
	grep -h '^handoff sdc' $(abspath $(HANDOFF_WORK))/$(call handoff_level,$(2))/logs/$(FLOW_PLATFORM)/$(call handoff_level,$(2))/base/$(1)_$(basename $(notdir $(2))).log
endef

$(HANDOFF_SDC): scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_sdc,write,$@)
	$(call handoff_sdc,check,$@)

# The top's abstract and timing view of one corner, written from the routed top
handoff-views-%:
	$(call flow_make,howse_eq) run RUN_SCRIPT=$(CURDIR)/scripts/routed_views.tcl VIEW_SOURCE=6_final.odb \
	  VIEW_SDC=$(CURDIR)/constraints/howse_eq_view.sdc VIEW_DIR=$(abspath $(HANDOFF))/howse_eq CORNERS=$* \
	  VIEW_ABSTRACT=$$([ $* = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=views_$* >/dev/null 2>&1 || \
	  { tail -40 $(call flow_logs,howse_eq)/views_$*.log; exit 1; }
	grep -hE '^(Worst slack|Timing view|Abstract)' $(call flow_logs,howse_eq)/views_$*.log

# The release applies sign-off's release bars, so that any open item fails and
# each level's figures are compared with runs/signoff.csv.
signoff: export SIGNOFF_RELEASE = --release
signoff:
	bash scripts/run_checks.sh $(SIGNOFF_TARGETS)

# Trial of a metal-only change in the west spine's fullest band, never released
# The trial copies the routed top and partition of a release build (TRIAL_RELEASE)
# into TRIAL_BUILD and writes its own variant beside the copy's base, so the release
# build is only read. The band comes from the channel check on the copy, or TRIAL_BAND
# gives it in um along the spine ("240 260").
TRIAL_RELEASE ?= $(RELEASE_BUILD)
TRIAL_BUILD ?= $(CURDIR)/build/trial
override TRIAL_RELEASE := $(abspath $(TRIAL_RELEASE))
override TRIAL_BUILD := $(abspath $(TRIAL_BUILD))
TRIAL_BAND ?=
TRIAL_TABLE ?= flow/howse_eq/spine_trial.csv
TRIAL_VARIANT = spine_trial
TRIAL_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(TRIAL_BUILD) RLS_ENGINE_RESULTS=$(TRIAL_BUILD)/partition
TRIAL_BASE = $(TRIAL_BUILD)/howse_eq/results/$(FLOW_PLATFORM)/howse_eq/base
TRIAL_RESULTS = $(TRIAL_BUILD)/howse_eq/results/$(FLOW_PLATFORM)/howse_eq/$(TRIAL_VARIANT)
TRIAL_LOGS = $(TRIAL_BUILD)/howse_eq/logs/$(FLOW_PLATFORM)/howse_eq/$(TRIAL_VARIANT)
TRIAL_RELEASE_FILES = $(addprefix $(TRIAL_RELEASE)/howse_eq/results/$(FLOW_PLATFORM)/howse_eq/base/,5_1_grt.odb $(addprefix 6_final.,odb def gds v)) \
  $(addprefix $(TRIAL_RELEASE)/partition/6_final.,gds def v)
TRIAL_SIGNOFF_DRC ?= 1
TRIAL_TARGETS = trial-copy trial-stage trial-cells-test trial-spares trial-equivalence trial-equivalence-test trial-timing \
  trial-mask-list $(if $(filter 1,$(TRIAL_SIGNOFF_DRC)),trial-signoff-drc) trial-release-unchanged

.PHONY: eco-trial trial-copy trial-stage trial-layout trial-cells-test trial-cells-run trial-spares trial-equivalence \
  trial-equivalence-test trial-equivalence-run trial-timing trial-mask-list trial-signoff-drc trial-release-unchanged

eco-trial:
	bash scripts/run_checks.sh $(TRIAL_TARGETS)

# The copy, with the sums of the release's files to show afterwards that it was only read
trial-copy:
	[ -f $(TRIAL_RELEASE)/howse_eq/results/$(FLOW_PLATFORM)/howse_eq/base/6_final.odb ] || \
	  { echo "trial: $(TRIAL_RELEASE) holds no routed top"; exit 1; }
	trial=$$(realpath -m $(TRIAL_BUILD))/; release=$$(realpath $(TRIAL_RELEASE))/; \
	  [[ $$trial != $$release* && $$release != $$trial* ]] || \
	  { echo "trial: TRIAL_BUILD and the release build must not hold one another"; exit 1; }
	rm -rf $(TRIAL_BUILD)
	mkdir -p $(TRIAL_BUILD)/howse_eq
	md5sum $(TRIAL_RELEASE_FILES) >$(TRIAL_BUILD)/release.md5
	cp -a $(TRIAL_RELEASE)/partition $(TRIAL_BUILD)/
	for folder in results logs reports; do \
	  mkdir -p $(TRIAL_BUILD)/howse_eq/$$folder/$(FLOW_PLATFORM)/howse_eq && \
	  cp -a $(TRIAL_RELEASE)/howse_eq/$$folder/$(FLOW_PLATFORM)/howse_eq/base \
	    $(TRIAL_BUILD)/howse_eq/$$folder/$(FLOW_PLATFORM)/howse_eq/ || exit 1; \
	done
	echo "trial: copied $(TRIAL_RELEASE) to $(TRIAL_BUILD)"

# The channel check on the copy's global route, then the stage, the final report and the GDS merge
trial-stage:
	rm -f $(TRIAL_BUILD)/howse_eq/reports/$(FLOW_PLATFORM)/howse_eq/base/5_1_grt_channels.rpt
	$(if $(TRIAL_BAND),,$(TRIAL_MAKE) channel-congestion CHANNEL_LIMIT= | grep 'west spine')
	$(TRIAL_MAKE) FLOW_VARIANT_howse_eq=$(TRIAL_VARIANT) trial-layout

trial-layout: FLOW_THREADS = 8
trial-layout:
	rm -rf $(TOP_RESULTS) $(call flow_logs,howse_eq) $(FLOW_BUILD)/howse_eq/reports/$(FLOW_PLATFORM)/howse_eq/$(TRIAL_VARIANT)
	mkdir -p $(TOP_RESULTS) $(call flow_logs,howse_eq)
	$(call flow_make,howse_eq) run RUN_SCRIPT=$(CURDIR)/flow/howse_eq/spine_trial.tcl TRIAL_BASE=$(TRIAL_BASE)/6_final.odb \
	  TRIAL_CHANNELS=$(TRIAL_BUILD)/howse_eq/reports/$(FLOW_PLATFORM)/howse_eq/base/5_1_grt_channels.rpt \
	  TRIAL_BAND="$(TRIAL_BAND)" TRIAL_CHANGE=$(TRIAL_VARIANT) TRIAL_PLACES=$(TOP_RESULTS)/base_cells.txt \
	  TRIAL_SPARES=$(CURDIR)/flow/howse_eq/spares.csv TRIAL_USED=$(CURDIR)/$(SPARES_USED) \
	  RUN_LOG_NAME_STEM=6_0_trial >/dev/null 2>&1 || { tail -40 $(TRIAL_LOGS)/6_0_trial.log; exit 1; }
	grep -E '^trial (band|bit|spares|pin|figure)|Number of violations|DRT-9916' $(TRIAL_LOGS)/6_0_trial.log | tail -40
	cp $(TOP_RESULTS)/spine_trial.csv $(TRIAL_TABLE)
	git diff --stat $(TRIAL_TABLE)
	cp $(TRIAL_BASE)/6_final.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TRIAL_BASE)/6_final.sdc $(TOP_RESULTS)/6_final.sdc
	$(call flow_make,howse_eq) NUM_CORES=4 do-6_report do-gds >$(TRIAL_LOGS)/final.log 2>&1 || \
	  { tail -30 $(TRIAL_LOGS)/final.log; exit 1; }
	python3 scripts/gds_clear_stamps.py $(TOP_RESULTS)/6_final.gds

# The cells of the trial's final database against the base's, then with one cell moved, which must fail
trial-cells-test:
	$(TRIAL_MAKE) FLOW_VARIANT_howse_eq=$(TRIAL_VARIANT) \
	  TRIAL_PLACES=$(TRIAL_RESULTS)/base_cells.txt FLOW_THREADS=4 trial-cells-run

trial-cells-run: export TRIAL_PLACES := $(TRIAL_PLACES)
trial-cells-run:
	$(call layout_script,howse_eq,flow/howse_eq/cells_unchanged_test.tcl,6_final.odb,cells_test)
	grep -E '^(cells error|trial figure)' $(call flow_logs,howse_eq)/cells_test.log

# Spares of the trial against the plan and the tables of used spares, the trial's included
trial-spares:
	cat $(SPARES_USED) >$(TRIAL_BUILD)/spares_used.csv
	grep -v '^#' $(TRIAL_RESULTS)/spine_trial.csv | tail -n +2 >>$(TRIAL_BUILD)/spares_used.csv
	$(call check_spares,howse_eq,$(TRIAL_RESULTS)/6_final.def,$(TRIAL_RESULTS)/6_final.v,,$(TRIAL_BUILD)/spares_used.csv)

# The trial's netlist against the base's routed netlist, and a copy of it in which the
# second inverter of the broadcast bit is bypassed, which must not pass
trial-equivalence:
	$(TRIAL_MAKE) FLOW_THREADS=4 trial-equivalence-run TRIAL_CANDIDATE=$(TRIAL_RESULTS)/6_final.v \
	  TRIAL_PROOF=$(TRIAL_BUILD)/equivalence

trial-equivalence-test:
	sed '/\.Y(spine_trial_broadcast_out)/! s/(spine_trial_broadcast_out)/(spine_trial_broadcast_middle)/' \
	  $(TRIAL_RESULTS)/6_final.v >$(TRIAL_BUILD)/one_inverter.v
	! cmp -s $(TRIAL_RESULTS)/6_final.v $(TRIAL_BUILD)/one_inverter.v
	! $(TRIAL_MAKE) FLOW_THREADS=4 trial-equivalence-run TRIAL_CANDIDATE=$(TRIAL_BUILD)/one_inverter.v \
	  TRIAL_PROOF=$(TRIAL_BUILD)/equivalence_one_inverter
	grep -x 'NOT EQUIVALENT .*' $(TRIAL_BUILD)/equivalence_one_inverter/result.txt

trial-equivalence-run:
	$(call netlist_equivalence,$(TRIAL_BASE)/6_final.v,$(TRIAL_CANDIDATE),$(TRIAL_PROOF),howse_eq,clk apb_pclk)

# Flat timing of the trial with the partitions, both modes at SS and FF, and of the copy's
# base with the same scripts for comparison; only the trial's result counts
trial-timing:
	status=0; \
	for sdc in constraints/howse_eq_func.sdc constraints/howse_eq_shift.sdc; do \
	  $(TRIAL_MAKE) -o $(TRIAL_BASE)/6_final.gds flat-timing FLAT_SDC=$$sdc >/dev/null 2>&1; \
	  $(TRIAL_MAKE) FLOW_VARIANT_howse_eq=$(TRIAL_VARIANT) -o $(TRIAL_RESULTS)/6_final.gds flat-timing FLAT_SDC=$$sdc || status=1; \
	done; \
	for variant in base $(TRIAL_VARIANT); do \
	  grep -h 'setup WNS' $(TRIAL_BUILD)/howse_eq/logs/$(FLOW_PLATFORM)/howse_eq/$$variant/flat_howse_eq_{func,shift}_*.log | sed "s/^/$$variant: /"; \
	done; exit $$status

# GDS layers whose shapes differ between the copy's base and the trial, which must be metal and vias alone
trial-mask-list:
	$(KLAYOUT_PYTHON) scripts/mask_list.py $(TRIAL_BASE)/6_final.gds $(TRIAL_RESULTS)/6_final.gds --top howse_eq \
	  --jobs $(MASK_LIST_JOBS) --out $(TRIAL_BUILD)/mask_list.csv

# Sign-off's DRC of the trial's layout, about 40 minutes
trial-signoff-drc:
	signoff run signoff/$(SIGNOFF_CONFIG_howse_eq).toml -j $(SIGNOFF_JOBS) \
	  -D engine=$(patsubst $(CURDIR)/%,%,$(TRIAL_BUILD))/partition -D top=$(patsubst $(CURDIR)/%,%,$(TRIAL_RESULTS)) \
	  --only drc --out $(TRIAL_BUILD)/signoff-drc

# The release build's files as they were before the copy
trial-release-unchanged:
	md5sum --quiet -c $(TRIAL_BUILD)/release.md5
	echo "trial: $(TRIAL_RELEASE) unchanged"

# Continuous integration
CI_TARGETS = model-test bench-howse_eq bench-units bench-units-test bench-rls_engine mutants-howse_eq mutants-rls_engine gpl-rls_engine equiv-rls_engine \
  early-rls_engine plan-howse_eq spares-plan gpl-howse_eq place-howse_eq floorplan-check spares-rls_engine spares-howse_eq early-howse_eq \
  scan-sim-rls_engine scan-sim-howse_eq scan-ports-rls_engine scan-ports-howse_eq xcheck-howse_eq

ci:
	bash scripts/run_checks.sh $(CI_TARGETS)
