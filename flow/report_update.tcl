# -----------------------------------------------------------------------------
# report_update.tcl
# Routed timing with the kit update's wire capacitance
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPR_REPORT_ODB) [file rootname $::env(DPR_REPORT_ODB)].sdc
source [file join $::env(DPR_FLOW_DIR) lib dpr.tcl]
set_propagated_clock [all_clocks]

# The rules come from eco/kit_update.py (make kit-update)
set rules $::env(DPR_UPDATE_RULES)
if { ![file exists $rules] } {
  error "dpr: $rules is missing"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [file join $::env(RESULTS_DIR) 6_final_update.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set reports $::env(REPORTS_DIR)
foreach corner { slow fast } {
  dpr::write_timing $corner [file join $reports update_timing_$corner.txt] "kit update, $rules"
}

set ends [find_timing_paths -path_delay min -corner fast -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1]
set worst 0.0
foreach path_end $ends {
  set worst [expr { min($worst, [get_property $path_end slack]) }]
}
set line [format "fast     worst_hold_ps %8.1f  failing_endpoints %d" $worst [llength $ends]]
set handle [open [file join $reports update_hold.txt] w]
puts $handle $line
close $handle
puts $line
