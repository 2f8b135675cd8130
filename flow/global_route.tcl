# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing with repair on its parasitics
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Overflow stops the step: the repairs below route incrementally, and the
# detailed router should start from a congestion-free guide
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells scan_lockup_*]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# The recirculation bus crosses the block twice, about 200 um a time, and the
# two-pin nets between its flop stages broke the 320 ps slew limit at SS when
# they were left to the tree's repair on placement estimates
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Routed clock wires shift the skew between branches by several ps from the
# tree's estimate, so setup and hold are repaired again here. Hold cells are
# freed for the hold pass only, as in the tree step.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
