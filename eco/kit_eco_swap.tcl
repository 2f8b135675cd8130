# -----------------------------------------------------------------------------
# kit_eco_swap.tcl
# Threshold swaps on the kit-update ECO's routed result, with the update's
# extraction: slew drivers, then setup and hold
# -----------------------------------------------------------------------------

# The ECO's route (flow/eco_route.sh with the stem 8_1) keeps the wires of
# the nets that the ECO did not edit, but its retries end in a route of every
# net from its guides, and a net that met the slew limit on the frozen
# routing can miss it on new wires. In run 015 the block routed again from
# its guides passed every timing check of sign-off
# at dpr_eco but slew: 11 load pins of net14465 (61 pins, driven by a
# BUFx6f in LVT) read up to 327.7 ps at SS. Each net with a pin over the
# limit first gets its driver's SLVT twin, which keeps footprint and wires
# (dpr::swap_slew_drivers, as the closure ECO does); then the swaps of
# flow/eco_swap.tcl follow, with the same margins. ORFS passes the flow's
# don't-use cells and the update's banned list in DONT_USE_CELLS
# (KIT_DONT_USE in eco/kit_eco.mk).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
set ::clock_tree_built 1
load_design 6_1_fill.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The final report's extraction of the routed result, with the update's
# rules (RCX_RULES of the variant kit_eco), for both corners
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max
report_worst_slack -min
puts "kit_eco: [sta::max_slew_violation_count] slew misses after the route"

dpr::swap_slew_drivers 3
dpr::swap_to_slvt 5.0 12 10.0
dpr::swap_to_rvt 2.0 6 30.0

report_worst_slack -max
report_worst_slack -min
set left [sta::max_slew_violation_count]
puts "kit_eco: $left slew misses left after the swaps"
if { $left > 0 } {
  report_check_types -max_slew -violators
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
