# -----------------------------------------------------------------------------
# eco_swap.tcl
# Threshold swaps on the ECO's routed result, with its own extraction
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
# The constraints are those of the routed stage (6_final.sdc, a copy of
# 5_route.sdc), read alone, as flow/report_route.tcl reads them; in run 006
# that report came within 1.5 ps of sign-off's setup slack. A first version
# read the project SDC again, whose input references then gave the east
# recirculation inputs 15 ps more slack than the final report did
# (rc_in_data[63]: +5.5 against -9.3 ps).
set ::clock_tree_built 1
load_design 6_1_fill.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The final report's extraction of the ECO's routing, for both corners
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max
report_worst_slack -min

# The hold pass of eco.tcl sees no wire on its new nets. In run 007 a hold
# buffer put at an east recirculation input drove the port's whole wire, and
# three such inputs missed setup by up to 86 ps while their hold slack at FF
# was 75 to 115 ps. The cells on paths under 5 ps of setup slack go to SLVT
# where their outputs keep 10 ps of hold slack.
dpr::swap_to_slvt 5.0 12 10.0

# Rerouted neighbours moved some crossings' hold by a few ps (run 007: -2.6
# ps at FF on u_cfg_cdc.acknowledge to its synchronizer's first stage, which
# shift mode times). The logic cells on paths under 2 ps of hold slack go to
# RVT where their outputs keep 30 ps of setup slack; flops stay LVT.
dpr::swap_to_rvt 2.0 6 30.0

report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
