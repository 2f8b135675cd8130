# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing that leaves overflow to the detailed router
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The recirculation pins take the M4 and M6 tracks of both side edges at a
# 72 nm pitch, and the hold buffers of the 512 recirculation inputs sit just
# inside the east strip. There the router of run 006 ended with 47 horizontal
# overflows (at most 3 in a cell), and the stock script stops on them at its
# first incremental route. Detailed routing sees every track and clears such a
# remainder, so this step keeps the overflow and leaves out the incremental
# repair. The tree's repair is the last one before the routed database.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
