# -----------------------------------------------------------------------------
# dpr_shift.sdc
# Scan shift mode constraints of the deparser
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ORFS reads a copy of this file from its results folder. The shared parts are
# then found from the project root, where the flow and sign-off both run.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir dpr_environment.sdc]]} {
  set constraints_dir [file normalize constraints]
}

# =============================================================================
# Clocks
# =============================================================================

# core_clk, 100 MHz test clock
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# cfg_clk, same test clock in phase
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

# =============================================================================
# Test controls
# =============================================================================

# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Shift mode bypasses the reset synchronizers, so the reset pins reach the logic directly.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets deasserted for the whole of a shift, so their
# release is not timed against the test clocks here. Function mode times it.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

source [file join $constraints_dir dpr_environment.sdc]

# =============================================================================
# core_clk ports
# =============================================================================

set core_reference [at_mean_arrival core_clk]

# Every core_clk port, 30% of the test period
set core_inputs [get_ports {hv_valid hv_data[*] hv_hdr_valid[*] hv_template[*]
    pl_tvalid pl_tdata[*] pl_tkeep[*] pl_tlast eg_tready rc_in_valid rc_in_data[*]
    scan_in[*]}]
set core_outputs [get_ports {hv_ready pl_tready eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast
    rc_out_valid rc_out_data[*] scan_out[*]}]
set_input_delay  {*}$core_reference -max 3000 $core_inputs
set_input_delay  {*}$core_reference -min 0    $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0    $core_outputs

# =============================================================================
# cfg_clk ports
# =============================================================================

set cfg_reference [at_mean_arrival cfg_clk]

# Every cfg_clk port, 30% of the test period
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_reference -max 3000 $register_inputs
set_input_delay  {*}$cfg_reference -min 0    $register_inputs
set_output_delay {*}$cfg_reference -max 3000 $register_outputs
set_output_delay {*}$cfg_reference -min 0    $register_outputs
