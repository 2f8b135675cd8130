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

# Shift mode holds scan_en and test_mode at 1, so the reset ports reach the
# logic directly and the synchronizers' asynchronous pins are timed for
# recovery and removal.
puts "dpr: shift mode, worst setup and hold over both corners"
report_worst_slack -max
report_worst_slack -min
set sync_pins [get_pins {u_cfg_reset_sync.*/SETN u_cfg_reset_sync.*/RESETN
  u_core_reset_sync.*/SETN u_core_reset_sync.*/RESETN}]
foreach corner {slow fast} {
  puts "dpr: shift mode, corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 2 -format end
  report_checks -path_delay min -corner $corner -group_path_count 2 -format end
  report_checks -path_delay min -corner $corner -to $sync_pins
}
