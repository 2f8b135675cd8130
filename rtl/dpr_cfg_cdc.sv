// -----------------------------------------------------------------------------
// dpr_cfg_cdc.sv
// Register access handshake between cfg_clk and core_clk
// -----------------------------------------------------------------------------

module dpr_cfg_cdc (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         xfer_request,
  input  logic [1:0]   xfer_command,
  input  logic [7:0]   xfer_index,
  input  logic [127:0] xfer_row,
  output logic         xfer_done,
  output logic         xfer_aborted,
  output logic [127:0] xfer_answer,
  output logic         core_in_reset,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [7:0]   tbl_template,
  output logic [127:0] tbl_wrow,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rrow,
  output logic         snapshot,
  output logic [3:0]   word,
  input  logic [31:0]  word_data
);

  localparam logic [1:0] TABLE_WRITE = 2'd0;
  localparam logic [1:0] TABLE_READ  = 2'd1;
  localparam logic [1:0] SNAPSHOT    = 2'd2;
  localparam logic [1:0] COUNTER     = 2'd3;

  logic         request;
  logic         acknowledge;
  logic         restart;
  logic [127:0] core_row;

  // ===========================================================================
  // cfg_clk side
  // ===========================================================================

  logic         acknowledge_seen;
  logic         restart_seen;
  logic [1:0]   cfg_settle;
  logic         cfg_ready;
  logic         start;
  logic [2:0]   patience;
  logic [1:0]   held_command;
  logic [7:0]   held_index;
  logic [127:0] held_row;

  dpr_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  dpr_sync u_restart_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (restart),
    .q     (restart_seen)
  );

  // The synchronizers read 0 for two cycles after a cfg reset, so nothing is
  // decided until they show the core side again.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_settle <= 2'b00;
    end else begin
      cfg_settle <= {cfg_settle[0], 1'b1};
    end
  end

  assign cfg_ready = cfg_settle[1];

  // A new crossing starts only with the acknowledge low and the core side out
  // of its restart, so no acknowledge from before a core reset can end it.
  assign start = cfg_ready & xfer_request & ~request & ~restart_seen & ~acknowledge_seen;

  // An access that arrives while the core side restarts waits up to eight
  // cycles before it is aborted. The restart is seen for a few cycles after
  // core_rst_n rises, and an access in that window is then still served.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      patience <= '0;
    end else if (xfer_request && !request && restart_seen) begin
      patience <= patience + 1'b1;
    end else begin
      patience <= '0;
    end
  end

  // An access ends with the acknowledge, or is aborted by a core reset seen
  // while it is pending or while it waits to start.
  assign xfer_done = cfg_ready & xfer_request & (request ? (restart_seen | acknowledge_seen) : (restart_seen & (&patience)));

  assign xfer_aborted  = ~(request & acknowledge_seen);
  assign xfer_answer   = core_row;
  // CORE_RESET reads 1 while the synchronizers settle after a cfg reset,
  // since they cannot yet show a core that is still in reset.
  assign core_in_reset = restart_seen | ~cfg_ready;

  // request level
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (xfer_done) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset. It stays as loaded through a cfg reset, so a
  // request withdrawn by that reset never sees its data change under it.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_command <= xfer_command;
      held_index   <= xfer_index;
      held_row     <= xfer_row;
    end
  end

  // ===========================================================================
  // core_clk side
  // ===========================================================================

  localparam logic [2:0] WAIT_LOW = 3'd0;
  localparam logic [2:0] IDLE     = 3'd1;
  localparam logic [2:0] DISPATCH = 3'd2;
  localparam logic [2:0] TABLE    = 3'd3;
  localparam logic [2:0] COPY     = 3'd4;
  localparam logic [2:0] ANSWER   = 3'd5;

  logic       request_seen;
  logic [3:0] core_settle;
  logic [2:0] state;
  logic       withdrawn;
  logic       finish;
  logic       acknowledge_next;
  logic [1:0] core_command;
  logic [7:0] core_index;

  dpr_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // WAIT_LOW lasts at least 15 cycles after the reset ends. Until restart has
  // passed the cfg side's synchronizer, up to three cfg_clk cycles after the
  // reset began, that side can still start a crossing. Its request must be
  // seen here before WAIT_LOW ends, or it would be served here and aborted
  // there. The count covers this for core_clk up to 1.3 GHz.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle <= '0;
    end else if (!(&core_settle)) begin
      core_settle <= core_settle + 4'd1;
    end
  end

  // request capture
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_command <= TABLE_READ;
      core_index   <= '0;
    end else if (state == IDLE && request_seen) begin
      core_command <= held_command;
      core_index   <= held_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      core_row <= held_row;
    end else if (state == TABLE && tbl_done && core_command == TABLE_READ) begin
      core_row <= tbl_rrow;
    end else if (state == DISPATCH && core_command == COUNTER) begin
      core_row[31:0] <= word_data;
    end
  end

  assign tbl_write    = core_command == TABLE_WRITE;
  assign tbl_template = core_index;
  assign tbl_wrow     = core_row;
  assign word         = core_index[3:0];

  // Work done this cycle. A snapshot is acknowledged only after the edge that
  // copies the counters, so a core reset cannot clear an acknowledged copy.
  always_comb begin
    finish = 1'b0;
    if (state == DISPATCH) begin
      finish = core_command == COUNTER;
    end else if (state == TABLE) begin
      finish = tbl_done;
    end else if (state == COPY) begin
      finish = 1'b1;
    end
  end

  // A request that went low before its work was done was withdrawn by a cfg
  // reset. It gets no acknowledge, so the next request cannot take it. The cfg
  // side holds the request low for at least four cfg_clk cycles after such a
  // reset, which this side always sees because core_clk is the faster clock.
  assign acknowledge_next = finish & ~withdrawn & request_seen;

  // handshake state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state       <= WAIT_LOW;
      restart     <= 1'b1;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
      tbl_req     <= 1'b0;
      snapshot    <= 1'b0;
    end else begin
      snapshot <= 1'b0;

      if (state == WAIT_LOW) begin
        if ((&core_settle) && !request_seen) begin
          state   <= IDLE;
          restart <= 1'b0;
        end
      end

      if (state == IDLE) begin
        if (request_seen) begin
          state     <= DISPATCH;
          withdrawn <= 1'b0;
        end
      end

      if (state == DISPATCH || state == TABLE || state == COPY) begin
        if (!request_seen) begin
          withdrawn <= 1'b1;
        end
      end

      if (state == DISPATCH) begin
        if (core_command == TABLE_WRITE || core_command == TABLE_READ) begin
          state   <= TABLE;
          tbl_req <= 1'b1;
        end
        if (core_command == SNAPSHOT) begin
          state    <= COPY;
          snapshot <= 1'b1;
        end
      end

      if (state == TABLE) begin
        if (tbl_done) begin
          tbl_req <= 1'b0;
        end
      end

      if (state == ANSWER) begin
        if (!request_seen) begin
          state       <= IDLE;
          acknowledge <= 1'b0;
        end
      end

      if (finish) begin
        state       <= acknowledge_next ? ANSWER : IDLE;
        acknowledge <= acknowledge_next;
      end
    end
  end

endmodule
