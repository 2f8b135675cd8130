// -----------------------------------------------------------------------------
// dpr_gated_register.sv
// Wide register clocked through split clock gates
// -----------------------------------------------------------------------------

module dpr_gated_register #(
  parameter int WIDTH  = 512,
  parameter int SLICES = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  // One gate for each slice of about 64 registers. A single gate for the whole
  // register sits near the root of the tree, about 140 ps ahead of its
  // registers, and its enable loses that much of the cycle.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW  = slice * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

    logic gated_clk;

    dpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      q[HIGH:LOW] <= d[HIGH:LOW];
    end
  end

endmodule
