# -----------------------------------------------------------------------------
# place.tcl
# Checks and utilization at placement entry
# -----------------------------------------------------------------------------

source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]

set_dont_use $::env(DONT_USE_CELLS)

dpr::check_sdc_names $::env(DPR_SDC_FILE)
dpr::check_constrained 1
dpr::check_macros 15.0
dpr::write_utilization [file join $::env(REPORTS_DIR) placement_entry.txt]
