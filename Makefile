# -----------------------------------------------------------------------------
# Makefile
# Build of the deparser block from RTL to GDS
# -----------------------------------------------------------------------------

SHELL        := /usr/bin/env bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
NUM_CORES    := 8
ROUTE_CORES  := 14
FLOW_WORK    ?= build/flow
STAMPS        = $(FLOW_WORK)/stamps
RESULTS       = $(FLOW_WORK)/results/asap7/dpr/base
REPORTS       = $(FLOW_WORK)/reports/asap7/dpr/base
KIT_LIB       = $(FLOW_HOME)/platforms/asap7/lib/NLDM

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES     = $(or $(VERILOG_FILES),$(DESIGN_FILES))
SDC_FILE     ?= constraints/dpr_flow.sdc
SDC_FILES     = $(SDC_FILE) $(wildcard constraints/*.sdc)
FLOW_LIB      = $(wildcard flow/lib/*.tcl)

# -----------------------------------------------------------------------------
# Don't-use list
# -----------------------------------------------------------------------------

# The platform's own list is repeated here because a command-line value replaces it.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
FLOW_DONT_USE     = DFFHQx4_ASAP7_75t_*
BANNED_LIST       = $(FLOW_WORK)/dont_use.txt
BANNED_LIBERTY    = $(wildcard $(KIT_LIB)/asap7sc7p5t_[AOSI]*_*VT_SS_nldm_2*.lib*)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(FLOW_DONT_USE) $$(tr "\n" " " < $(BANNED_LIST))"

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs differs from its stamp.
# The hash covers file contents, the settings of config.mk up to the stage's own
# section, the stamp of the stage before and the tool versions. The constraints
# count from the floorplan on: synthesis takes only the period from config.mk,
# and the floorplan stage starts from a fresh copy of the SDC.
# $(1) stage, $(2) input files, $(3) config section that ends the stage's part,
# $(4) stage before, $(5) result that must exist, $(6) commands
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(2); sed '/^# $(3)$$/,$$d' flow/config.mk; \
	            cat $(if $(4),$(STAMPS)/$(4)) /dev/null; \
	            echo "$(PLATFORM_DONT_USE) $(FLOW_DONT_USE) $(RTL_FILES) $(SDC_FILE)"; \
	            openroad -version; yosys -V; } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept $(5)"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  ( $(6) ) || exit 1; \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

.PHONY: dont-use macro-views synth floorplan place ci-flow cts grt route final eco unit-pictures clean-flow

dont-use:
	$(call run_stage,dont_use,flow/dont_use.py $(BANNED_LIBERTY),Synthesis,,$(BANNED_LIST), \
	  $(PYTHON) flow/dont_use.py $(BANNED_LIBERTY) --output $(BANNED_LIST))

macro-views:
	$(call run_stage,macro_views,scripts/make_views.py $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_128x64.lib,Synthesis,,$(FLOW_WORK)/views/fakeregfile_128x64_slow.lib, \
	  for macro in fakeram_256x64 fakeregfile_128x64; do \
	    $(PYTHON) scripts/make_views.py --liberty $(KIT_LIB)/$$macro.lib \
	      --corners slow fast typ --output-dir $(FLOW_WORK)/views; \
	  done)

synth: dont-use macro-views
	$(call run_stage,synth,design.json $(RTL_FILES) flow/report_synth.tcl $(BANNED_LIST) $(FLOW_WORK)/views/*.lib,Floorplan,macro_views,$(RESULTS)/1_synth.odb, \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(ORFS) run RUN_SCRIPT=flow/report_synth.tcl RUN_LOG_NAME_STEM=1_3_report)

floorplan: synth
	$(call run_stage,floorplan,$(SDC_FILES) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl flow/rc.tcl $(FLOW_LIB),Placement,synth,$(RESULTS)/2_floorplan.odb, \
	  cp $(SDC_FILE) $(RESULTS)/1_synth.sdc && $(ORFS) do-floorplan)

# CI stops after global placement, with every check of the hooks armed
ci-flow: floorplan
	$(call run_stage,global_place,flow/place.tcl flow/scan_stitch.tcl,Clock tree,floorplan,$(RESULTS)/3_3_place_gp.odb, \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: ci-flow
	$(call run_stage,place,flow/place_resize.tcl flow/report_place.tcl flow/kit_update_rc.tcl flow/image.tcl,Clock tree,global_place,$(RESULTS)/3_place.odb, \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report && \
	  $(ORFS) run RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=3_7_image OR_ARGS=-gui \
	    DPR_IMAGE_ODB=3_place.odb DPR_IMAGE_PNG=$(FLOW_WORK)/place.png)

cts: place
	$(call run_stage,cts,flow/clock_pre.tcl flow/clock_post.tcl flow/clock_latency.tcl flow/eco_lib.tcl,Routing and finishing,place,$(RESULTS)/4_cts.odb, \
	  $(ORFS) do-cts)

# Global routing is a stage of its own, so that congestion and timing can be
# read before detailed routing starts
grt: cts
	$(call run_stage,grt,flow/report_route.tcl flow/global_route.tcl,End,cts,$(RESULTS)/5_1_grt.odb, \
	  $(ORFS) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  $(ORFS) run RUN_SCRIPT=flow/report_route.tcl RUN_LOG_NAME_STEM=5_1_report \
	    DPR_REPORT_ODB=5_1_grt.odb DPR_REPORT_STAGE=grt && \
	  $(ORFS) run RUN_SCRIPT=flow/report_route.tcl RUN_LOG_NAME_STEM=5_1_report_update \
	    DPR_REPORT_ODB=5_1_grt.odb DPR_REPORT_STAGE=grt_update DPR_KIT_UPDATE=1)

route: grt
	$(call run_stage,route,flow/report_route.tcl,End,grt,$(RESULTS)/5_route.odb, \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route && $(ORFS) do-5_3_fillcell && \
	  $(ORFS) do-5_route && $(ORFS) do-5_route.sdc)

final: route
	$(call run_stage,final,flow/report_route.tcl flow/image.tcl,End,route,$(RESULTS)/6_final.gds, \
	  $(ORFS) do-finish && $(ORFS) do-gds && \
	  $(ORFS) run RUN_SCRIPT=flow/report_route.tcl RUN_LOG_NAME_STEM=6_2_report \
	    DPR_REPORT_ODB=6_final.odb DPR_REPORT_STAGE=final && \
	  $(ORFS) run RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=6_3_image OR_ARGS=-gui \
	    DPR_IMAGE_ODB=6_final.odb DPR_IMAGE_PNG=$(FLOW_WORK)/final.png)

# The last misses of the routed database (setup, hold, slew) are mended on a
# copy of it as the flow variant eco, by threshold swaps and, where cells must
# be added, incremental routing. Its timing with the kit update's extraction
# is reported beside.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dpr/eco
ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/dpr/eco

eco: final kit-update
	$(call run_stage,eco,flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh scripts/route_diff.py flow/eco_swap.tcl flow/eco_lib.tcl flow/report_route.tcl flow/report_shift.tcl flow/report_update.tcl flow/image.tcl constraints/dpr_shift.sdc $(KIT_UPDATE)/rcx_patterns_update.rules,End,final,$(ECO_RESULTS)/6_final.gds, \
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) && \
	  cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(RESULTS)/5_route.sdc $(RESULTS)/2_floorplan.sdc $(ECO_RESULTS)/ && \
	  cp $(FLOW_WORK)/objects/asap7/dpr/base/klayout.lyt $(FLOW_WORK)/objects/asap7/dpr/base/klayout_tech.lef $(ECO_OBJECTS)/ && \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco && \
	  flow/eco_route.sh 7_1 $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/dpr/eco \
	    $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_route.tcl && \
	  $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=7_2_swap && \
	  $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/report_route.tcl RUN_LOG_NAME_STEM=7_3_report \
	    DPR_REPORT_ODB=6_final.odb DPR_REPORT_STAGE=final && \
	  cp constraints/dpr_shift.sdc $(ECO_RESULTS)/6_shift.sdc && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/report_shift.tcl RUN_LOG_NAME_STEM=7_4_shift && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/report_update.tcl RUN_LOG_NAME_STEM=7_6_update \
	    DPR_REPORT_ODB=6_final.odb DPR_UPDATE_RULES=$(abspath $(KIT_UPDATE))/rcx_patterns_update.rules && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=7_5_image OR_ARGS=-gui \
	    DPR_IMAGE_ODB=6_final.odb DPR_IMAGE_PNG=$(FLOW_WORK)/eco.png)

# Diagnosis of the closure ECO's route (not a stage, no stamp): its router
# iterations 0 to TRACE_END_ITER on 7_1_edit.odb, with the markers after the
# last of them and the kept nets that they rerouted (flow/eco_route_trace.tcl)
TRACE_END_ITER ?= 1
.PHONY: eco-route-trace
eco-route-trace:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_route_trace.tcl \
	  DPR_ECO_STEM=7_1 RUN_LOG_NAME_STEM=7_1_trace DPR_TRACE_END_ITER=$(TRACE_END_ITER)
	$(PYTHON) scripts/route_diff.py $(ECO_RESULTS)/7_1_trace_before.def $(ECO_RESULTS)/7_1_trace_after.def \
	  --report $(FLOW_WORK)/logs/asap7/dpr/eco/7_1_trace_diff.txt

# No target runs the flow's do-generate_abstract: with CORNERS = slow fast
# loaded in one session its Liberty view would mix the corners. The hand-off
# views are written one corner a session (make views-frozen, views-kit-eco).

# Placement pictures with the cells coloured by unit, of level dpr (the
# closure ECO's database) and of level dpr_eco (the kit-update ECO's)
UNIT_PICTURES = $(FLOW_WORK)/pictures

unit-pictures:
	mkdir -p $(UNIT_PICTURES)
	DPR_ODB=$(ECO_RESULTS)/6_final.odb DPR_UNIT_CSV=$(UNIT_PICTURES)/dpr_units.csv \
	  openroad -no_init -no_splash -exit scripts/unit_cells.tcl
	$(PYTHON) scripts/unit_picture.py $(UNIT_PICTURES)/dpr_units.csv $(FLOW_WORK)/dpr_units.png \
	  --title "Level dpr: cells by unit"
	DPR_ODB=$(FLOW_WORK)/results/asap7/dpr/kit_eco/6_final.odb DPR_UNIT_CSV=$(UNIT_PICTURES)/dpr_eco_units.csv \
	  openroad -no_init -no_splash -exit scripts/unit_cells.tcl
	$(PYTHON) scripts/unit_picture.py $(UNIT_PICTURES)/dpr_eco_units.csv $(FLOW_WORK)/dpr_eco_units.png \
	  --title "Level dpr_eco: cells by unit"

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(STAMPS)

# -----------------------------------------------------------------------------
# Four-state run and cell checks
# -----------------------------------------------------------------------------

.PHONY: fourstate fourstate-bad check-cells check-cells-bad port-skew port-skew-bad route-diff-bad

DB ?= $(RESULTS)/3_place.odb

fourstate:
	FLOW_HOME=$(FLOW_HOME) scripts/fourstate/run_fourstate.sh own

# Passes only when the kit's RAM model makes the four-state check fail
fourstate-bad:
	FLOW_HOME=$(FLOW_HOME) scripts/fourstate/run_fourstate.sh kit-ram

check-cells:
	DPR_DONT_USE=$(BANNED_LIST) scripts/check_cells.sh $(DB) check

# Passes only when the check fails on a copy of $(DB) with planted faults
check-cells-bad:
	DPR_DONT_USE=$(BANNED_LIST) CHECK_WORK=build/checks scripts/check_cells.sh $(DB) case

# Port registers within 30 ps of the mean clock arrival at SS, TT and FF, on
# the routed database's extraction, one corner a session (scripts/port_skew.sh)
SKEW_ODB   ?= $(ECO_RESULTS)/6_final.odb
SKEW_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
SKEW_OUT   ?= build/port_skew/dpr

port-skew:
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(FLOW_WORK)/views scripts/port_skew.sh $(SKEW_ODB) $(SKEW_RULES) $(SKEW_OUT) check

# Passes only when the check fails on a copy of $(SKEW_ODB) with one output
# register clocked late
port-skew-bad:
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(FLOW_WORK)/views scripts/port_skew.sh $(SKEW_ODB) $(SKEW_RULES) $(SKEW_OUT)_case case

# Passes only when the ECO route's count of kept and rerouted nets
# (scripts/route_diff.py) reads its cases right, a malformed one included
route-diff-bad:
	scripts/route_diff_bad.sh build/route_diff_cases

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci test-model function early check-floorplan check-floorplan-bad check-cells-ci check-cells-bad-ci

GP_ODB = $(RESULTS)/3_3_place_gp.odb

ci:
	scripts/ci.sh

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

function:
	signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function -j $(NUM_CORES)

early:
	signoff run signoff/dpr.toml --early $(GP_ODB) --out build/ci/signoff_early -j $(NUM_CORES)

check-floorplan:
	scripts/check_floorplan.sh $(GP_ODB) check

# Passes only when the check fails on a misplaced copy of the database
check-floorplan-bad:
	CHECK_WORK=build/ci/floorplan_case scripts/check_floorplan.sh $(GP_ODB) case

check-cells-ci:
	$(MAKE) --no-print-directory check-cells DB=$(GP_ODB)

check-cells-bad-ci:
	$(MAKE) --no-print-directory check-cells-bad DB=$(GP_ODB)

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-bad

NETLIST ?= $(RESULTS)/6_final.v

scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run_scan_shift.sh $(NETLIST)

# Passes only when the flush fails on a copy of $(NETLIST) with one link cut
scan-shift-bad:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run_scan_shift.sh --break $(NETLIST)

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff signoff-run pin-order

# Rebuilds the layout to GDS, runs the sign-off command and the own checks at
# level dpr, builds the kit-update ECO beside them, and then signs off level
# dpr_eco with its own checks (scripts/signoff_all.sh)
signoff: eco
	scripts/signoff_all.sh

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=

# The whole run takes about an hour at 8 jobs, most of it in the six timing
# sessions, so it gets more of the machine than a flow step
SIGNOFF_JOBS ?= 12

signoff-run:
	signoff run signoff/dpr.toml --out build/signoff/dpr -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Pin order of the block (edge, layer and position of every port), committed
# as doc/pin_order.csv; the pins are placed at the floorplan and do not move
pin-order: floorplan
	DPR_ODB=$(RESULTS)/2_floorplan.odb DPR_PIN_ORDER=doc/pin_order.csv \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl

# IR-drop feed points for the sign-off configuration, from the floorplan
power-sources:
	DPR_ODB=$(RESULTS)/2_floorplan.odb DPR_POWER_TOML=signoff/dpr_power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# -----------------------------------------------------------------------------
# Kit update, its ECO and the hand-off views
# -----------------------------------------------------------------------------

include eco/kit_eco.mk

# The ten worst setup endpoints at SS of each level, on the final report's
# extraction of each (the update's rules at dpr_eco), with their path class
# and make-up (scripts/worst_endpoints.tcl)
.PHONY: worst-endpoints
worst-endpoints:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=scripts/worst_endpoints.tcl RUN_LOG_NAME_STEM=7_8_worst \
	  DPR_WORST_OUT=$(abspath $(FLOW_WORK))/dpr_worst_endpoints.txt
	$(KIT_ORFS) run RUN_SCRIPT=scripts/worst_endpoints.tcl RUN_LOG_NAME_STEM=8_8_worst \
	  DPR_WORST_OUT=$(abspath $(FLOW_WORK))/dpr_eco_worst_endpoints.txt
