// -----------------------------------------------------------------------------
// dpr.sv
// Egress packet deparser, top level
// -----------------------------------------------------------------------------
module dpr #(
  parameter int ENTRIES = 10
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,

  input  logic          hv_valid,
  output logic          hv_ready,
  input  logic [1023:0] hv_data,
  input  logic [15:0]   hv_hdr_valid,
  input  logic [7:0]    hv_template,

  input  logic          pl_tvalid,
  output logic          pl_tready,
  input  logic [511:0]  pl_tdata,
  input  logic [63:0]   pl_tkeep,
  input  logic          pl_tlast,

  output logic          eg_tvalid,
  input  logic          eg_tready,
  output logic [511:0]  eg_tdata,
  output logic [63:0]   eg_tkeep,
  output logic          eg_tlast,

  input  logic          rc_in_valid,
  input  logic [511:0]  rc_in_data,
  output logic          rc_out_valid,
  output logic [511:0]  rc_out_data,

  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [9:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  dpr_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  dpr_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Header path
  // ---------------------------------------------------------------------------
  logic                        admit_next;
  logic                        tbl_bubble;
  logic                        capture_valid;
  logic [1023:0]               capture_data;
  logic [15:0]                 capture_hdr_valid;
  logic [7:0]                  capture_template;
  logic [10*ENTRIES-1:0]       row_entries;
  logic [3:0]                  row_count;
  logic [5:1]                  stage_load;
  logic [16*ENTRIES-1:0]       slot_select;
  logic [4*ENTRIES-1:0]        group_select;
  logic [16*ENTRIES-1:0]       place_select;
  logic [ENTRIES*ENTRIES-1:0]  pack_select;
  logic [ENTRIES*ENTRIES-1:0]  spill_select;
  logic [6:0]                  stack_length;
  logic [64*ENTRIES-1:0]       gathered;
  logic [64*ENTRIES-1:0]       stack_data;

  logic                        tbl_req;
  logic                        tbl_write;
  logic [7:0]                  tbl_template;
  logic [127:0]                tbl_wrow;
  logic                        tbl_done;
  logic [127:0]                tbl_rrow;

  logic                        stk_valid;
  logic                        stk_pop;
  logic [64*ENTRIES-1:0]       stk_data;
  logic [6:0]                  stk_length;

  logic                        ev_hv_accept;
  logic                        ev_hv_stall;

  dpr_hv_in u_hv_in (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .hv_valid          (hv_valid),
    .hv_ready          (hv_ready),
    .hv_data           (hv_data),
    .hv_hdr_valid      (hv_hdr_valid),
    .hv_template       (hv_template),
    .admit_next        (admit_next),
    .tbl_bubble        (tbl_bubble),
    .capture_valid     (capture_valid),
    .capture_data      (capture_data),
    .capture_hdr_valid (capture_hdr_valid),
    .capture_template  (capture_template),
    .ev_hv_accept      (ev_hv_accept),
    .ev_hv_stall       (ev_hv_stall)
  );

  dpr_emit_table #(.ENTRIES(ENTRIES)) u_emit_table (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .capture_valid    (capture_valid),
    .capture_template (capture_template),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_template     (tbl_template),
    .tbl_wrow         (tbl_wrow),
    .tbl_done         (tbl_done),
    .tbl_rrow         (tbl_rrow),
    .tbl_bubble       (tbl_bubble),
    .row_entries      (row_entries),
    .row_count        (row_count)
  );

  dpr_entry_decode #(.ENTRIES(ENTRIES)) u_entry_decode (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .stage_load        (stage_load),
    .capture_hdr_valid (capture_hdr_valid),
    .row_entries       (row_entries),
    .row_count         (row_count),
    .slot_select       (slot_select),
    .group_select      (group_select),
    .place_select      (place_select),
    .pack_select       (pack_select),
    .spill_select      (spill_select),
    .stack_length      (stack_length)
  );

  dpr_slot_xbar #(.ENTRIES(ENTRIES)) u_slot_xbar (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stage_load   (stage_load[4:1]),
    .capture_data (capture_data),
    .slot_select  (slot_select),
    .group_select (group_select),
    .gathered     (gathered)
  );

  dpr_compact #(.ENTRIES(ENTRIES)) u_compact (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stage_load   (stage_load[5]),
    .gathered     (gathered),
    .place_select (place_select),
    .pack_select  (pack_select),
    .spill_select (spill_select),
    .stack_data   (stack_data)
  );

  dpr_stack_fifo #(.ENTRIES(ENTRIES)) u_stack_fifo (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .admit_next    (admit_next),
    .stage_load    (stage_load),
    .stack_data    (stack_data),
    .stack_length  (stack_length),
    .stk_valid     (stk_valid),
    .stk_pop       (stk_pop),
    .stk_data      (stk_data),
    .stk_length    (stk_length)
  );

  // ---------------------------------------------------------------------------
  // Payload path and beat assembly
  // ---------------------------------------------------------------------------
  logic         pq_valid;
  logic         pq_pop;
  logic [511:0] pq_data;
  logic         pq_last;
  logic [6:0]   pq_bytes;

  logic         ev_pl_beat;
  logic         ev_pl_stall;
  logic         ev_malformed;
  logic         ev_eg_beat;
  logic         ev_eg_packet;
  logic         ev_eg_stall;

  dpr_payload_queue u_payload_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .pl_tvalid    (pl_tvalid),
    .pl_tready    (pl_tready),
    .pl_tdata     (pl_tdata),
    .pl_tkeep     (pl_tkeep),
    .pl_tlast     (pl_tlast),
    .pq_valid     (pq_valid),
    .pq_pop       (pq_pop),
    .pq_data      (pq_data),
    .pq_last      (pq_last),
    .pq_bytes     (pq_bytes),
    .ev_pl_beat   (ev_pl_beat),
    .ev_pl_stall  (ev_pl_stall),
    .ev_malformed (ev_malformed)
  );

  dpr_beat_asm #(.ENTRIES(ENTRIES)) u_beat_asm (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .stk_valid    (stk_valid),
    .stk_pop      (stk_pop),
    .stk_data     (stk_data),
    .stk_length   (stk_length),
    .pq_valid     (pq_valid),
    .pq_pop       (pq_pop),
    .pq_data      (pq_data),
    .pq_last      (pq_last),
    .pq_bytes     (pq_bytes),
    .eg_tvalid    (eg_tvalid),
    .eg_tready    (eg_tready),
    .eg_tdata     (eg_tdata),
    .eg_tkeep     (eg_tkeep),
    .eg_tlast     (eg_tlast),
    .ev_eg_beat   (ev_eg_beat),
    .ev_eg_packet (ev_eg_packet),
    .ev_eg_stall  (ev_eg_stall)
  );

  // ---------------------------------------------------------------------------
  // Recirculation pass-through
  // ---------------------------------------------------------------------------
  dpr_recirc u_recirc (
    .clk          (core_clk),
    .rc_in_valid  (rc_in_valid),
    .rc_in_data   (rc_in_data),
    .rc_out_valid (rc_out_valid),
    .rc_out_data  (rc_out_data)
  );

  // ---------------------------------------------------------------------------
  // Register port, crossing and counters
  // ---------------------------------------------------------------------------
  logic         xfer_request;
  logic [1:0]   xfer_command;
  logic [7:0]   xfer_index;
  logic [127:0] xfer_row;
  logic         xfer_done;
  logic         xfer_aborted;
  logic [127:0] xfer_answer;
  logic         core_in_reset;

  logic         cnt_snapshot;
  logic [3:0]   cnt_word;
  logic [31:0]  cnt_word_data;

  dpr_cfg #(.ENTRIES(ENTRIES)) u_cfg (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_sync_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .xfer_request  (xfer_request),
    .xfer_command  (xfer_command),
    .xfer_index    (xfer_index),
    .xfer_row      (xfer_row),
    .xfer_done     (xfer_done),
    .xfer_aborted  (xfer_aborted),
    .xfer_answer   (xfer_answer),
    .core_in_reset (core_in_reset)
  );

  dpr_cfg_cdc u_cfg_cdc (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_sync_n),
    .xfer_request  (xfer_request),
    .xfer_command  (xfer_command),
    .xfer_index    (xfer_index),
    .xfer_row      (xfer_row),
    .xfer_done     (xfer_done),
    .xfer_aborted  (xfer_aborted),
    .xfer_answer   (xfer_answer),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_template  (tbl_template),
    .tbl_wrow      (tbl_wrow),
    .tbl_done      (tbl_done),
    .tbl_rrow      (tbl_rrow),
    .snapshot      (cnt_snapshot),
    .word          (cnt_word),
    .word_data     (cnt_word_data)
  );

  dpr_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .ev_hv_accept (ev_hv_accept),
    .ev_hv_stall  (ev_hv_stall),
    .ev_pl_beat   (ev_pl_beat),
    .ev_pl_stall  (ev_pl_stall),
    .ev_malformed (ev_malformed),
    .ev_eg_beat   (ev_eg_beat),
    .ev_eg_packet (ev_eg_packet),
    .ev_eg_stall  (ev_eg_stall),
    .snapshot     (cnt_snapshot),
    .word         (cnt_word),
    .word_data    (cnt_word_data)
  );

endmodule
