# -----------------------------------------------------------------------------
# eco_route_trace.tcl
# The ECO route's first iteration alone, with its marker report
# -----------------------------------------------------------------------------

# A diagnosis run, not a flow stage (make eco-route-trace). It reads the
# database that flow/eco_route.tcl's first try starts from (STEM_edit.odb),
# prepares it as that script does (wires of the nets with a kept end on a pin
# at a routing-cell edge removed, the non-default rule lifted from the nets
# that keep their wires), and runs the detailed router's iterations 0 to
# DPR_TRACE_END_ITER only (-droute_end_iter; this OpenROAD runs the iteration
# that it names, so 1 runs iterations 0 and 1). The marker report is the one
# after the last iteration run, and the DEF after it, against the DEF before
# (scripts/route_diff.py), gives the kept nets that those iterations
# rerouted. Its results go to files named STEM_trace_*, beside none of the
# stage's own.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
set stem $::env(DPR_ECO_STEM)
load_design ${stem}_edit.odb ${stem}_edit.sdc

# As flow/eco_route.tcl before its first try (no STEM_reroute.txt)
dpr::unroute_boundary_ends
write_def [file join $::env(RESULTS_DIR) ${stem}_trace_before.def]
set lifted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr lifted
  }
}
puts "dpr: non-default rule lifted for the route from $lifted nets that keep their wires"

set end_iter $::env(DPR_TRACE_END_ITER)
puts "dpr: [clock format [clock seconds] -format %T] detailed route, iterations 0 to $end_iter"
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_trace_drc.rpt -droute_end_iter $end_iter \
  -verbose 1
write_def [file join $::env(RESULTS_DIR) ${stem}_trace_after.def]
puts "dpr: [clock format [clock seconds] -format %T] done"
