# -----------------------------------------------------------------------------
# report_synth.tcl
# Cell, flop, area and Vt counts of the netlist
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(DPR_FLOW_DIR)/lib/dpr.tcl

set report [file join $::env(REPORTS_DIR) synth_counts.txt]
dpr::write_counts [ord::get_db_block] $report "synthesis"
