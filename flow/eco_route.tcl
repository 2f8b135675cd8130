# -----------------------------------------------------------------------------
# eco_route.tcl
# Detailed routing of the ECO's placement edits (flow/eco.tcl)
# -----------------------------------------------------------------------------

# flow/eco_route.sh runs this script up to four times on STEM_edit.odb, where
# DPR_ECO_STEM is 7_1 for the closure ECO and 8_1 for the kit-update ECO.
# Before each retry it appends to STEM_reroute.txt the pin on which the
# router stopped with
# DRT-1231 (a pin without access point), or the word "all" for the last try;
# the wires around each listed pin, or every signal wire, are removed before
# routing, and the router takes those nets again from their guides.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
source [file join $::env(DPR_FLOW_DIR) eco_lib.tcl]
set stem $::env(DPR_ECO_STEM)
load_design ${stem}_edit.odb ${stem}_edit.sdc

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

# The routing layers (M2 to M7) are those that the floorplan stored in the
# database
puts "dpr: [clock format [clock seconds] -format %T] detailed route"
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_eco_antennas.log
if { ![design_is_routed] } {
  error "dpr: the ECO left unrouted nets"
}

puts "dpr: [clock format [clock seconds] -format %T] fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
