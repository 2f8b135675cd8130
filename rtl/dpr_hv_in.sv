// -----------------------------------------------------------------------------
// dpr_hv_in.sv
// Header vector capture registers and hv_ready
// -----------------------------------------------------------------------------

module dpr_hv_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          hv_valid,
  output logic          hv_ready,
  input  logic [1023:0] hv_data,
  input  logic [15:0]   hv_hdr_valid,
  input  logic [7:0]    hv_template,
  input  logic          admit_next,
  input  logic          tbl_bubble,
  output logic          capture_valid,
  output logic [1023:0] capture_data,
  output logic [15:0]   capture_hdr_valid,
  output logic [7:0]    capture_template,
  output logic          ev_hv_accept,
  output logic          ev_hv_stall
);

  logic ready_reg;
  logic valid_seen;
  logic ready_seen;
  logic capture_clk;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // admit_next promises that stage 1 takes the vector in the cycle after its
  // capture, so a captured vector always reads the emit table at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= admit_next & ~tbl_bubble;
    end
  end

  assign hv_ready = ready_reg & rst_n;

  // port state of the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_seen <= hv_valid;
      ready_seen <= ready_reg;
    end
  end

  assign capture_valid = valid_seen & ready_seen;
  assign ev_hv_accept  = capture_valid & rst_n;
  assign ev_hv_stall   = valid_seen & ~ready_seen & rst_n;

  // ---------------------------------------------------------------------------
  // Capture registers
  // ---------------------------------------------------------------------------

  dpr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ready_reg),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data      <= hv_data;
    capture_hdr_valid <= hv_hdr_valid;
    capture_template  <= hv_template;
  end

endmodule
