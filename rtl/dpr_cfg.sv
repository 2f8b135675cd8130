// -----------------------------------------------------------------------------
// dpr_cfg.sv
// Register port, staging words and status
// -----------------------------------------------------------------------------

module dpr_cfg #(
  parameter int ENTRIES = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         xfer_request,
  output logic [1:0]   xfer_command,
  output logic [7:0]   xfer_index,
  output logic [127:0] xfer_row,
  input  logic         xfer_done,
  input  logic         xfer_aborted,
  input  logic [127:0] xfer_answer,
  input  logic         core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4450_5200 + 32'(ENTRIES);

  localparam logic [1:0] TABLE_WRITE = 2'd0;
  localparam logic [1:0] TABLE_READ  = 2'd1;
  localparam logic [1:0] SNAPSHOT    = 2'd2;
  localparam logic [1:0] COUNTER     = 2'd3;

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_STATUS   = 10'h001;
  localparam logic [9:0] ADDR_TBL_CMD  = 10'h008;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h00C;

  logic             ack_q;
  logic [31:0]      rdata_q;
  logic [3:0][31:0] staging;
  logic             command_read;
  logic [7:0]       command_template;
  logic             aborted;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        is_staging;
  logic        is_counter;
  logic        crossing;
  logic [31:0] local_data;

  assign accept     = cfg_req & ~ack_q & ~xfer_request;
  assign is_staging = cfg_addr[9:2] == 8'h01;
  assign is_counter = cfg_addr[9:4] == 6'h01 && cfg_addr[3:0] < 4'd14;

  assign crossing = cfg_write ? (cfg_addr == ADDR_TBL_CMD || cfg_addr == ADDR_SNAPSHOT) : is_counter;

  // local read data
  always_comb begin
    local_data = '0;
    if (cfg_addr == ADDR_ID) begin
      local_data = ID_VALUE;
    end
    if (cfg_addr == ADDR_STATUS) begin
      local_data[0] = core_in_reset;
      local_data[1] = aborted;
    end
    if (is_staging) begin
      local_data = staging[cfg_addr[1:0]];
    end
    if (cfg_addr == ADDR_TBL_CMD) begin
      local_data[31]  = command_read;
      local_data[7:0] = command_template;
    end
  end

  // ---------------------------------------------------------------------------
  // Access completion
  // ---------------------------------------------------------------------------

  assign cfg_ack   = ack_q & rst_n;
  assign cfg_rdata = cfg_ack ? rdata_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q        <= 1'b0;
      rdata_q      <= '0;
      xfer_request <= 1'b0;
      xfer_command <= TABLE_WRITE;
      xfer_index   <= '0;
    end else begin
      ack_q <= 1'b0;

      if (accept && crossing) begin
        xfer_request <= 1'b1;
        if (!cfg_write) begin
          xfer_command <= COUNTER;
          xfer_index   <= {4'd0, cfg_addr[3:0]};
        end else if (cfg_addr == ADDR_SNAPSHOT) begin
          xfer_command <= SNAPSHOT;
        end else begin
          xfer_command <= cfg_wdata[31] ? TABLE_READ : TABLE_WRITE;
          xfer_index   <= cfg_wdata[7:0];
        end
      end

      if (accept && !crossing) begin
        ack_q   <= 1'b1;
        rdata_q <= cfg_write ? '0 : local_data;
      end

      if (xfer_done) begin
        ack_q        <= 1'b1;
        xfer_request <= 1'b0;
        rdata_q      <= '0;
        if (!xfer_aborted && xfer_command == COUNTER) begin
          rdata_q <= xfer_answer[31:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign xfer_row = staging;

  // staging words, loaded by writes and by a table read-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (xfer_done && !xfer_aborted && xfer_command == TABLE_READ) begin
      staging <= xfer_answer;
    end else if (accept && cfg_write && is_staging) begin
      staging[cfg_addr[1:0]] <= cfg_wdata;
    end
  end

  // last command written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read     <= 1'b0;
      command_template <= '0;
    end else if (accept && cfg_write && cfg_addr == ADDR_TBL_CMD) begin
      command_read     <= cfg_wdata[31];
      command_template <= cfg_wdata[7:0];
    end
  end

  // STATUS.ABORTED, write one to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (xfer_done && xfer_aborted) begin
      aborted <= 1'b1;
    end else if (accept && cfg_write && cfg_addr == ADDR_STATUS && cfg_wdata[1]) begin
      aborted <= 1'b0;
    end
  end

endmodule
