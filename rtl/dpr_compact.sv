// -----------------------------------------------------------------------------
// dpr_compact.sv
// Halfword compaction of gathered entries into the stack
// -----------------------------------------------------------------------------

module dpr_compact #(
  parameter int ENTRIES = 10
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       stage_load,
  input  logic [64*ENTRIES-1:0]      gathered,
  input  logic [16*ENTRIES-1:0]      place_select,
  input  logic [ENTRIES*ENTRIES-1:0] pack_select,
  input  logic [ENTRIES*ENTRIES-1:0] spill_select,
  output logic [64*ENTRIES-1:0]      stack_data
);

  logic         pack_clk;
  logic [111:0] window_next [ENTRIES];
  logic [111:0] window      [ENTRIES];

  dpr_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // ---------------------------------------------------------------------------
  // Rotation by offset mod 4 into a seven-halfword window
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      window_next[k] = '0;
      for (int position = 0; position < 7; position++) begin
        for (int half = 0; half < 4; half++) begin
          if (position - half >= 0 && position - half < 4) begin
            window_next[k][16*position +: 16] = window_next[k][16*position +: 16]
                                              | ({16{place_select[16*k+4*(position-half)+half]}} & gathered[64*k+16*half +: 16]);
          end
        end
      end
    end
  end

  always_ff @(posedge pack_clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      window[k] <= window_next[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Placement by offset / 4 into 64-bit stack slices
  // ---------------------------------------------------------------------------

  always_comb begin
    stack_data = '0;
    for (int slice = 0; slice < ENTRIES; slice++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (slice <= k) begin
          stack_data[64*slice +: 64] = stack_data[64*slice +: 64] | ({64{pack_select[ENTRIES*k+slice]}} & window[k][63:0]);
        end
        if (slice >= 1 && slice <= k) begin
          stack_data[64*slice +: 48] = stack_data[64*slice +: 48] | ({48{spill_select[ENTRIES*k+slice]}} & window[k][111:64]);
        end
      end
    end
  end

endmodule
