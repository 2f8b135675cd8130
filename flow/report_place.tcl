# -----------------------------------------------------------------------------
# report_place.tcl
# Placed timing at SS, with and without the update's capacitance
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells and supplies
# -----------------------------------------------------------------------------

set counts [dpr::write_counts $block [file join $reports place_counts.txt] "placement"]
# The lockup latches are dont_touch from scan stitching on (flow/scan_stitch.tcl),
# so placement's repair_design must leave them DLLx1 in LVT
foreach entry [dict get $counts clocked_off_lvt] {
  if { [string match scan_lockup_* $entry] } {
    error "dpr: lockup latch left LVT at placement: $entry"
  }
}
dpr::write_utilization [file join $reports place_utilization.txt]
dpr::check_supplies
dpr::check_constrained

# -----------------------------------------------------------------------------
# Timing at SS, kit parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -placement
dpr::write_timing slow [file join $reports place_timing_kit.txt] "kit wire capacitance"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > [file join $reports place_paths_kit.txt]

# -----------------------------------------------------------------------------
# Timing at SS, the update's wire capacitance
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) kit_update_rc.tcl]
estimate_parasitics -placement
dpr::write_timing slow [file join $reports place_timing_update.txt] "update wire capacitance"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > [file join $reports place_paths_update.txt]
