// -----------------------------------------------------------------------------
// dpr_counters.sv
// Event counters with a common snapshot
// -----------------------------------------------------------------------------

module dpr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_hv_accept,
  input  logic        ev_hv_stall,
  input  logic        ev_pl_beat,
  input  logic        ev_pl_stall,
  input  logic        ev_malformed,
  input  logic        ev_eg_beat,
  input  logic        ev_eg_packet,
  input  logic        ev_eg_stall,
  input  logic        snapshot,
  input  logic [3:0]  word,
  output logic [31:0] word_data
);

  localparam int COUNTERS = 7;
  localparam int WIDTH    = 48;

  // event per counter
  logic [COUNTERS-1:0] increment;

  assign increment[0] = ev_hv_accept;
  assign increment[1] = ev_eg_packet;
  assign increment[2] = ev_eg_beat;
  assign increment[3] = ev_pl_beat;
  assign increment[4] = ev_hv_stall | ev_pl_stall;
  assign increment[5] = ev_eg_stall;
  assign increment[6] = ev_malformed;

  // ---------------------------------------------------------------------------
  // Counters and snapshots
  // ---------------------------------------------------------------------------

  localparam int SEGMENT  = 16;
  localparam int SEGMENTS = WIDTH / SEGMENT;

  logic [COUNTERS*WIDTH-1:0] held_all;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [WIDTH-1:0]    count;
    logic [SEGMENTS-2:0] full;
    logic [SEGMENTS-1:0] carry;
    logic [WIDTH-1:0]    held;

    // A 48-bit increment does not close in one core_clk cycle, so the count
    // steps in 16-bit segments. Each lower segment keeps a registered all-ones
    // flag, and a segment steps when every segment below it is full.
    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
      logic [SEGMENT-1:0] value;

      if (s == 0) begin : g_first
        assign carry[s] = increment[k];
      end else begin : g_next
        assign carry[s] = carry[s-1] & full[s-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (carry[s]) begin
          value <= value + 1'b1;
        end
      end

      assign count[s*SEGMENT +: SEGMENT] = value;

      if (s < SEGMENTS - 1) begin : g_full
        logic value_full;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            value_full <= 1'b0;
          end else if (carry[s]) begin
            value_full <= value == {{(SEGMENT-1){1'b1}}, 1'b0};
          end
        end

        assign full[s] = value_full;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
      end else if (snapshot) begin
        held <= count;
      end
    end

    assign held_all[k*WIDTH +: WIDTH] = held;
  end

  // ---------------------------------------------------------------------------
  // Word read
  // ---------------------------------------------------------------------------

  always_comb begin
    word_data = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (word[3:1] == 3'(k)) begin
        if (word[0]) begin
          word_data = 32'(held_all[k*WIDTH+32 +: WIDTH-32]);
        end else begin
          word_data = held_all[k*WIDTH +: 32];
        end
      end
    end
  end

endmodule
