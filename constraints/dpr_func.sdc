# -----------------------------------------------------------------------------
# dpr_func.sdc
# Functional mode constraints of the deparser
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ORFS reads a copy of this file from its results folder. The shared parts are
# then found from the project root, where the flow and sign-off both run.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir dpr_environment.sdc]]} {
  set constraints_dir [file normalize constraints]
}

source [file join $constraints_dir dpr_func_clocks.sdc]

# =============================================================================
# Test controls
# =============================================================================

# Functional mode holds the clock gates' test enables low.
set_case_analysis 0 [get_ports scan_en]

# Functional mode uses the reset synchronizers, not their bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir dpr_environment.sdc]
source [file join $constraints_dir dpr_func_ports.sdc]

# =============================================================================
# Clock crossing hold
# =============================================================================

# cfg_clk and core_clk are asynchronous, so a hold check between them has no
# meaning. The set_max_delay bounds keep the crossings timed.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Same reason, answer direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
