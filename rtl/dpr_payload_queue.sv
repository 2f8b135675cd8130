// -----------------------------------------------------------------------------
// dpr_payload_queue.sv
// Payload beat queue with sideband store and prefetch
// -----------------------------------------------------------------------------

module dpr_payload_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pl_tvalid,
  output logic         pl_tready,
  input  logic [511:0] pl_tdata,
  input  logic [63:0]  pl_tkeep,
  input  logic         pl_tlast,
  output logic         pq_valid,
  input  logic         pq_pop,
  output logic [511:0] pq_data,
  output logic         pq_last,
  output logic [6:0]   pq_bytes,
  output logic         ev_pl_beat,
  output logic         ev_pl_stall,
  output logic         ev_malformed
);

  localparam int DEPTH = 128;

  // ---------------------------------------------------------------------------
  // Input capture
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         in_valid;
  logic         in_stall;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_last;

  assign pl_tready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_stall <= 1'b0;
    end else begin
      in_valid <= pl_tvalid & ready_q;
      in_stall <= pl_tvalid & ~ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pl_tdata;
    in_keep <= pl_tkeep;
    in_last <= pl_tlast;
  end

  // ---------------------------------------------------------------------------
  // Byte count and keep check
  // ---------------------------------------------------------------------------

  // kept run from lane 0
  logic [6:0][63:0] prefix_stage;
  logic [63:0]      keep_run;

  assign prefix_stage[0] = in_keep;

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    assign prefix_stage[level + 1] = prefix_stage[level] & {prefix_stage[level][63 - (1 << level):0], {(1 << level){1'b1}}};
  end

  assign keep_run = prefix_stage[6];

  // last kept lane
  logic [63:0]      run_end;
  logic [5:0][63:0] index_terms;
  logic [5:0]       run_index;

  assign run_end = keep_run & ~{1'b0, keep_run[63:1]};

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_index
    for (genvar lane = 0; lane < 64; lane++) begin : g_lane
      assign index_terms[bit_index][lane] = run_end[lane] & ((lane >> bit_index) % 2 == 1);
    end
    assign run_index[bit_index] = |index_terms[bit_index];
  end

  // A last beat whose lane 0 is not kept still carries one byte, so lane 0
  // is always written and an empty run counts as one byte.
  logic [63:0]  lane_used;
  logic [5:0]   in_bytes_less_one;
  logic [511:0] in_masked;
  logic         in_malformed;

  always_comb begin
    lane_used[0] = 1'b1;
    for (int lane = 1; lane < 64; lane++) begin
      lane_used[lane] = ~in_last | keep_run[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      in_masked[8*lane +: 8] = in_data[8*lane +: 8] & {8{lane_used[lane]}};
    end
  end

  assign in_bytes_less_one = in_last ? run_index : 6'd63;

  // a kept lane above a dropped one
  logic keep_gap;

  assign keep_gap     = |(in_keep[63:1] & ~in_keep[62:0]);
  assign in_malformed = in_last ? (~in_keep[0] | keep_gap) : ~&in_keep;

  // ---------------------------------------------------------------------------
  // Queue pointers and back-pressure
  // ---------------------------------------------------------------------------

  logic [6:0] write_addr;
  logic [6:0] read_addr;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic       read_issue;
  logic       read_return;
  logic       side_valid;
  logic       fetch_room;
  logic       second_valid;
  logic       third_valid;

  // A beat becomes readable once its sideband entry is written, one cycle
  // after its data. The prefetch room counts the read in flight.
  assign fetch_room = ~third_valid & ~(second_valid & read_return);
  assign read_issue = (stored > {7'd0, side_valid}) & fetch_room;

  assign stored_next = stored + {7'd0, in_valid} - {7'd0, read_issue};

  // pl_tready is a register, so a beat can still arrive in the cycle after it
  // falls. The ready test therefore counts a beat offered in the current
  // cycle as already stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr  <= '0;
      read_addr   <= '0;
      stored      <= '0;
      read_return <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_addr <= write_addr + 7'd1;
      end
      if (read_issue) begin
        read_addr <= read_addr + 7'd1;
      end
      stored      <= stored_next;
      read_return <= read_issue;
      ready_q     <= (stored_next + {7'd0, ready_q}) < 8'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------

  // An entry counts as stored only after its write edge, so a read never
  // meets the address written in the same cycle.
  logic [511:0] read_data;

  for (genvar column = 0; column < 8; column++) begin : g_column
    dpr_sram_128x64_2p u_sram (
      .clk   (clk),
      .wen   (in_valid),
      .waddr (write_addr),
      .wdata (in_masked[64*column +: 64]),
      .ren   (read_issue),
      .raddr (read_addr),
      .rdata (read_data[64*column +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Sideband store
  // ---------------------------------------------------------------------------

  // The byte count is registered before it is stored because the run search
  // and the fanout to 128 rows do not fit one cycle together.
  logic [6:0] side_addr;
  logic       side_last;
  logic [5:0] side_bytes_less_one;
  logic [6:0] side_store [DEPTH];
  logic       read_last;
  logic [5:0] read_bytes_less_one;
  logic [6:0] read_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_addr           <= write_addr;
    side_last           <= in_last;
    side_bytes_less_one <= in_bytes_less_one;
  end

  always_ff @(posedge clk) begin
    if (side_valid) begin
      side_store[side_addr] <= {side_last, side_bytes_less_one};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      {read_last, read_bytes_less_one} <= side_store[read_addr];
    end
  end

  assign read_bytes = {1'b0, read_bytes_less_one} + 7'd1;

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------

  // Three slots cover the macro read latency at one pop per cycle. The head
  // slot drives pq_* directly.
  logic         take;
  logic         head_load;
  logic         second_load;
  logic         third_load;
  logic [511:0] second_data;
  logic         second_last;
  logic [6:0]   second_bytes;
  logic [511:0] third_data;
  logic         third_last;
  logic [6:0]   third_bytes;

  assign take        = pq_pop & pq_valid;
  assign head_load   = take | ~pq_valid;
  assign second_load = take | ~second_valid;
  assign third_load  = take | ~third_valid;

  // slot occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_valid     <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else if (take) begin
      pq_valid     <= second_valid | read_return;
      second_valid <= third_valid | (second_valid & read_return);
      third_valid  <= third_valid & read_return;
    end else begin
      pq_valid     <= pq_valid | read_return;
      second_valid <= second_valid | (pq_valid & read_return);
      third_valid  <= third_valid | (second_valid & read_return);
    end
  end

  // slot registers
  dpr_gated_register #(
    .WIDTH  (520),
    .SLICES (8)
  ) u_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .d           (second_valid ? {second_bytes, second_last, second_data} : {read_bytes, read_last, read_data}),
    .q           ({pq_bytes, pq_last, pq_data})
  );

  dpr_gated_register #(
    .WIDTH  (520),
    .SLICES (8)
  ) u_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .d           (third_valid ? {third_bytes, third_last, third_data} : {read_bytes, read_last, read_data}),
    .q           ({second_bytes, second_last, second_data})
  );

  dpr_gated_register #(
    .WIDTH  (520),
    .SLICES (8)
  ) u_third (
    .clk         (clk),
    .enable      (third_load),
    .test_enable (scan_en),
    .d           ({read_bytes, read_last, read_data}),
    .q           ({third_bytes, third_last, third_data})
  );

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  assign ev_pl_beat   = in_valid & rst_n;
  assign ev_pl_stall  = in_stall & rst_n;
  assign ev_malformed = in_valid & in_malformed & rst_n;

endmodule
