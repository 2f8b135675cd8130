// -----------------------------------------------------------------------------
// dpr_slot_xbar.sv
// Slot crossbar gathering header slots in emit order
// -----------------------------------------------------------------------------

module dpr_slot_xbar #(
  parameter int ENTRIES = 10
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [4:1]            stage_load,
  input  logic [1023:0]         capture_data,
  input  logic [16*ENTRIES-1:0] slot_select,
  input  logic [4*ENTRIES-1:0]  group_select,
  output logic [64*ENTRIES-1:0] gathered
);

  logic [4:1]    stage_clk;
  logic [1023:0] data_lookup;
  logic [1023:0] data_select;
  logic [255:0]  group_words [ENTRIES];

  for (genvar stage = 1; stage <= 4; stage++) begin : g_stage_gate
    dpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Vector delay
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[1]) begin
    data_lookup <= capture_data;
  end

  always_ff @(posedge stage_clk[2]) begin
    data_select <= data_lookup;
  end

  // ---------------------------------------------------------------------------
  // First stage, one slot of four per group
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[3]) begin
    for (int k = 0; k < ENTRIES; k++) begin
      for (int group = 0; group < 4; group++) begin
        group_words[k][64*group +: 64] <= ({64{slot_select[16*k+4*group+0]}} & data_select[64*(4*group+0) +: 64])
                                        | ({64{slot_select[16*k+4*group+1]}} & data_select[64*(4*group+1) +: 64])
                                        | ({64{slot_select[16*k+4*group+2]}} & data_select[64*(4*group+2) +: 64])
                                        | ({64{slot_select[16*k+4*group+3]}} & data_select[64*(4*group+3) +: 64]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Second stage, one group of four
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[4]) begin
    for (int k = 0; k < ENTRIES; k++) begin
      gathered[64*k +: 64] <= ({64{group_select[4*k+0]}} & group_words[k][0 +: 64])
                            | ({64{group_select[4*k+1]}} & group_words[k][64 +: 64])
                            | ({64{group_select[4*k+2]}} & group_words[k][128 +: 64])
                            | ({64{group_select[4*k+3]}} & group_words[k][192 +: 64]);
    end
  end

endmodule
