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

  // The head and three slots. stk_pop comes late, so neither the admission
  // nor the stage flow uses it in its own cycle, and a full buffer takes no
  // stack even in a cycle that pops the head. Three slots are the least that
  // still admit a vector every cycle while the head is popped every cycle.
  localparam WIDTH    = 64 * ENTRIES + 7;
  localparam SLOTS    = 3;
  localparam CAPACITY = 5 + 1 + SLOTS;

  // ---------------------------------------------------------------------------
  // Stage flow
  // ---------------------------------------------------------------------------

  // Each stage loads when the stage ahead is empty or moves on in the same
  // cycle. A held path therefore closes up its empty stages, so the stacks
  // behind a gap reach the buffer as fast as the assembler takes them.
  logic [5:0] stage_valid;
  logic [6:1] stage_free;
  logic       room;
  logic       push;

  assign stage_valid[0] = capture_valid;

  always_comb begin
    stage_free[6] = room;
    for (int stage = 5; stage >= 1; stage--) begin
      stage_free[stage] = ~stage_valid[stage] | stage_free[stage+1];
    end
  end

  assign stage_load = stage_valid[4:0] & stage_free[5:1];
  assign push       = stage_valid[5] & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[5:1] <= '0;
    end else begin
      stage_valid[5:1] <= stage_load | (stage_valid[5:1] & ~stage_free[6:2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // A vector admitted in cycle c is captured in cycle c+2 and must then move
  // into stage 1. That stage refuses it only when stages 1 to 5 and the buffer
  // are all full, so the count of stacks held there, plus the captures that
  // can still come in cycles c and c+1, must stay below CAPACITY.
  logic       pop;
  logic       admitted;
  logic [3:0] held;

  assign admit_next = (held + 4'(capture_valid) + 4'(admitted)) < 4'(CAPACITY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= 1'b0;
      held     <= '0;
    end else begin
      admitted <= admit_next;
      held     <= held + 4'(capture_valid) - 4'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer slots and head
  // ---------------------------------------------------------------------------

  logic             head_valid;
  logic [1:0]       slot_count;
  logic             head_free;
  logic             head_from_slot;
  logic             head_from_input;
  logic             head_load;
  logic             slot_write;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [WIDTH-1:0] slot_data [SLOTS];

  assign room            = ~head_valid | (slot_count != 2'(SLOTS));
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
    logic slot_load;

    assign slot_load = slot_write & (write_pointer == 2'(slot));

    dpr_gated_register #(
      .WIDTH  (WIDTH),
      .SLICES (10)
    ) u_slot (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .d           ({stack_length, stack_data}),
      .q           (slot_data[slot])
    );
  end

  // stk_pop reaches only the head clock gates and the counters, not the
  // data path or the stage flow, since it comes late from the assembler.
  dpr_gated_register #(
    .WIDTH  (WIDTH),
    .SLICES (10)
  ) u_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .d           ((slot_count != 2'd0) ? slot_data[read_pointer] : {stack_length, stack_data}),
    .q           ({stk_length, stk_data})
  );

  assign stk_valid = head_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [3:0] held_count;

  always_comb begin
    held_count = 4'(head_valid) + 4'(slot_count);
    for (int stage = 1; stage <= 5; stage++) begin
      held_count = held_count + 4'(stage_valid[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      capture_moves : assert (!capture_valid || stage_load[1]);
      slot_room     : assert (!slot_write || slot_count < 2'(SLOTS));
      held_matches  : assert (held == held_count);
    end
  end

endmodule
