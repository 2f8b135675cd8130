// -----------------------------------------------------------------------------
// fakeregfile_128x64.v
// Behavioural model of the payload register file macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  wmask_in,
  waddr_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input             wclk;

  reg [63:0] mem [0:127];

  // write port, wen_in active high, wmask_in per bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, ren_in active high. Both ports run on one clock. A read of the
  // word being written at the same edge is undefined, and the design never
  // makes one.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
