// -----------------------------------------------------------------------------
// dpr_emit_table.sv
// Emit-table macros, lookup row and table access port
// -----------------------------------------------------------------------------

module dpr_emit_table #(
  parameter int ENTRIES = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  capture_valid,
  input  logic [7:0]            capture_template,
  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [7:0]            tbl_template,
  input  logic [127:0]          tbl_wrow,
  output logic                  tbl_done,
  output logic [127:0]          tbl_rrow,
  output logic                  tbl_bubble,
  output logic [10*ENTRIES-1:0] row_entries,
  output logic [3:0]            row_count
);

  localparam ROW_USED = 10 * ENTRIES;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ISSUED,
    DONE,
    RELEASE
  } access_state_t;

  access_state_t access_state;

  logic                access;
  logic                ram_ce;
  logic                ram_we;
  logic [7:0]          ram_addr;
  logic [127:0]        ram_rdata;
  logic                read_last;
  logic [ROW_USED-1:0] hold_entries;
  logic [3:0]          hold_count;
  logic                hold_clk;
  logic                readback_load;
  logic                readback_clk;

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  // A captured vector reads in its first cycle, every time. A table access
  // takes the port only in a cycle without that read.
  assign access   = (access_state == WAIT) & ~capture_valid;
  assign ram_ce   = capture_valid | access;
  assign ram_we   = access & tbl_write;
  assign ram_addr = capture_valid ? capture_template : tbl_template;

  dpr_sram_256x64 u_ram_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tbl_wrow[63:0]),
    .rdata (ram_rdata[63:0])
  );

  dpr_sram_256x64 u_ram_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tbl_wrow[127:64]),
    .rdata (ram_rdata[127:64])
  );

  // ---------------------------------------------------------------------------
  // Lookup row
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= capture_valid;
    end
  end

  // The macro output is valid only in the cycle after a read, so it is
  // copied then whether or not the path moves on, and used from the copy
  // while the path is held.
  dpr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entries <= ram_rdata[ROW_USED-1:0];
    hold_count   <= ram_rdata[123:120];
  end

  assign row_entries = read_last ? ram_rdata[ROW_USED-1:0] : hold_entries;
  assign row_count   = read_last ? ram_rdata[123:120] : hold_count;

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= IDLE;
    end else begin
      case (access_state)
        IDLE: begin
          if (tbl_req) begin
            access_state <= WAIT;
          end
        end
        WAIT: begin
          if (access) begin
            access_state <= ISSUED;
          end
        end
        ISSUED: begin
          access_state <= DONE;
        end
        DONE: begin
          access_state <= RELEASE;
        end
        default: begin
          if (!tbl_req) begin
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  // One cycle of hv_ready low, so the port is free at most two cycles later
  // even when a vector arrives every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_bubble <= 1'b0;
    end else begin
      tbl_bubble <= (access_state == IDLE) & tbl_req;
    end
  end

  assign tbl_done = (access_state == DONE);

  // read-back row
  assign readback_load = (access_state == ISSUED) & ~tbl_write;

  dpr_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    tbl_rrow <= ram_rdata;
  end

endmodule
