// -----------------------------------------------------------------------------
// dpr_stack_fifo.sv
// Header stack buffer and header path advance control
// -----------------------------------------------------------------------------

module dpr_stack_fifo #(
  parameter int ENTRIES = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  capture_valid,
  output logic                  admit_next,
  output logic [5:1]            stage_load,
  input  logic [64*ENTRIES-1:0] stack_data,
  input  logic [6:0]            stack_length,
  output logic                  stk_valid,
  input  logic                  stk_pop,
  output logic [64*ENTRIES-1:0] stk_data,
  output logic [6:0]            stk_length
);

  // The head and three slots: admit_next does not see stk_pop, and two
  // stacks can be in flight, so this is the least depth that still keeps
  // one stack per cycle moving while the head is popped every cycle.
  localparam WIDTH = 64 * ENTRIES + 7;
  localparam SLOTS = 3;

  // ---------------------------------------------------------------------------
  // Advance control
  // ---------------------------------------------------------------------------

  // admit_next in cycle c becomes advance in cycle c+2, and stacks can still
  // be pushed at the end of cycles c and c+1. Counting those pushes exactly,
  // instead of assuming both, lets the path restart without a gap after a
  // long hold.
  logic       advance_early;
  logic       advance;
  logic [5:0] stage_valid;
  logic       push;
  logic       push_next;
  logic [2:0] occupancy;
  logic       head_valid;
  logic [1:0] slot_count;

  assign stage_valid[0] = capture_valid;
  assign push           = advance & stage_valid[5];
  assign push_next      = advance_early & (advance ? stage_valid[4] : stage_valid[5]);
  assign occupancy      = 3'(head_valid) + 3'(slot_count);
  assign admit_next     = (occupancy + 3'(push) + 3'(push_next)) <= 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_early <= 1'b0;
      advance       <= 1'b0;
    end else begin
      advance_early <= admit_next;
      advance       <= advance_early;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[5:1] <= '0;
    end else if (advance) begin
      stage_valid[5:1] <= stage_valid[4:0];
    end
  end

  assign stage_load = {5{advance}} & stage_valid[4:0];

  // ---------------------------------------------------------------------------
  // Buffer slots and head
  // ---------------------------------------------------------------------------

  logic             pop;
  logic             head_free;
  logic             head_from_slot;
  logic             head_from_input;
  logic             head_load;
  logic             slot_write;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [WIDTH-1:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_clk;
  logic             head_clk;

  assign pop             = stk_pop & head_valid;
  assign head_free       = ~head_valid | pop;
  assign head_from_slot  = head_free & (slot_count != 2'd0);
  assign head_from_input = head_free & (slot_count == 2'd0) & push;
  assign head_load       = head_from_slot | head_from_input;
  assign slot_write      = push & ~head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      slot_count    <= 2'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      head_valid <= ~head_free | (slot_count != 2'd0) | push;
      slot_count <= slot_count + 2'(slot_write) - 2'(head_from_slot);
      if (head_from_slot) begin
        read_pointer <= (read_pointer == 2'(SLOTS - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (slot_write) begin
        write_pointer <= (write_pointer == 2'(SLOTS - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_load;
    logic [WIDTH-1:0] data;

    assign slot_load = slot_write & (write_pointer == 2'(slot));

    dpr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= {stack_length, stack_data};
    end

    assign slot_data[slot] = data;
  end

  // stk_pop reaches only the head clock gate and the pointers, not the
  // data path, since it comes late from the assembler.
  dpr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (slot_count != 2'd0) begin
      {stk_length, stk_data} <= slot_data[read_pointer];
    end else begin
      {stk_length, stk_data} <= {stack_length, stack_data};
    end
  end

  assign stk_valid = head_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      capture_moves : assert (!capture_valid || advance);
      slot_room     : assert (!slot_write || slot_count < 2'(SLOTS));
    end
  end

endmodule
