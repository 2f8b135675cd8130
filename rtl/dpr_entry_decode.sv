// -----------------------------------------------------------------------------
// dpr_entry_decode.sv
// Entry survival, running offsets and datapath selects
// -----------------------------------------------------------------------------

module dpr_entry_decode #(
  parameter int ENTRIES = 10
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [5:1]                 stage_load,
  input  logic [15:0]                capture_hdr_valid,
  input  logic [10*ENTRIES-1:0]      row_entries,
  input  logic [3:0]                 row_count,
  output logic [16*ENTRIES-1:0]      slot_select,
  output logic [4*ENTRIES-1:0]       group_select,
  output logic [16*ENTRIES-1:0]      place_select,
  output logic [ENTRIES*ENTRIES-1:0] pack_select,
  output logic [ENTRIES*ENTRIES-1:0] spill_select,
  output logic [6:0]                 stack_length
);

  localparam GROUPS = (ENTRIES + 3) / 4;

  logic [5:1] stage_clk;

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_gate
    dpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1, survival from the row and the valid bits
  // ---------------------------------------------------------------------------

  logic [15:0] hdr_valid_lookup;
  logic [2:0]  halfwords_lookup [ENTRIES];

  always_ff @(posedge stage_clk[1]) begin
    hdr_valid_lookup <= capture_hdr_valid;
  end

  // A count above ENTRIES needs no clamp, since k < count then holds for all.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if ((4'(k) < row_count) && hdr_valid_lookup[row_entries[10*k+2 +: 4]]) begin
        halfwords_lookup[k] = 3'(row_entries[10*k +: 2]) + 3'd1;
      end else begin
        halfwords_lookup[k] = 3'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, slot selects and offsets within groups of four
  // ---------------------------------------------------------------------------

  logic [1:0] group_code_select [ENTRIES];
  logic [2:0] halfwords_select  [ENTRIES];
  logic [3:0] local_select      [ENTRIES];
  logic [4:0] total_select      [GROUPS];

  // Select bit 16k+s lets entry k take slot s in the first crossbar stage.
  // The copies for slots s, s+4, s+8 and s+12 are equal, so each slot slice
  // gets its own kept process to stop synthesis from merging them into one
  // flop that drives the full width.
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot_select
    (* keep *)
    always_ff @(posedge stage_clk[2]) begin
      for (int k = 0; k < ENTRIES; k++) begin
        slot_select[16*k+slot] <= (row_entries[10*k+6 +: 2] == 2'(slot % 4));
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < ENTRIES; k++) begin
      group_code_select[k] <= row_entries[10*k+8 +: 2];
      halfwords_select[k]  <= halfwords_lookup[k];
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      total_select[group] = 5'd0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < ENTRIES) begin
          local_select[4*group+member] = total_select[group][3:0];
          total_select[group]          = total_select[group] + 5'(halfwords_select[4*group+member]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, group selects and halfword rotation
  // ---------------------------------------------------------------------------

  logic [3:0] local_gather     [ENTRIES];
  logic [2:0] halfwords_gather [ENTRIES];
  logic [4:0] total_gather     [GROUPS];
  logic [5:0] base_gather      [GROUPS];
  logic [1:0] rotation         [ENTRIES];

  always_ff @(posedge stage_clk[3]) begin
    for (int k = 0; k < ENTRIES; k++) begin
      for (int group = 0; group < 4; group++) begin
        group_select[4*k+group] <= (group_code_select[k] == 2'(group));
      end
      local_gather[k]     <= local_select[k];
      halfwords_gather[k] <= halfwords_select[k];
    end
    for (int group = 0; group < GROUPS; group++) begin
      total_gather[group] <= total_select[group];
    end
  end

  always_comb begin
    base_gather[0] = 6'd0;
    for (int group = 1; group < GROUPS; group++) begin
      base_gather[group] = base_gather[group-1] + 6'(total_gather[group-1]);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      rotation[k] = base_gather[k/4][1:0] + local_gather[k][1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4, place selects and full offsets
  // ---------------------------------------------------------------------------

  logic [3:0] local_place [ENTRIES];
  logic [5:0] base_place  [GROUPS];
  logic [4:0] last_total_place;
  logic [5:0] offset      [ENTRIES];
  logic [5:0] stack_halfwords;

  // Select bit 16k+4r+h moves halfword h of entry k to position r+h of its
  // seven-halfword window. Halfwords that the entry does not emit stay zero.
  always_ff @(posedge stage_clk[4]) begin
    for (int k = 0; k < ENTRIES; k++) begin
      for (int shift = 0; shift < 4; shift++) begin
        for (int half = 0; half < 4; half++) begin
          place_select[16*k+4*shift+half] <= (rotation[k] == 2'(shift)) && (halfwords_gather[k] > 3'(half));
        end
      end
      local_place[k] <= local_gather[k];
    end
    for (int group = 0; group < GROUPS; group++) begin
      base_place[group] <= base_gather[group];
    end
    last_total_place <= total_gather[GROUPS-1];
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      offset[k] = base_place[k/4] + 6'(local_place[k]);
    end
    stack_halfwords = base_place[GROUPS-1] + 6'(last_total_place);
  end

  // ---------------------------------------------------------------------------
  // Stage 5, slice selects for packing
  // ---------------------------------------------------------------------------

  // Entry k starts in stack slice offset/4 and spills the tail of its window
  // into the next slice. An entry that starts in slice k has offset 4k and
  // no tail, so neither select is needed above slice k. Spill select k of
  // slice s equals pack select k of slice s-1, so each slice gets its own
  // kept process, as in stage 2.
  for (genvar slice = 0; slice < ENTRIES; slice++) begin : g_pack_select
    (* keep *)
    always_ff @(posedge stage_clk[5]) begin
      for (int k = 0; k < ENTRIES; k++) begin
        pack_select[ENTRIES*k+slice]  <= (slice <= k) && (offset[k][5:2] == 4'(slice));
        spill_select[ENTRIES*k+slice] <= (slice >= 1) && (slice <= k) && (offset[k][5:2] == 4'(slice - 1));
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    stack_length <= {stack_halfwords, 1'b0};
  end

endmodule
