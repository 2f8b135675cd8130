# -----------------------------------------------------------------------------
# config.mk
# Flow settings of the deparser block, by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = dpr
export DESIGN_NICKNAME  = dpr
export PLATFORM         = asap7

export VERILOG_FILES   ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/dpr_flow.sdc

# Hooks read the SDC again after the tree, when ORFS has unset SDC_FILE
export DPR_SDC_FILE     = $(SDC_FILE)
export DPR_FLOW_DIR     = $(PROJECT_ROOT)/flow

# The first Vt gives the flops, clock gates and clock buffers
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

# Run-time macro views (scripts/make_views.py), typical timing for every corner
export DPR_VIEWS_DIR    = $(WORK_HOME)/views
export DPR_BANNED_LIST  = $(WORK_HOME)/dont_use.txt
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(DPR_VIEWS_DIR)/fakeram_256x64_slow.lib \
                          $(DPR_VIEWS_DIR)/fakeregfile_128x64_slow.lib

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) \
                          $(DPR_VIEWS_DIR)/fakeram_256x64_slow.lib \
                          $(DPR_VIEWS_DIR)/fakeregfile_128x64_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) \
                          $(DPR_VIEWS_DIR)/fakeram_256x64_fast.lib \
                          $(DPR_VIEWS_DIR)/fakeregfile_128x64_fast.lib

export LAYER_PARASITICS_FILE = $(DPR_FLOW_DIR)/rc.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline, pins and macros come from the hooks; utilization 46 % at placement entry
export DPR_UTILIZATION       = 0.46
export DPR_ASPECT            = 1.5
export DPR_CORE_MARGIN       = 2.16

export PRE_FLOORPLAN_TCL     = $(DPR_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL         = $(DPR_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(DPR_FLOW_DIR)/macros.tcl
export PDN_TCL               = $(DPR_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(DPR_FLOW_DIR)/pdn_check.tcl

export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL  = $(DPR_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(DPR_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(DPR_FLOW_DIR)/place_resize.tcl
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS   = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL           = $(DPR_FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL          = $(DPR_FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
# Repair margins, applied again at global routing. The 5 ps of hold covers the
# step from global-route estimates to sign-off's extraction, which run 007
# measured at about 5 ps. The 20 ps of setup is kept for the kit update, whose
# wire capacitance cost 24 ps at the trial placement.
export HOLD_SLACK_MARGIN     = 5
export SETUP_SLACK_MARGIN    = 20

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

# Hold margin of the macros' input pins at global routing: run 009's payload
# macro write-data pins lost up to 14 ps from there to sign-off (+5 to -9.1)
export MACRO_HOLD_SLACK_MARGIN = 15
# Hold margin of the scan inputs at global routing: a scan hop in run 013's
# rebuild lost 7.2 ps from there to the routed extraction (+5.0 to -2.2 ps)
export DPR_SCAN_HOLD_SLACK_MARGIN = 10
export GDS_ALLOW_EMPTY       = fake.*
