# -----------------------------------------------------------------------------
# kit_eco.mk
# Kit update, its ECO and the hand-off views
# -----------------------------------------------------------------------------

# Included at the end of the Makefile, whose ORFS, run_stage, FLOW_WORK,
# ECO_RESULTS and ECO_OBJECTS it uses. The frozen database is the variant
# eco that make eco rebuilds, and the ECO writes the variant kit_eco.

KIT_UPDATE      = $(FLOW_WORK)/kit_update
KIT_ECO_RESULTS = $(FLOW_WORK)/results/asap7/dpr/kit_eco
KIT_ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/dpr/kit_eco
KIT_ECO_CHECKS  = build/kit_eco_checks
FROZEN_ODB      = $(ECO_RESULTS)/6_final.odb
KIT_ECO_ODB    ?= $(KIT_ECO_RESULTS)/6_final.odb

PLATFORM_DIR_ASAP7 = $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_INPUTS  = eco/kit_update.py $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SS_nldm_*.lib*) \
                     $(PLATFORM_DIR_ASAP7)/rcx_patterns.rules $(PLATFORM_DIR_ASAP7)/setRC.tcl \
                     $(wildcard $(PLATFORM_DIR_ASAP7)/lef/asap7_tech_*.lef)

# The flow's don't-use cells and the update's banned list, for the threshold
# swaps after the ECO's routing (eco/kit_eco_swap.tcl reads DONT_USE_CELLS)
KIT_DONT_USE = $(PLATFORM_DONT_USE) $(FLOW_DONT_USE) $$(cat $(BANNED_LIST) $(abspath $(KIT_UPDATE))/dont_use.txt | tr "\n" " ")

# The update's estimates and extraction rules replace the flow's for every
# ORFS step of the variant kit_eco
KIT_ORFS = $(ORFS) FLOW_VARIANT=kit_eco \
  LAYER_PARASITICS_FILE=$(abspath $(KIT_UPDATE))/layer_rc.tcl \
  RCX_RULES=$(abspath $(KIT_UPDATE))/rcx_patterns_update.rules \
  DPR_KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE)) \
  DPR_BANNED_LIST=$(abspath $(KIT_UPDATE))/dont_use.txt

.PHONY: kit-update kit-update-bad kit-eco kit-eco-trial kit-eco-count kit-eco-count-bad \
        kit-eco-checks kit-eco-signoff views-frozen views-kit-eco

# =============================================================================
# Kit update
# =============================================================================

kit-update:
	$(call run_stage,kit_update,$(KIT_UPDATE_INPUTS),End,,$(KIT_UPDATE)/dont_use.txt, \
	  $(PYTHON) eco/kit_update.py --clock-layer M5 --output $(KIT_UPDATE))

# Passes only when both faulty inputs make the script fail
kit-update-bad:
	PYTHON=$(PYTHON) eco/kit_update_bad.sh build/kit_update_cases

# =============================================================================
# ECO
# =============================================================================

# A copy of the frozen database is closed again on the updated kit
kit-eco: eco kit-update
	$(call run_stage,kit_eco,eco/kit_eco.tcl eco/kit_extract.tcl flow/eco_route.tcl flow/eco_route.sh scripts/route_diff.py eco/kit_eco_swap.tcl flow/eco_lib.tcl flow/report_route.tcl flow/report_shift.tcl flow/image.tcl $(KIT_UPDATE)/dont_use.txt $(KIT_UPDATE)/replacements.tsv $(KIT_UPDATE)/layer_rc.tcl $(KIT_UPDATE)/rcx_patterns_update.rules,End,eco,$(KIT_ECO_RESULTS)/6_final.gds, \
	  rm -rf $(KIT_ECO_RESULTS) $(FLOW_WORK)/reports/asap7/dpr/kit_eco && mkdir -p $(KIT_ECO_RESULTS) $(KIT_ECO_OBJECTS) && \
	  cp $(FROZEN_ODB) $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/2_floorplan.sdc $(KIT_ECO_RESULTS)/ && \
	  cp $(ECO_OBJECTS)/klayout.lyt $(ECO_OBJECTS)/klayout_tech.lef $(KIT_ECO_OBJECTS)/ && \
	  $(KIT_ORFS) NUM_CORES=$(ROUTE_CORES) DPR_KIT_ECO_PHASE=extract run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_STEM=8_0_kit_extract && \
	  $(KIT_ORFS) NUM_CORES=$(ROUTE_CORES) DPR_KIT_ECO_PHASE=edit DPR_KIT_ECO_ROUTE=1 run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_STEM=8_1_kit_eco && \
	  if [ -f $(KIT_ECO_RESULTS)/8_1_edit.odb ]; then \
	    flow/eco_route.sh 8_1 $(KIT_ECO_RESULTS) $(FLOW_WORK)/logs/asap7/dpr/kit_eco \
	      $(KIT_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/eco_route.tcl && \
	    $(KIT_ORFS) do-6_final.sdc do-6_report && \
	    $(KIT_ORFS) DONT_USE_CELLS="$(KIT_DONT_USE)" run RUN_SCRIPT=eco/kit_eco_swap.tcl RUN_LOG_NAME_STEM=8_1_swap; \
	  fi && \
	  $(KIT_ORFS) do-6_final.sdc do-6_report do-gds && \
	  $(KIT_ORFS) run RUN_SCRIPT=flow/report_route.tcl RUN_LOG_NAME_STEM=8_2_report \
	    DPR_REPORT_ODB=6_final.odb DPR_REPORT_STAGE=final && \
	  cp constraints/dpr_shift.sdc $(KIT_ECO_RESULTS)/6_shift.sdc && \
	  $(KIT_ORFS) run RUN_SCRIPT=flow/report_shift.tcl RUN_LOG_NAME_STEM=8_3_shift && \
	  $(KIT_ORFS) run RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=8_4_image OR_ARGS=-gui \
	    DPR_IMAGE_ODB=6_final.odb DPR_IMAGE_PNG=$(FLOW_WORK)/kit_eco.png)

# The ECO's edits and legalization without routing, for a trial on a copy
# of the frozen database (8_kit_eco_placed.odb)
kit-eco-trial: kit-update
	mkdir -p $(KIT_ECO_RESULTS) $(KIT_ECO_OBJECTS)
	cp $(FROZEN_ODB) $(ECO_RESULTS)/6_final.sdc $(KIT_ECO_RESULTS)/
	$(KIT_ORFS) NUM_CORES=4 DPR_KIT_ECO_PHASE=extract run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_STEM=8_0_kit_extract_trial
	$(KIT_ORFS) NUM_CORES=4 DPR_KIT_ECO_PHASE=edit DPR_KIT_ECO_ROUTE=0 run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_STEM=8_1_kit_eco_trial

# =============================================================================
# Checks of the ECO
# =============================================================================

kit-eco-count:
	@mkdir -p $(KIT_ECO_CHECKS)
	DPR_FROZEN_ODB=$(FROZEN_ODB) DPR_ECO_ODB=$(KIT_ECO_ODB) DPR_CHANGES_REPORT=$(KIT_ECO_CHECKS)/changes.txt \
	  openroad -no_init -no_splash -exit -threads 4 eco/count_changes.tcl

# Passes only when the count fails on a copy of the frozen database with 3% of its cells moved
kit-eco-count-bad:
	eco/count_changes_bad.sh $(FROZEN_ODB) $(KIT_ECO_CHECKS)

# The own checks on the ECO's netlist and database, the cell check with the
# update's banned list. The four-state run takes the RTL, which the ECO leaves
# as it is.
kit-eco-checks: kit-update
	$(MAKE) --no-print-directory check-cells DB=$(KIT_ECO_RESULTS)/6_final.odb BANNED_LIST=$(KIT_UPDATE)/dont_use.txt
	$(MAKE) --no-print-directory scan-shift NETLIST=$(KIT_ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory kit-eco-count

# Level dpr_eco, with the jobs and arguments of signoff-run
kit-eco-signoff:
	signoff run signoff/dpr_eco.toml --out build/signoff/dpr_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# =============================================================================
# Hand-off views
# =============================================================================

# GDS, LEF abstract, netlist, Liberty and SPEF for SS, TT and FF, and the SDC
# of each mode, under build/handoff/VARIANT. Each Liberty view is written in
# a session of its own.
HANDOFF = build/handoff

VIEW_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(FLOW_WORK)/views/fakeram_256x64_$(2).lib $(FLOW_WORK)/views/fakeregfile_128x64_$(2).lib

# $(1) variant, $(2) extraction rules, $(3) task, $(4) corner or mode, $(5) Liberty files
define view_session
	DPR_VIEW_ODB=$(FLOW_WORK)/results/asap7/dpr/$(1)/6_final.odb DPR_VIEW_TASK=$(3) DPR_VIEW_NAME=$(4) \
	  DPR_VIEW_DIR=$(HANDOFF)/$(1) DPR_VIEW_LIBS="$(strip $(5))" DPR_VIEW_RULES=$(2) \
	  openroad -no_init -no_splash -exit -threads 4 eco/views.tcl > $(HANDOFF)/$(1)/$(3)_$(4).log 2>&1 || \
	  { tail -20 $(HANDOFF)/$(1)/$(3)_$(4).log; exit 1; }
endef

# $(1) variant, $(2) extraction rules
define write_views
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(FLOW_WORK)/results/asap7/dpr/$(1)/6_final.gds $(HANDOFF)/$(1)/dpr.gds
	cp $(FLOW_WORK)/results/asap7/dpr/$(1)/6_final.v $(HANDOFF)/$(1)/dpr.v
	$(call view_session,$(1),$(2),liberty,SS,$(call VIEW_LIBS,SS,slow))
	$(call view_session,$(1),$(2),liberty,TT,$(call VIEW_LIBS,TT,typ))
	$(call view_session,$(1),$(2),liberty,FF,$(call VIEW_LIBS,FF,fast))
	$(call view_session,$(1),$(2),sdc,func,$(call VIEW_LIBS,TT,typ))
	$(call view_session,$(1),$(2),sdc,shift,$(call VIEW_LIBS,TT,typ))
	$(call view_session,$(1),$(2),lef,abstract,$(call VIEW_LIBS,TT,typ))
	ls -l $(HANDOFF)/$(1)
endef

views-frozen: eco
	$(call write_views,eco,$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules)

views-kit-eco: kit-eco
	$(call write_views,kit_eco,$(KIT_UPDATE)/rcx_patterns_update.rules)
