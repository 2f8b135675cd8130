# -----------------------------------------------------------------------------
# dpr_flow.sdc
# Implementation constraints covering functional and shift modes
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ORFS reads a copy of this file from its results folder. The shared parts are
# then found from the project root, where the flow and sign-off both run.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir dpr_environment.sdc]]} {
  set constraints_dir [file normalize constraints]
}

source [file join $constraints_dir dpr_func_clocks.sdc]
source [file join $constraints_dir dpr_environment.sdc]
source [file join $constraints_dir dpr_func_ports.sdc]

# =============================================================================
# Test controls
# =============================================================================

# scan_en and test_mode stay free here so that the scan paths are timed and
# repaired with the functional ones. They change only between shift and
# capture at the 100 MHz test clock, so their bound is that period less the
# 3000 ps shift budget.
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
set_max_delay 7000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]

# Note that hold between cfg_clk and core_clk is not cut here. Both clocks start
# at 0, so the check sits at zero offset, which is the in-phase check of shift
# mode, and hold repair then covers the shift-mode crossings as well.
