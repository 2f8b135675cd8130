// -----------------------------------------------------------------------------
// dpr_beat_asm.sv
// Splices header stacks onto rotated payload beats
// -----------------------------------------------------------------------------

module dpr_beat_asm #(
  parameter int ENTRIES = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stk_valid,
  output logic                  stk_pop,
  input  logic [64*ENTRIES-1:0] stk_data,
  input  logic [6:0]            stk_length,
  input  logic                  pq_valid,
  output logic                  pq_pop,
  input  logic [511:0]          pq_data,
  input  logic                  pq_last,
  input  logic [6:0]            pq_bytes,
  output logic                  eg_tvalid,
  input  logic                  eg_tready,
  output logic [511:0]          eg_tdata,
  output logic [63:0]           eg_tkeep,
  output logic                  eg_tlast,
  output logic                  ev_eg_beat,
  output logic                  ev_eg_packet,
  output logic                  ev_eg_stall
);

  localparam int STACK_BITS = 64 * ENTRIES;

  typedef enum logic [1:0] {
    PHASE_FIRST,
    PHASE_SECOND,
    PHASE_BODY,
    PHASE_TAIL
  } phase_t;

  // ---------------------------------------------------------------------------
  // Packet control
  // ---------------------------------------------------------------------------

  // The stack head is popped with the last beat of its packet, so stk_length
  // and stk_data stay valid for the whole packet. The rotation selects come
  // from that register, loaded once per packet.
  phase_t     phase;
  phase_t     phase_next;
  logic [5:0] rotate;
  logic       long_header;
  logic       skid_valid;
  logic       available;
  logic       header_only;
  logic       uses_payload;
  logic       fire;
  logic [6:0] fill;
  logic       spill;
  logic       packet_end;
  logic [5:0] tail_bytes;

  assign rotate      = stk_length[5:0];
  assign long_header = stk_length[6];

  always_comb begin
    available    = 1'b1;
    header_only  = 1'b0;
    uses_payload = 1'b0;
    case (phase)
      PHASE_FIRST: begin
        available    = stk_valid & pq_valid;
        header_only  = long_header;
        uses_payload = ~long_header;
      end
      PHASE_SECOND,
      PHASE_BODY: begin
        available    = pq_valid;
        uses_payload = 1'b1;
      end
      default: begin
        available    = 1'b1;
      end
    endcase
  end

  assign fire = available & ~skid_valid;

  // fill level and tail decision
  assign fill       = {1'b0, rotate} + pq_bytes;
  assign spill      = pq_last & (fill > 7'd64);
  assign packet_end = (phase == PHASE_TAIL) | (uses_payload & pq_last & ~spill);

  assign pq_pop  = fire & uses_payload;
  assign stk_pop = fire & packet_end;

  always_comb begin
    if (header_only) begin
      phase_next = PHASE_SECOND;
    end else if (phase == PHASE_TAIL) begin
      phase_next = PHASE_FIRST;
    end else if (!pq_last) begin
      phase_next = PHASE_BODY;
    end else if (spill) begin
      phase_next = PHASE_TAIL;
    end else begin
      phase_next = PHASE_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_FIRST;
    end else if (fire) begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pq_pop) begin
      tail_bytes <= fill[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Payload rotation
  // ---------------------------------------------------------------------------

  // Header lengths are always even, so the payload turns in halfword steps
  // and rotate[0] is not used.
  logic [5:0][511:0] turn_stage;
  logic [511:0]      rotated;

  assign turn_stage[0] = pq_data;

  for (genvar level = 0; level < 5; level++) begin : g_turn
    localparam int SHIFT = 16 << level;
    assign turn_stage[level + 1] = rotate[level + 1] ? {turn_stage[level][511-SHIFT:0], turn_stage[level][511:512-SHIFT]} : turn_stage[level];
  end

  assign rotated = turn_stage[5];

  // carry register
  logic [511:0] carry_data;

  dpr_gated_register #(
    .WIDTH  (512),
    .SLICES (8)
  ) u_carry (
    .clk         (clk),
    .enable      (pq_pop),
    .test_enable (scan_en),
    .d           (rotated),
    .q           (carry_data)
  );

  // ---------------------------------------------------------------------------
  // Beat splice
  // ---------------------------------------------------------------------------

  // Lanes below the rotation come from the header stack in the first beat,
  // from stack bytes 64 and up after a header-only beat, and from the
  // previous payload beat after that.
  logic [511:0] stack_high;
  logic [511:0] front;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_last;

  assign stack_high = 512'(stk_data[STACK_BITS-1:512]);

  always_comb begin
    case (phase)
      PHASE_FIRST:  front = stk_data[511:0];
      PHASE_SECOND: front = stack_high;
      default:      front = carry_data;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      if (header_only || lane < rotate) begin
        beat_data[8*lane +: 8] = front[8*lane +: 8];
      end else begin
        beat_data[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      if (phase == PHASE_TAIL) begin
        beat_keep[lane] = lane < tail_bytes;
      end else begin
        beat_keep[lane] = header_only | (lane < fill);
      end
    end
  end

  assign beat_last = packet_end;

  // ---------------------------------------------------------------------------
  // Egress register and skid
  // ---------------------------------------------------------------------------

  // eg_tready reaches only the egress clock gates and the valid and event
  // flops. The assembler stalls on the registered skid state alone.
  logic         out_valid;
  logic         out_free;
  logic         out_load;
  logic [576:0] skid_beat;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;

  assign out_free = ~out_valid | eg_tready;
  assign out_load = out_free & (skid_valid | fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | fire;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | fire;
    end
  end

  dpr_gated_register #(
    .WIDTH  (577),
    .SLICES (9)
  ) u_skid (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .d           ({beat_last, beat_keep, beat_data}),
    .q           (skid_beat)
  );

  assign {skid_last, skid_keep, skid_data} = skid_beat;

  // eg_tdata has no reset. eg_tkeep and eg_tlast are reset on the free clock,
  // so the synchronized reset reaches no clock gate enable.
  dpr_gated_register #(
    .WIDTH  (512),
    .SLICES (8)
  ) u_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .d           (skid_valid ? skid_data : beat_data),
    .q           (eg_tdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_tkeep <= '0;
      eg_tlast <= 1'b0;
    end else if (out_load) begin
      eg_tkeep <= skid_valid ? skid_keep : beat_keep;
      eg_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  assign eg_tvalid = out_valid & rst_n;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  logic beat_event;
  logic packet_event;
  logic stall_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event   <= 1'b0;
      packet_event <= 1'b0;
      stall_event  <= 1'b0;
    end else begin
      beat_event   <= out_valid & eg_tready;
      packet_event <= out_valid & eg_tready & eg_tlast;
      stall_event  <= out_valid & ~eg_tready;
    end
  end

  assign ev_eg_beat   = beat_event & rst_n;
  assign ev_eg_packet = packet_event & rst_n;
  assign ev_eg_stall  = stall_event & rst_n;

endmodule
