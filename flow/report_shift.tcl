# -----------------------------------------------------------------------------
# report_shift.tcl
# Timing of the ECO result in scan shift mode, with the final extraction
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 6_shift.sdc

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

# Shift mode holds scan_en, test_mode and both reset ports at 1
puts "dpr: shift mode, worst setup and hold over both corners"
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "dpr: shift mode, corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 2 -format end
  report_checks -path_delay min -corner $corner -group_path_count 2 -format end
}
