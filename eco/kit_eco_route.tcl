# -----------------------------------------------------------------------------
# kit_eco_route.tcl
# Detailed routing of the kit-update ECO's placement edits, from the guides
# -----------------------------------------------------------------------------

# eco/kit_eco.tcl writes 8_1_edit.odb when the update needs placed cells: the
# new cells are legalized and their nets routed globally, and every other net
# keeps its wires and guides. A detailed route of that database has not ended
# on this block. Run 015 (runs/015_kit_eco_route.rst) routed it with the
# wires kept, at 14 threads: iteration 0 ended with 1,449 violations, 263
# metal-spacing markers on M1 and 531 on M2 stayed through iteration 2 on
# wires that no edit had touched, and the router stopped twice with DRT-1231
# (a pin without access point) on scan pins of untouched flops, as in runs
# 011, 013 and 014. This script therefore removes the wires of every signal
# net, clock nets included, and routes the block again from its stored
# guides, as the flow's detailed routing does from global routing. The
# placement stays as the ECO left it; timing is judged again on the
# extraction of the new wires (eco/kit_eco_swap.tcl and sign-off).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
load_design 8_1_edit.odb 8_1_edit.sdc

dpr::unroute_all

# The routing layers (M2 to M7) are those that the floorplan stored in the
# database. The iteration limit is the flow's default (64); the flow's own
# detailed routing of this block ended at iteration 6 (run 014). Markers left
# at the limit are not judged here: sign-off's drc judges the GDS.
puts "kit_eco: [clock format [clock seconds] -format %T] detailed route"
detailed_route -output_drc $::env(REPORTS_DIR)/8_1_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/8_1_route_antennas.log
if { ![design_is_routed] } {
  error "kit_eco: the route left unrouted nets"
}

puts "kit_eco: [clock format [clock seconds] -format %T] fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
