# -----------------------------------------------------------------------------
# eco_route.tcl
# Detailed routing of an ECO's placement edits, keeping every other net's wires
# -----------------------------------------------------------------------------

# flow/eco_route.sh runs this script up to four times on STEM_edit.odb, where
# DPR_ECO_STEM is 7_1 for the closure ECO and 8_1 for the kit-update ECO. The
# ECO has removed the wires of the nets that it edited and routed them
# globally; every other net keeps its wires and its guides, but for the nets
# whose kept wire ends on one of their pins at a routing-cell edge, which
# each try takes again from their guides (dpr::unroute_boundary_ends, the
# cause of run 018's DRT-1231 stops). Before each retry
# eco_route.sh appends to STEM_reroute.txt the pin on which the router
# stopped with DRT-1231 (a pin without access point), or the word "all" for
# the last try; the wires around each listed pin, or every signal net's wires
# (clock nets keep theirs), are then removed before routing, and the router
# takes those nets again from their guides. The fourth try is therefore a
# route of every signal net from its guides, and eco_route.sh reports it as
# such.
#
# Non-default rules. The tree's nets carry the rule CTS_NDR_0 (double
# spacing). Routed again in a session of its own, a database whose wires had
# passed the router reads with metal-spacing markers on M1 at the pins of such
# nets, where the first route had tapered to the default rule; the router then
# rips up and reroutes those nets and their neighbours. Run 018 traced this on
# the kit's gcd design routed by the flow scripts: an unedited routed database
# read 4 such markers in iteration 0 and came back with 5 nets rerouted, two
# of them clock nets; with the rule lifted from the nets that keep their
# wires, it read none and rerouted none, and with one net buffered (a new cell
# and net) only that net was rerouted. So for this route the rule is lifted
# from every net that keeps its wires, which the route must not move, and put
# back afterwards; a net that the ECO unrouted keeps its rule and is routed
# with it. The widths of CTS_NDR_0 are the default widths, so the kept wires
# are the same shapes under either rule.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
set stem $::env(DPR_ECO_STEM)
load_design ${stem}_edit.odb ${stem}_edit.sdc

# Kept wires that end on a pin at a routing-cell edge stop the router with
# DRT-1231 (dpr::unroute_boundary_ends); those nets are taken again from
# their guides in every try
dpr::unroute_boundary_ends

set reroute [file join $::env(RESULTS_DIR) ${stem}_reroute.txt]
if { [file exists $reroute] } {
  set fh [open $reroute r]
  set entries [split [string trim [read $fh]] "\n"]
  close $fh
  if { "all" in $entries } {
    dpr::unroute_all
  } else {
    foreach pin_name $entries {
      dpr::unroute_near_pin $pin_name 0.5
    }
  }
}

# The wires as the route finds them, for flow/eco_route.sh's count of the
# nets that it kept and rerouted (scripts/route_diff.py)
set try_stem $::env(RUN_LOG_NAME_STEM)
write_def [file join $::env(RESULTS_DIR) ${try_stem}_before.def]

set lifted {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$net getWire] ne "NULL" } {
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "dpr: non-default rule lifted for the route from [llength $lifted] nets that keep their wires"

# The routing layers (M2 to M7) are those that the floorplan stored in the
# database. A marker report after every iteration shows what the router
# found on the kept wires.
puts "dpr: [clock format [clock seconds] -format %T] detailed route"
detailed_route -output_drc $::env(REPORTS_DIR)/${try_stem}_drc.rpt -drc_report_iter_step 1 \
  -verbose 1
foreach pair $lifted {
  [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
}
check_antennas -report_file $::env(REPORTS_DIR)/${try_stem}_antennas.log
if { ![design_is_routed] } {
  error "dpr: the ECO left unrouted nets"
}
write_def [file join $::env(RESULTS_DIR) ${try_stem}_after.def]

puts "dpr: [clock format [clock seconds] -format %T] fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
