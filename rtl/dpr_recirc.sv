// -----------------------------------------------------------------------------
// dpr_recirc.sv
// Two flop stages for the recirculation bus
// -----------------------------------------------------------------------------

module dpr_recirc (
  input  logic         clk,
  input  logic         rc_in_valid,
  input  logic [511:0] rc_in_data,
  output logic         rc_out_valid,
  output logic [511:0] rc_out_data
);

  logic         east_valid;
  logic [511:0] east_data;

  // Neither stage has a reset, valid included, so the bus keeps its exact
  // two-cycle delay through a reset of either domain.
  always_ff @(posedge clk) begin
    east_valid   <= rc_in_valid;
    east_data    <= rc_in_data;
    rc_out_valid <= east_valid;
    rc_out_data  <= east_data;
  end

endmodule
