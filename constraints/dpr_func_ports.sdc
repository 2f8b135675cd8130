# -----------------------------------------------------------------------------
# dpr_func_ports.sdc
# Functional port budgets and crossing bounds
# -----------------------------------------------------------------------------

# =============================================================================
# core_clk interfaces
# =============================================================================

set core_reference [at_mean_arrival core_clk]

# Header vector
set header_inputs [get_ports {hv_valid hv_data[*] hv_hdr_valid[*] hv_template[*]}]
set_input_delay  {*}$core_reference -max 364 $header_inputs
set_input_delay  {*}$core_reference -min 0   $header_inputs
set_output_delay {*}$core_reference -max 364 [get_ports hv_ready]
set_output_delay {*}$core_reference -min 0   [get_ports hv_ready]

# Payload stream
set payload_inputs [get_ports {pl_tvalid pl_tdata[*] pl_tkeep[*] pl_tlast}]
set_input_delay  {*}$core_reference -max 364 $payload_inputs
set_input_delay  {*}$core_reference -min 0   $payload_inputs
set_output_delay {*}$core_reference -max 364 [get_ports pl_tready]
set_output_delay {*}$core_reference -min 0   [get_ports pl_tready]

# Egress stream
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast}]
set_input_delay  {*}$core_reference -max 455 [get_ports eg_tready]
set_input_delay  {*}$core_reference -min 0   [get_ports eg_tready]
set_output_delay {*}$core_reference -max 455 $egress_outputs
set_output_delay {*}$core_reference -min 0   $egress_outputs

# Recirculation bus
set recirculation_inputs  [get_ports {rc_in_valid rc_in_data[*]}]
set recirculation_outputs [get_ports {rc_out_valid rc_out_data[*]}]
set_input_delay  {*}$core_reference -max 500 $recirculation_inputs
set_input_delay  {*}$core_reference -min 0   $recirculation_inputs
set_output_delay {*}$core_reference -max 500 $recirculation_outputs
set_output_delay {*}$core_reference -min 0   $recirculation_outputs

# Scan ports, 30% of the period
set_input_delay  {*}$core_reference -max 273 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 273 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# =============================================================================
# cfg_clk interface
# =============================================================================

set cfg_reference [at_mean_arrival cfg_clk]

# Register port
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_reference -max 1800 $register_inputs
set_input_delay  {*}$cfg_reference -min 0    $register_inputs
set_output_delay {*}$cfg_reference -max 1800 $register_outputs
set_output_delay {*}$cfg_reference -min 0    $register_outputs

# =============================================================================
# Crossings and asynchronous inputs
# =============================================================================

# Register-port requests and their held data enter core_clk through two-flop
# synchronizers, so one core_clk period bounds the crossing in place of setup.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Acknowledges, the core reset state and the held answer word enter cfg_clk
# the same way and get the same bound, the shorter of the two periods.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Reset pins, timed from the clock of the domain they reset. Their bounds below
# ignore clock latency, so the delays count from the ideal edge and not from the
# mean arrival, which would add the tree's latency to every reset path.
set_input_delay  -clock core_clk -max 0    [get_ports core_rst_n]
set_input_delay  -clock core_clk -min 0    [get_ports core_rst_n]
set_input_delay  -clock cfg_clk  -max 1800 [get_ports cfg_rst_n]
set_input_delay  -clock cfg_clk  -min 0    [get_ports cfg_rst_n]

# The reset pins clear the reset synchronizers, which release synchronously, and
# through them hold the handshake outputs low. core_rst_n is bounded to one
# core_clk period with no clock relation.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]

# cfg_rst_n also reaches cfg_ack and cfg_rdata, which the requester samples on
# cfg_clk behind their 1800 ps output budget, so its bound is one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]

# Asserting a reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
