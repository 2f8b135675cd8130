// -----------------------------------------------------------------------------
// dpr_tb.sv
// Self-checking top-level testbench of the deparser
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module dpr_tb;

  import dpr_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int  LATENCY_LIMIT      = 11;
  localparam int  READY_RISE_LIMIT   = 4;
  localparam int  LOCAL_ACCESS_LIMIT = 4;
  localparam int  CROSS_ACCESS_LIMIT = 24;
  localparam int  ACCESS_TIMEOUT     = 400;
  localparam int  PROGRESS_LIMIT     = 11;
  localparam int  QUEUE_FULL_BEATS   = 128;
  localparam int  IN_RESET_ACK_LIMIT = 16;
  localparam int  HISTORY            = 4096;
  localparam int  MAX_ERRORS         = 5;
  localparam real CFG_PERIOD         = 4.0;
  localparam real CFG_DRIVE          = 1.0;
  localparam real RESET_MARGIN       = 48.0;
  localparam real SLOW_CORE_PERIOD   = 3.96;

  // Generator kinds
  localparam int HDR_RANDOM   = 0;
  localparam int HDR_WORKLOAD = 1;
  localparam int HDR_ALL      = 2;
  localparam int HDR_EXTREME  = 3;
  localparam int HDR_NONE     = 4;

  localparam int PKT_RANDOM  = 0;
  localparam int PKT_IMIX    = 1;
  localparam int PKT_SMALL   = 2;
  localparam int PKT_EXTREME = 3;

  localparam int EG_ALWAYS = 0;
  localparam int EG_RANDOM = 1;
  localparam int EG_HOLDS  = 2;
  localparam int EG_NEVER  = 3;

  localparam int RC_RANDOM = 0;
  localparam int RC_SPARSE = 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic          core_clk;
  logic          core_rst_n;
  logic          cfg_clk;
  logic          cfg_rst_n;
  logic          hv_valid;
  logic          hv_ready;
  logic [1023:0] hv_data;
  logic [15:0]   hv_hdr_valid;
  logic [7:0]    hv_template;
  logic          pl_tvalid;
  logic          pl_tready;
  logic [511:0]  pl_tdata;
  logic [63:0]   pl_tkeep;
  logic          pl_tlast;
  logic          eg_tvalid;
  logic          eg_tready;
  logic [511:0]  eg_tdata;
  logic [63:0]   eg_tkeep;
  logic          eg_tlast;
  logic          rc_in_valid;
  logic [511:0]  rc_in_data;
  logic          rc_out_valid;
  logic [511:0]  rc_out_data;
  logic          cfg_req;
  logic          cfg_write;
  logic [9:0]    cfg_addr;
  logic [31:0]   cfg_wdata;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;

  dpr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .hv_valid     (hv_valid),
    .hv_ready     (hv_ready),
    .hv_data      (hv_data),
    .hv_hdr_valid (hv_hdr_valid),
    .hv_template  (hv_template),
    .pl_tvalid    (pl_tvalid),
    .pl_tready    (pl_tready),
    .pl_tdata     (pl_tdata),
    .pl_tkeep     (pl_tkeep),
    .pl_tlast     (pl_tlast),
    .eg_tvalid    (eg_tvalid),
    .eg_tready    (eg_tready),
    .eg_tdata     (eg_tdata),
    .eg_tkeep     (eg_tkeep),
    .eg_tlast     (eg_tlast),
    .rc_in_valid  (rc_in_valid),
    .rc_in_data   (rc_in_data),
    .rc_out_valid (rc_out_valid),
    .rc_out_data  (rc_out_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         core_drive;
  int          errors;
  bit          finished;
  longint      core_cycle;
  int          entries;

  function automatic void end_run();
    if (errors == 0 && !finished) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    finished = 1'b1;
    $finish(0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR [%s] core cycle %0d at %0.3f ns: %s", test_name, core_cycle, $realtime, message);
    if (errors >= MAX_ERRORS || finished) begin
      end_run();
    end
  endfunction

  function automatic int percent();
    return int'($urandom_range(99, 0));
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic bit [1023:0] random_vector();
    bit [1023:0] value;
    for (int w = 0; w < 32; w++) begin
      value[32*w +: 32] = $urandom();
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------
  // Emit-table shadow
  bit [127:0]    table_row [256];
  bit [127:0]    table_next [256];
  bit            table_window [256];
  bit            table_unsure [256];
  bit            table_known [256];
  bit [7:0]      active_templates[$];
  int            template_uses [256];
  bit [7:0]      workload_templates[$];

  // Header vectors and payload packets waiting for the egress
  header_record  header_queue[$];
  payload_packet payload_queue[$];
  payload_packet payload_open;
  int            payload_queue_beats;
  int            headers_since_reset;
  int            payloads_since_reset;
  int            out_position;
  int            out_beat;
  bit            out_started;
  bit [1:0]      out_live;
  longint        last_out_cycle;
  longint        header_empty_cycle;

  // Counters, low counts only definite events and high also possible ones
  longint        count_low [COUNTERS];
  longint        count_high [COUNTERS];
  realtime       history_time [HISTORY];
  longint        history_low [HISTORY][COUNTERS];
  longint        history_high [HISTORY][COUNTERS];

  // Register shadows
  longint        snapshot_value [COUNTERS];
  longint        snapshot_before_reset [COUNTERS];
  bit [127:0]    staging;
  bit            staging_known;
  bit [31:0]     command_shadow;
  bit            command_known;
  int            aborted_state;

  // Reset bookkeeping
  bit            core_checks_on;
  bit            cfg_checks_on;
  int            core_low_cycles;
  int            cfg_low_cycles;
  int            release_age;
  bit            core_reset_event;
  int            core_reset_count;
  realtime       core_reset_fall_time;
  realtime       core_reset_rise_time;
  realtime       cfg_reset_rise_time;
  realtime       core_seen_out_time;
  realtime       core_fall_time;
  realtime       core_fall_period;

  // Egress rule state
  bit            eg_was_held;
  bit [511:0]    eg_held_data;
  bit [63:0]     eg_held_keep;
  bit            eg_held_last;

  // Recirculation history
  bit [512:0]    rc_history [2];
  int            rc_samples;

  // Latency probe
  bit            latency_armed;
  longint        latency_start;
  int            latency_max;
  int            latency_min;
  int            latency_count;

  // Full-rate check
  bit            full_rate_check;
  longint        cleared_lane_beats;
  longint        full_rate_misses;
  bit            count_bubbles;
  longint        trace_from;
  longint        trace_to;
  int            bubble_count;

  // ---------------------------------------------------------------------------
  // Source and sink knobs
  // ---------------------------------------------------------------------------
  bit            junk_when_idle;

  bit            hv_have;
  bit [1023:0]   hv_next_data;
  bit [15:0]     hv_next_valid;
  bit [7:0]      hv_next_template;
  int            hv_credit;
  int            hv_created;
  int            hv_gap;
  int            hv_kind;
  bit            hv_fired;
  bit            hv_restart;
  header_step    hv_script[$];
  int            hv_script_wait[$];
  bit            hv_next_mark;
  longint        hv_mark_cycle;
  longint        hv_mark_accepted;

  source_packet  pl_packet;
  int            pl_index;
  bit            pl_showing;
  int            pl_credit;
  int            pl_created;
  int            pl_gap;
  int            pl_kind;
  int            pl_small_max;
  int            pl_malformed_percent;
  int            pl_malformed_kind;
  bit            pl_malformed_tail;
  bit            pl_fired;
  bit            pl_restart;
  int            pl_script_length[$];
  bit [63:0]     pl_script_keep[$];
  int            pl_pause_beat;
  int            pl_pause_left;

  int            eg_kind;
  int            eg_ready_percent;
  int            eg_hold_cycles;
  int            eg_run_min;
  int            eg_run_max;
  int            eg_phase_left;
  bit            eg_phase_high;
  int            eg_stall_offset;
  int            eg_stall_cycles;

  int            rc_kind;

  // ---------------------------------------------------------------------------
  // Register port master state
  // ---------------------------------------------------------------------------
  bit            cfg_busy;
  bit            cfg_first_cycle;
  bit            cfg_ack_before;
  realtime       cfg_last_drive;
  realtime       access_request_time;
  realtime       access_ack_time;
  int            access_cycles;
  bit            access_abandoned;
  bit            access_after_cfg_reset;
  bit [31:0]     access_rdata;
  int            hook_template;
  bit [127:0]    hook_row;
  int            table_access_max;
  int            table_access_count;
  int            table_access_held;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The period is read again in every cycle, so that a run can slow the clock.
  task automatic core_clock_loop();
    int period_ps;
    forever begin
      period_ps = int'(core_period * 1000.0 + 0.5);
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic cfg_clock_loop();
    #(1.3);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Core reference: reset
  // ---------------------------------------------------------------------------
  function automatic void clear_core_reference();
    header_queue.delete();
    payload_queue.delete();
    payload_open = null;
    payload_queue_beats = 0;
    headers_since_reset = 0;
    payloads_since_reset = 0;
    out_position = 0;
    out_beat = 0;
    out_started = 1'b0;
    out_live = 2'b00;
    last_out_cycle = core_cycle;
    header_empty_cycle = core_cycle;
    eg_was_held = 1'b0;
    latency_armed = 1'b0;
    for (int k = 0; k < COUNTERS; k++) begin
      count_low[k] = 0;
      count_high[k] = 0;
      if (snapshot_value[k] != 0) begin
        snapshot_before_reset[k] = snapshot_value[k];
      end
      snapshot_value[k] = 0;
    end
    hv_restart = 1'b1;
    pl_restart = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reference: accepted header vector
  // ---------------------------------------------------------------------------
  function automatic void accept_header();
    header_record record;
    bit [7:0]     template_id;
    template_id = hv_template;
    record = new();
    record.data = hv_data;
    record.valid = hv_hdr_valid;
    record.template_id = template_id;
    record.cycle = core_cycle;
    record.number = headers_since_reset;
    headers_since_reset++;
    template_uses[template_id]++;
    if (!table_known[template_id] && !table_unsure[template_id]) begin
      fail($sformatf("bench drove template %02x that was never written", template_id));
    end
    record.row_old = table_row[template_id];
    record.row_new = table_next[template_id];
    record.two_rows = table_window[template_id] || table_unsure[template_id];
    record.build(entries);
    header_queue.push_back(record);
    if (hv_next_mark) begin
      hv_mark_accepted = core_cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reference: accepted payload beat
  // ---------------------------------------------------------------------------
  function automatic void accept_beat();
    int bytes;
    if (payload_open == null) begin
      payload_open = new();
      payload_open.number = payloads_since_reset;
      payloads_since_reset++;
      payload_queue.push_back(payload_open);
    end
    bytes = beat_bytes(pl_tkeep, pl_tlast);
    for (int i = 0; i < bytes; i++) begin
      payload_open.bytes.push_back(pl_tdata[8*i +: 8]);
    end
    payload_open.beat_end.push_back(payload_open.bytes.size());
    payload_open.beat_cycle.push_back(core_cycle);
    payload_queue_beats++;
    if (pl_tlast) begin
      payload_open.complete = 1'b1;
      payload_open = null;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  // The queue clears the lanes of a last payload beat above its byte count.
  // Where the output beat holds that beat's first byte and no extra tail
  // follows, lanes above eg_tkeep therefore leave as zeros.
  function automatic int last_beat_start(input payload_packet packet);
    int beats;
    beats = packet.beat_end.size();
    return (beats > 1) ? packet.beat_end[beats - 2] : 0;
  endfunction

  function automatic bit last_beat_starts_here(input int header_bytes, input payload_packet packet);
    return header_bytes + last_beat_start(packet) >= out_position;
  endfunction

  function automatic string candidate_mismatch(input byte_queue_t stack, input payload_packet packet,
                                               input int bytes);
    int       header_bytes;
    int       payload_bytes;
    bit       complete;
    int       total;
    int       position;
    bit [7:0] expected;
    bit [7:0] seen;
    header_bytes = stack.size();
    payload_bytes = (packet != null) ? packet.bytes.size() : 0;
    complete = (packet != null) && packet.complete;
    total = header_bytes + payload_bytes;
    if (eg_tlast) begin
      if (!complete) begin
        return $sformatf("eg_tlast after %0d bytes, but the payload packet has not ended (%0d bytes so far, header %0d)",
                         out_position + bytes, payload_bytes, header_bytes);
      end
      if (out_position + bytes != total) begin
        return $sformatf("eg_tlast after %0d bytes, expected a packet of %0d bytes (header %0d, payload %0d)",
                         out_position + bytes, total, header_bytes, payload_bytes);
      end
    end else if (complete && out_position + 64 >= total) begin
      return $sformatf("eg_tlast missing on the beat ending at byte %0d of a %0d-byte packet (header %0d)",
                       out_position + 64, total, header_bytes);
    end
    for (int i = 0; i < bytes; i++) begin
      position = out_position + i;
      seen = eg_tdata[8*i +: 8];
      if (position < header_bytes) begin
        expected = stack[position];
      end else if (position - header_bytes < payload_bytes) begin
        expected = packet.bytes[position - header_bytes];
      end else begin
        return $sformatf("byte %0d sent before its payload byte was accepted (header %0d, payload %0d so far)",
                         position, header_bytes, payload_bytes);
      end
      if (seen != expected) begin
        return $sformatf("byte %0d (lane %0d) is %02x, expected %02x from the %s (header length %0d)",
                         position, i, seen, expected, position < header_bytes ? "header stack" : "payload",
                         header_bytes);
      end
    end
    if (eg_tlast && complete && last_beat_starts_here(header_bytes, packet)) begin
      for (int lane = bytes; lane < 64; lane++) begin
        if (eg_tdata[8*lane +: 8] != 8'h00) begin
          return $sformatf("lane %0d above eg_tkeep is %02x, expected the cleared lane of a last payload beat of %0d bytes",
                           lane, eg_tdata[8*lane +: 8], packet.bytes.size() - last_beat_start(packet));
        end
      end
    end
    return "";
  endfunction

  function automatic void score_beat();
    header_record  header;
    payload_packet packet;
    int            bytes;
    string         reason_old;
    string         reason_new;
    if (header_queue.size() == 0) begin
      fail("output beat with no header vector waiting");
      return;
    end
    header = header_queue[0];
    packet = (payload_queue.size() > 0) ? payload_queue[0] : null;
    if (!out_started) begin
      out_started = 1'b1;
      out_live = header.two_rows ? 2'b11 : 2'b01;
      out_position = 0;
      out_beat = 0;
    end
    bytes = eg_tlast ? keep_run(eg_tkeep) : 64;
    if (eg_tlast && bytes < 64 && packet != null && packet.complete
        && last_beat_starts_here(header.stack_old.size(), packet)) begin
      cleared_lane_beats++;
    end
    reason_old = "";
    reason_new = "";
    if (out_live[0]) begin
      reason_old = candidate_mismatch(header.stack_old, packet, bytes);
      if (reason_old != "") begin
        out_live[0] = 1'b0;
      end
    end
    if (out_live[1]) begin
      reason_new = candidate_mismatch(header.stack_new, packet, bytes);
      if (reason_new != "") begin
        out_live[1] = 1'b0;
      end
    end
    if (out_live == 2'b00) begin
      fail($sformatf("packet %0d (template %02x, valid %04x), beat %0d: %s%s", header.number,
                     header.template_id, header.valid, out_beat,
                     reason_old != "" ? reason_old : "old row ruled out earlier",
                     header.two_rows ? {"; with the new row: ", reason_new} : ""));
      out_live = header.two_rows ? 2'b11 : 2'b01;
    end
    out_position += bytes;
    out_beat++;
    last_out_cycle = core_cycle;
    if (eg_tlast && packet != null) begin
      payload_queue_beats -= packet.beat_end.size();
      void'(header_queue.pop_front());
      void'(payload_queue.pop_front());
      out_started = 1'b0;
      out_position = 0;
      if (header_queue.size() == 0) begin
        header_empty_cycle = core_cycle;
      end
    end
  endfunction

  // Header length of the front packet under its first live row
  function automatic int front_header_bytes();
    header_record header;
    header = header_queue[0];
    if (out_started && !out_live[0] && out_live[1]) begin
      return header.stack_new.size();
    end
    return header.stack_old.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Egress rules checked in every cycle
  // ---------------------------------------------------------------------------
  function automatic void check_egress_rules();
    if (eg_was_held) begin
      if (eg_tvalid !== 1'b1) begin
        fail("eg_tvalid fell before eg_tready took the beat");
      end else if (eg_tdata !== eg_held_data || eg_tkeep !== eg_held_keep || eg_tlast !== eg_held_last) begin
        fail("eg_tdata, eg_tkeep or eg_tlast changed while the beat waited for eg_tready");
      end
    end
    if (eg_tvalid === 1'b1) begin
      if (eg_tlast === 1'b1) begin
        if (!keep_is_prefix(eg_tkeep)) begin
          fail($sformatf("last beat with eg_tkeep %016x, not contiguous from lane 0", eg_tkeep));
        end
      end else if (eg_tkeep !== {64{1'b1}}) begin
        fail($sformatf("beat before the last with eg_tkeep %016x", eg_tkeep));
      end
      if (header_queue.size() == 0) begin
        fail("eg_tvalid high with no header vector waiting");
      end else if (!out_started && payload_queue.size() == 0) begin
        fail($sformatf("beat 0 of packet %0d presented before its first payload beat was accepted",
                       header_queue[0].number));
      end
    end
    eg_was_held = (eg_tvalid === 1'b1) && (eg_tready !== 1'b1);
    eg_held_data = eg_tdata;
    eg_held_keep = eg_tkeep;
    eg_held_last = eg_tlast;
  endfunction

  // ---------------------------------------------------------------------------
  // An output beat whose bytes have been in for PROGRESS_LIMIT cycles is presented
  // ---------------------------------------------------------------------------
  function automatic void check_output_progress();
    header_record  header;
    payload_packet packet;
    longint        ready_cycle;
    int            header_bytes;
    int            payload_bytes;
    int            last_needed;
    int            beat;
    if (eg_tvalid === 1'b1 || eg_tready !== 1'b1 || header_queue.size() == 0) begin
      return;
    end
    header = header_queue[0];
    packet = (payload_queue.size() > 0) ? payload_queue[0] : null;
    ready_cycle = header.cycle;

    // Beat 0 waits for the first payload beat, even when it holds header bytes only.
    if (!out_started) begin
      if (packet == null || packet.beat_cycle.size() == 0) begin
        return;
      end
      if (packet.beat_cycle[0] > ready_cycle) begin
        ready_cycle = packet.beat_cycle[0];
      end
    end

    for (int candidate = 0; candidate < 2; candidate++) begin
      if (candidate == 1 && !header.two_rows) begin
        break;
      end
      if (out_started && !out_live[candidate]) begin
        continue;
      end
      header_bytes = (candidate == 0) ? header.stack_old.size() : header.stack_new.size();
      payload_bytes = (packet != null) ? packet.bytes.size() : 0;
      last_needed = out_position + 63;
      if (packet != null && packet.complete && last_needed > header_bytes + payload_bytes - 1) begin
        last_needed = header_bytes + payload_bytes - 1;
      end
      last_needed -= header_bytes;
      if (last_needed >= 0) begin
        if (packet == null) begin
          return;
        end
        beat = packet.beat_of(last_needed);
        if (beat < 0) begin
          return;
        end
        if (packet.beat_cycle[beat] > ready_cycle) begin
          ready_cycle = packet.beat_cycle[beat];
        end
      end
    end
    if (core_cycle - ready_cycle >= PROGRESS_LIMIT) begin
      fail($sformatf("eg_tvalid low, although beat %0d of packet %0d has had its bytes since cycle %0d (header %0d bytes accepted in cycle %0d, payload %0d bytes in %0d beats, %s, last beat out in cycle %0d)",
                     out_started ? out_beat : 0, header.number, ready_cycle, header.stack_old.size(), header.cycle,
                     packet != null ? packet.bytes.size() : 0, packet != null ? packet.beat_end.size() : 0,
                     (packet != null && packet.complete) ? "complete" : "open", last_out_cycle));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // pl_tready may fall only with a full queue
  // ---------------------------------------------------------------------------
  function automatic void check_queue_ready();
    int held;
    int done;
    if (pl_tready === 1'b1 || release_age <= READY_RISE_LIMIT) begin
      return;
    end
    held = payload_queue_beats;
    if (out_started && payload_queue.size() > 0) begin
      done = out_position - front_header_bytes();
      if (done > 0) begin
        held -= payload_queue[0].beats_done(done);
      end
    end
    if (held < QUEUE_FULL_BEATS) begin
      fail($sformatf("pl_tready low with only %0d payload beats held", held));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Recirculation: rc_out in cycle t equals rc_in in cycle t - 2
  // ---------------------------------------------------------------------------
  function automatic void check_recirculation();
    bit [512:0] seen_in;
    bit [512:0] seen_out;
    seen_in = {rc_in_valid, rc_in_data};
    seen_out = {rc_out_valid, rc_out_data};
    if (rc_samples >= 2 && seen_out !== rc_history[1]) begin
      fail($sformatf("rc_out (valid %b) differs from rc_in two cycles earlier (valid %b), first bad bit %0d",
                     rc_out_valid, rc_history[1][512], first_difference(seen_out, rc_history[1])));
    end
    rc_history[1] = rc_history[0];
    rc_history[0] = seen_in;
    if (rc_samples < 2) begin
      rc_samples++;
    end
  endfunction

  function automatic int first_difference(input bit [512:0] a, input bit [512:0] b);
    for (int i = 0; i < 513; i++) begin
      if (a[i] != b[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain monitor, sampled at the falling edge
  // ---------------------------------------------------------------------------
  function automatic void core_monitor();
    bit     hv_fire;
    bit     pl_fire;
    bit     eg_fire;
    bit     stall_in;
    bit     unsure;

    core_cycle++;
    hv_fired = 1'b0;
    pl_fired = 1'b0;
    check_recirculation();

    // reset
    if (core_rst_n !== 1'b1) begin
      core_low_cycles++;
      if (core_low_cycles >= 2) begin
        core_checks_on = 1'b1;
      end
    end
    if (!core_checks_on) begin
      return;
    end
    if (core_rst_n !== 1'b1 || core_reset_event) begin
      if (core_rst_n !== 1'b1) begin
        if (hv_ready !== 1'b0) begin
          fail("hv_ready high while core_rst_n is low");
        end
        if (pl_tready !== 1'b0) begin
          fail("pl_tready high while core_rst_n is low");
        end
        if (eg_tvalid !== 1'b0) begin
          fail("eg_tvalid high while core_rst_n is low");
        end
      end
      clear_core_reference();
      core_reset_event = 1'b0;
      release_age = -1;
      if (core_rst_n !== 1'b1) begin
        record_history();
        return;
      end
    end
    if (release_age < 1000000) begin
      release_age++;
    end
    unsure = release_age <= READY_RISE_LIMIT;

    // ready after reset
    if (release_age == READY_RISE_LIMIT) begin
      if (pl_tready !== 1'b1) begin
        fail($sformatf("pl_tready still low %0d cycles after core_rst_n rose", READY_RISE_LIMIT));
      end
      if (hv_ready !== 1'b1 && !cfg_busy) begin
        fail($sformatf("hv_ready still low %0d cycles after core_rst_n rose", READY_RISE_LIMIT));
      end
    end

    hv_fire = (hv_valid === 1'b1) && (hv_ready === 1'b1);
    pl_fire = (pl_tvalid === 1'b1) && (pl_tready === 1'b1);
    eg_fire = (eg_tvalid === 1'b1) && (eg_tready === 1'b1);
    stall_in = ((hv_valid === 1'b1) && (hv_ready !== 1'b1)) || ((pl_tvalid === 1'b1) && (pl_tready !== 1'b1));

    // latency probe
    if (latency_armed && eg_tready !== 1'b1 && eg_tvalid !== 1'b1) begin
      latency_armed = 1'b0;
    end
    if (latency_armed) begin
      if (eg_tvalid === 1'b1) begin
        latency_armed = 1'b0;
        latency_count++;
        if (core_cycle - latency_start > latency_max) begin
          latency_max = int'(core_cycle - latency_start);
        end
        if (core_cycle - latency_start < latency_min) begin
          latency_min = int'(core_cycle - latency_start);
        end
      end else if (core_cycle - latency_start >= LATENCY_LIMIT) begin
        latency_armed = 1'b0;
        fail($sformatf("no output beat %0d cycles after the header vector of an idle block (accepted in cycle %0d)",
                       LATENCY_LIMIT, latency_start));
      end
    end

    // full-rate check
    if (full_rate_check && !(hv_fire && pl_fire && eg_fire && eg_tlast === 1'b1)) begin
      full_rate_misses++;
      fail($sformatf("full rate broken: hv %b/%b, pl %b/%b, eg %b/%b last %b",
                     hv_valid, hv_ready, pl_tvalid, pl_tready, eg_tvalid, eg_tready, eg_tlast));
    end

    // trace window for debugging
    if (core_cycle >= trace_from && core_cycle <= trace_to) begin
      $display("trace %0d: hv %b%b pl %b%b last %b keep %016x | eg v%b r%b last %b keep %016x | hq %0d pq %0d pos %0d",
               core_cycle, hv_valid, hv_ready, pl_tvalid, pl_tready, pl_tlast, pl_tkeep, eg_tvalid, eg_tready, eg_tlast,
               eg_tkeep, header_queue.size(), payload_queue.size(), out_position);
    end

    // stream rules
    check_egress_rules();
    check_queue_ready();
    if (count_bubbles && hv_ready !== 1'b1) begin
      bubble_count++;
    end

    // counters
    if (hv_fire) begin
      count_low[CNT_HV_ACCEPTED]++;
      count_high[CNT_HV_ACCEPTED]++;
    end
    if (eg_fire && eg_tlast === 1'b1) begin
      count_low[CNT_PACKETS_OUT]++;
      count_high[CNT_PACKETS_OUT]++;
    end
    if (eg_fire) begin
      count_low[CNT_BEATS_OUT]++;
      count_high[CNT_BEATS_OUT]++;
    end
    if (pl_fire) begin
      count_low[CNT_BEATS_IN]++;
      count_high[CNT_BEATS_IN]++;
    end
    if (stall_in) begin
      if (!unsure) begin
        count_low[CNT_STALLS_IN]++;
      end
      count_high[CNT_STALLS_IN]++;
    end
    if (eg_tvalid === 1'b1 && eg_tready !== 1'b1) begin
      count_low[CNT_STALLS_OUT]++;
      count_high[CNT_STALLS_OUT]++;
    end
    if (pl_fire && beat_malformed(pl_tkeep, pl_tlast)) begin
      count_low[CNT_MALFORMED]++;
      count_high[CNT_MALFORMED]++;
    end
    record_history();

    // transfers
    if (eg_fire) begin
      score_beat();
    end
    if (hv_fire) begin
      accept_header();
    end
    if (pl_fire) begin
      accept_beat();
    end

    // arm the latency probe on an idle block
    if (hv_fire && header_queue.size() == 1 && !out_started && payload_queue.size() == 1
        && core_cycle - header_empty_cycle >= 20 && core_cycle - last_out_cycle >= 20
        && release_age >= 20 && eg_tready === 1'b1) begin
      latency_armed = 1'b1;
      latency_start = core_cycle;
    end

    check_output_progress();

    hv_fired = hv_fire;
    pl_fired = pl_fire;
  endfunction

  function automatic void record_history();
    int slot;
    slot = int'(core_cycle % HISTORY);
    history_time[slot] = $realtime + core_period / 2.0;
    for (int k = 0; k < COUNTERS; k++) begin
      history_low[slot][k] = count_low[k];
      history_high[slot][k] = count_high[k];
    end
  endfunction

  always @(negedge core_clk) begin
    if ($realtime > 0.1 && !finished) begin
      core_monitor();
    end
  end

  always @(negedge core_rst_n) begin
    if ($realtime > 0.1) begin
      core_reset_event = 1'b1;
      core_reset_fall_time = $realtime;
      core_reset_count++;
    end
  end

  always @(negedge core_clk) begin
    core_fall_period = $realtime - core_fall_time;
    core_fall_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    if ($realtime > 0.1) begin
      core_reset_rise_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Header source
  // ---------------------------------------------------------------------------
  function automatic bit [15:0] workload_valid();
    bit [15:0] valid;
    valid = 16'h0001;
    valid[1] = percent() < 30;
    valid[2] = percent() < 60;
    valid[3] = !valid[2];
    valid[4] = percent() < 60;
    valid[5] = !valid[4];
    valid[6] = percent() < 10;
    valid[15:7] = 9'($urandom());
    return valid;
  endfunction

  function automatic void make_header();
    int         roll;
    header_step step;
    hv_next_mark = 1'b0;
    if (hv_script.size() > 0) begin
      step = hv_script.pop_front();
      void'(hv_script_wait.pop_front());
      hv_next_template = step.template_id;
      hv_next_valid = step.valid;
      hv_next_data = random_vector();
      hv_next_mark = step.mark;
      if (step.mark) begin
        hv_mark_cycle = core_cycle + 1;
      end
      return;
    end
    if (hv_kind == HDR_WORKLOAD) begin
      hv_next_template = workload_templates[$urandom_range(workload_templates.size() - 1, 0)];
    end else begin
      hv_next_template = active_templates[$urandom_range(active_templates.size() - 1, 0)];
    end
    hv_next_data = random_vector();
    case (hv_kind)
      HDR_WORKLOAD: hv_next_valid = workload_valid();
      HDR_ALL:      hv_next_valid = 16'hFFFF;
      HDR_NONE:     hv_next_valid = 16'h0000;
      HDR_EXTREME: begin
        roll = percent();
        if (roll < 50) begin
          hv_next_valid = 16'hFFFF;
        end else if (roll < 70) begin
          hv_next_valid = 16'h0000;
        end else begin
          hv_next_valid = 16'($urandom());
        end
      end
      default: begin
        hv_next_valid = 16'($urandom()) | 16'($urandom());
      end
    endcase
  endfunction

  task automatic drive_header();
    if (hv_fired) begin
      hv_fired = 1'b0;
      hv_have = 1'b0;
    end
    if (hv_restart) begin
      hv_restart = 1'b0;
      hv_created = hv_have ? 1 : 0;
    end
    if (!hv_have && hv_credit != 0 && hv_script_wait.size() > 0 && hv_script_wait[0] > 0) begin
      hv_script_wait[0]--;
    end else if (!hv_have && hv_credit != 0 && percent() >= hv_gap) begin
      make_header();
      hv_have = 1'b1;
      hv_created++;
      if (hv_credit > 0) begin
        hv_credit--;
      end
    end
    hv_valid = hv_have;
    if (hv_have) begin
      hv_data = hv_next_data;
      hv_hdr_valid = hv_next_valid;
      hv_template = hv_next_template;
    end else if (junk_when_idle) begin
      hv_data = random_vector();
      hv_hdr_valid = 16'($urandom());
      hv_template = 8'($urandom());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Payload source
  // ---------------------------------------------------------------------------
  function automatic int packet_length();
    int roll;
    if (pl_script_length.size() > 0) begin
      return pl_script_length.pop_front();
    end
    roll = percent();
    case (pl_kind)
      PKT_SMALL: return int'($urandom_range(pl_small_max, 1));
      PKT_IMIX: begin
        if (roll < 58) begin
          return int'($urandom_range(64, 6));
        end else if (roll < 91) begin
          return int'($urandom_range(576, 540));
        end
        return int'($urandom_range(1460, 1400));
      end
      PKT_EXTREME: begin
        case ($urandom_range(9, 0))
          0: return 1;
          1: return 2;
          2: return 63;
          3: return 64;
          4: return 65;
          5: return 128;
          6: return 129;
          7: return int'($urandom_range(64, 1));
          default: return int'($urandom_range(400, 1));
        endcase
      end
      default: begin
        if (roll < 50) begin
          return int'($urandom_range(64, 1));
        end else if (roll < 80) begin
          return int'($urandom_range(512, 65));
        end else if (roll < 98) begin
          return int'($urandom_range(2048, 513));
        end
        return int'($urandom_range(12000, 8200));
      end
    endcase
  endfunction

  // Malformed beats, one kind after another so that every kind is sent
  function automatic void add_malformed(input source_packet packet);
    int         last;
    int         run;
    bit [63:0]  keep;
    last = packet.data.size() - 1;
    case (pl_malformed_tail ? 2 + 3 * (pl_malformed_kind % 2) : pl_malformed_kind % 6)
      0: begin
        if (last == 0) begin
          packet.data.push_front(random_beat());
          packet.keep.push_front({64{1'b1}});
          last++;
        end
        do begin
          keep = {$urandom(), $urandom()};
        end while (keep == {64{1'b1}});
        packet.keep[$urandom_range(last - 1, 0)] = keep;
      end
      1: begin
        if (last == 0) begin
          packet.data.push_front(random_beat());
          packet.keep.push_front({64{1'b1}});
          last++;
        end
        packet.keep[$urandom_range(last - 1, 0)] = 64'd0;
      end
      2: packet.keep[last] = 64'd0;
      3: packet.keep[last] = {$urandom(), $urandom()} & ~64'd1 | 64'h8000_0000_0000_0000;
      4: begin
        run = int'($urandom_range(61, 1));
        keep = prefix_keep(run);
        keep[run + 1 + int'($urandom_range(62 - run, 0))] = 1'b1;
        packet.keep[last] = keep;
      end
      default: packet.keep[last] = 64'h8000_0000_0000_0001;
    endcase
    pl_malformed_kind++;
  endfunction

  function automatic source_packet make_packet();
    source_packet packet;
    int           length;
    int           beats;
    packet = new();

    // one last beat with a scripted keep, no byte zero
    if (pl_script_keep.size() > 0) begin
      packet.data.push_back(random_beat());
      for (int lane = 0; lane < 64; lane++) begin
        if (packet.data[0][8*lane +: 8] == 8'h00) begin
          packet.data[0][8*lane +: 8] = 8'h5A;
        end
      end
      packet.keep.push_back(pl_script_keep.pop_front());
      return packet;
    end

    length = packet_length();
    beats = (length + 63) / 64;
    for (int b = 0; b < beats; b++) begin
      packet.data.push_back(random_beat());
      packet.keep.push_back((b == beats - 1) ? prefix_keep(length - 64 * b) : {64{1'b1}});
    end
    if (percent() < pl_malformed_percent) begin
      add_malformed(packet);
    end
    return packet;
  endfunction

  task automatic drive_payload();
    if (pl_fired) begin
      pl_fired = 1'b0;
      pl_showing = 1'b0;
      pl_index++;
      if (pl_index >= pl_packet.data.size()) begin
        pl_packet = null;
      end
    end
    if (pl_restart) begin
      pl_restart = 1'b0;
      pl_packet = null;
      pl_showing = 1'b0;
      pl_created = 0;
    end
    if (!pl_showing) begin
      if (pl_packet == null && pl_credit != 0) begin
        pl_packet = make_packet();
        pl_index = 0;
        pl_created++;
        if (pl_credit > 0) begin
          pl_credit--;
        end
      end
      if (pl_packet != null && pl_index == pl_pause_beat && pl_pause_left > 0) begin
        pl_pause_left--;
      end else if (pl_packet != null && percent() >= pl_gap) begin
        pl_showing = 1'b1;
      end
    end
    pl_tvalid = pl_showing;
    if (pl_showing) begin
      pl_tdata = pl_packet.data[pl_index];
      pl_tkeep = pl_packet.keep[pl_index];
      pl_tlast = (pl_index == pl_packet.data.size() - 1);
    end else if (junk_when_idle) begin
      pl_tdata = random_beat();
      pl_tkeep = {$urandom(), $urandom()};
      pl_tlast = 1'($urandom());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Egress sink and recirculation driver
  // ---------------------------------------------------------------------------
  task automatic drive_egress();
    case (eg_kind)
      EG_ALWAYS: eg_tready = 1'b1;
      EG_NEVER:  eg_tready = 1'b0;
      EG_RANDOM: eg_tready = percent() < eg_ready_percent;
      default: begin
        if (eg_phase_left <= 0) begin
          eg_phase_high = !eg_phase_high;
          eg_phase_left = eg_phase_high ? int'($urandom_range(eg_run_max, eg_run_min)) : eg_hold_cycles;
        end
        eg_phase_left--;
        eg_tready = eg_phase_high;
      end
    endcase

    // stall placed against the marked header vector
    if (eg_stall_cycles > 0 && core_cycle + 1 >= hv_mark_cycle + eg_stall_offset
        && core_cycle + 1 < hv_mark_cycle + eg_stall_offset + eg_stall_cycles) begin
      eg_tready = 1'b0;
    end
  endtask

  task automatic drive_recirculation();
    if (rc_kind == RC_SPARSE) begin
      rc_in_valid = percent() < 20;
      if (rc_in_valid) begin
        rc_in_data = random_beat();
      end
    end else begin
      rc_in_valid = 1'($urandom());
      rc_in_data = random_beat();
    end
  endtask

  always @(posedge core_clk) begin
    if ($realtime > 0.1 && !finished) begin
      #(core_drive);
      drive_header();
      drive_payload();
      drive_egress();
      drive_recirculation();
    end
  end

  // ---------------------------------------------------------------------------
  // Register port monitor, sampled at the falling edge of cfg_clk
  // ---------------------------------------------------------------------------
  function automatic void cfg_monitor();
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_cycles++;
      if (cfg_low_cycles >= 2) begin
        cfg_checks_on = 1'b1;
      end
    end
    if (!cfg_checks_on) begin
      return;
    end
    if (cfg_rst_n !== 1'b1 && cfg_ack !== 1'b0) begin
      fail("cfg_ack high while cfg_rst_n is low");
    end
    if (cfg_ack === 1'b1 && cfg_req !== 1'b1) begin
      fail("cfg_ack high with no request");
    end
    if (cfg_ack === 1'b1 && cfg_first_cycle) begin
      fail("cfg_ack high in the first cycle of a request");
    end
    if (cfg_ack === 1'b1 && cfg_ack_before) begin
      fail("cfg_ack high in two consecutive cycles");
    end
    if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata is %08x while cfg_ack is low", cfg_rdata));
    end
    cfg_ack_before = cfg_ack === 1'b1;
    cfg_first_cycle = 1'b0;
  endfunction

  always @(negedge cfg_clk) begin
    if ($realtime > 0.1 && !finished) begin
      cfg_monitor();
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------
  // An access may meet a core reset unless STATUS has shown the core out of reset since
  function automatic bit core_reset_near(input realtime start);
    if (core_rst_n !== 1'b1) begin
      return 1'b1;
    end
    if (core_reset_rise_time <= start - RESET_MARGIN) begin
      return 1'b0;
    end
    return !(core_seen_out_time > core_reset_rise_time && start > core_seen_out_time);
  endfunction

  function automatic bit local_access(input bit write, input bit [9:0] address);
    return address == ADDR_ID || address == ADDR_STATUS || (address >= ADDR_TBL_DATA0 && address < ADDR_TBL_DATA0 + 4)
           || (!write && (address == ADDR_TBL_CMD || address == ADDR_CNT_SNAPSHOT));
  endfunction

  function automatic bit crossing_access(input bit write, input bit [9:0] address);
    if (write) begin
      return address == ADDR_TBL_CMD || address == ADDR_CNT_SNAPSHOT;
    end
    return address >= ADDR_CNT_BASE && address < ADDR_CNT_BASE + 2 * COUNTERS;
  endfunction

  // One request held until its cfg_ack, or abandoned by a cfg reset
  task automatic cfg_access(input bit write, input bit [9:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    rdata = 32'd0;
    access_abandoned = 1'b0;
    access_cycles = 0;
    if (cfg_rst_n !== 1'b1) begin
      access_abandoned = 1'b1;
      return;
    end
    if (cfg_last_drive != $realtime) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE);
    end
    if (cfg_rst_n !== 1'b1) begin
      access_abandoned = 1'b1;
      return;
    end
    access_after_cfg_reset = $realtime - cfg_reset_rise_time < 5.0 * CFG_PERIOD;
    if (hook_template >= 0) begin
      table_next[hook_template] = hook_row;
      table_window[hook_template] = 1'b1;
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? wdata : $urandom();
    cfg_first_cycle = 1'b1;
    cfg_busy = 1'b1;
    access_request_time = $realtime;
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        access_abandoned = 1'b1;
        break;
      end
      access_cycles++;
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        access_rdata = cfg_rdata;
        break;
      end
      if (access_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no cfg_ack %0d cfg cycles after a %s of address %03x", ACCESS_TIMEOUT,
                       write ? "write" : "read", address));
        end_run();
      end
    end
    if (!access_abandoned) begin
      @(posedge cfg_clk);
      access_ack_time = $realtime;
    end
    if (hook_template >= 0) begin
      table_window[hook_template] = 1'b0;
      if (access_abandoned || core_reset_near(access_request_time)) begin
        table_unsure[hook_template] = 1'b1;
      end else begin
        table_row[hook_template] = hook_row;
        table_known[hook_template] = 1'b1;
        table_unsure[hook_template] = 1'b0;
      end
      hook_template = -1;
    end
    if (!access_abandoned) begin
      #(CFG_DRIVE);
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = 10'($urandom());
      cfg_wdata = $urandom();
      cfg_last_drive = $realtime;
    end
    cfg_busy = 1'b0;
  endtask

  function automatic void check_access_time(input bit write, input bit [9:0] address);
    int limit;
    if (access_abandoned) begin
      return;
    end
    if (crossing_access(write, address) && core_rst_n !== 1'b1
        && access_request_time > core_reset_fall_time) begin
      if (access_cycles > IN_RESET_ACK_LIMIT) begin
        fail($sformatf("crossing access to %03x presented in a core reset took %0d cfg cycles, limit %0d",
                       address, access_cycles, IN_RESET_ACK_LIMIT));
      end
      return;
    end
    if (!local_access(write, address) && core_reset_near(access_request_time)) begin
      return;
    end
    limit = local_access(write, address) ? LOCAL_ACCESS_LIMIT : CROSS_ACCESS_LIMIT;
    if (access_after_cfg_reset) begin
      limit += 4;
    end
    if (access_cycles > limit) begin
      fail($sformatf("access to address %03x took %0d cfg cycles, limit %0d", address, access_cycles, limit));
    end
  endfunction

  // Write effects on the shadows
  function automatic void note_write(input bit [9:0] address, input bit [31:0] data);
    if (address >= ADDR_TBL_DATA0 && address < ADDR_TBL_DATA0 + 4) begin
      staging[32 * (address - ADDR_TBL_DATA0) +: 32] = data;
    end
    if (address == ADDR_STATUS && data[1]) begin
      aborted_state = 0;
    end
    if (crossing_access(1'b1, address) && core_reset_near(access_request_time)) begin
      if (aborted_state == 0) begin
        aborted_state = 2;
      end
      if (address == ADDR_TBL_CMD) begin
        command_known = 1'b0;
      end
    end else if (address == ADDR_TBL_CMD) begin
      command_shadow = data & CMD_STORED;
      command_known = 1'b1;
    end
  endfunction

  task automatic serve_write(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    cfg_access(1'b1, address, data, rdata);
    if (!access_abandoned) begin
      check_access_time(1'b1, address);
      note_write(address, data);
    end
  endtask

  task automatic serve_read(input bit [9:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
    if (!access_abandoned) begin
      check_access_time(1'b0, address);
    end
  endtask

  // CORE_RESET falls once the core side has resumed, about 18 core_clk cycles
  // after core_rst_n rises, and the cfg side has seen it. At 1.1 GHz ten cfg_clk
  // cycles cover both.
  function automatic real resume_time();
    real core_side;
    core_side = 20.0 * core_period + 4.0 * CFG_PERIOD;
    return (core_side > 10.0 * CFG_PERIOD) ? core_side : 10.0 * CFG_PERIOD;
  endfunction

  function automatic void check_status(input bit [31:0] value);
    int expect_reset;
    expect_reset = 2;
    if (core_rst_n !== 1'b1 && access_request_time - core_reset_fall_time > 4.0 * CFG_PERIOD) begin
      expect_reset = 1;

    // Just after a cfg reset the cfg side has not yet seen the core, so either
    // value is taken there.
    end else if (core_rst_n === 1'b1 && access_request_time - core_reset_rise_time > resume_time()
                 && access_request_time - cfg_reset_rise_time > 10.0 * CFG_PERIOD) begin
      expect_reset = 0;
    end
    if (value[31:2] != 30'd0) begin
      fail($sformatf("STATUS reads %08x, bits above 1 must be zero", value));
    end
    if (expect_reset != 2 && ((value & STATUS_CORE_RESET) != 0) != expect_reset[0]) begin
      fail($sformatf("STATUS.CORE_RESET is %0d with core_rst_n %s", value[0],
                     core_rst_n === 1'b1 ? "high" : "low"));
    end
    if (aborted_state != 2 && value[1] != aborted_state[0]) begin
      fail($sformatf("STATUS.ABORTED is %0d, expected %0d", value[1], aborted_state));
    end
    if (aborted_state == 2) begin
      aborted_state = value[1];
    end
  endfunction

  // Read with the expected value from the shadows
  task automatic serve_read_check(input bit [9:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit        maybe_aborted;
    int        counter;
    serve_read(address, value);
    if (access_abandoned) begin
      return;
    end
    maybe_aborted = crossing_access(1'b0, address) && core_reset_near(access_request_time);
    if (maybe_aborted && aborted_state == 0) begin
      aborted_state = 2;
    end
    if (address == ADDR_ID) begin
      if (value != ID_BASE + entries) begin
        fail($sformatf("ID reads %08x, expected %08x", value, ID_BASE + entries));
      end
    end else if (address == ADDR_STATUS) begin
      check_status(value);
    end else if (address >= ADDR_TBL_DATA0 && address < ADDR_TBL_DATA0 + 4) begin
      expected = staging[32 * (address - ADDR_TBL_DATA0) +: 32];
      if (staging_known && value != expected) begin
        fail($sformatf("TBL_DATA%0d reads %08x, expected %08x", address - ADDR_TBL_DATA0, value, expected));
      end
    end else if (address == ADDR_TBL_CMD) begin
      if (command_known && value != command_shadow) begin
        fail($sformatf("TBL_CMD reads %08x, expected the last command %08x", value, command_shadow));
      end
    end else if (address >= ADDR_CNT_BASE && address < ADDR_CNT_BASE + 2 * COUNTERS) begin
      counter = (address - ADDR_CNT_BASE) / 2;
      expected = address[0] ? 32'(snapshot_value[counter] >> 32) : snapshot_value[counter][31:0];
      if (value != expected && !(maybe_aborted && (value == 0 || value == (address[0]
          ? 32'(snapshot_before_reset[counter] >> 32) : snapshot_before_reset[counter][31:0])))) begin
        fail($sformatf("CNT_%0d_%s reads %08x, expected %08x from the snapshot", counter,
                       address[0] ? "HI" : "LO", value, expected));
      end
    end else if (value != 32'd0) begin
      fail($sformatf("address %03x reads %08x, expected 0", address, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Emit-table access
  // ---------------------------------------------------------------------------
  task automatic note_table_access();
    table_access_count++;
    if (access_cycles > table_access_max) begin
      table_access_max = access_cycles;
    end
    if (eg_tready !== 1'b1 && eg_tvalid === 1'b1) begin
      table_access_held++;
    end
  endtask

  task automatic serve_table_write(input bit [7:0] template_id, input bit [127:0] row);
    for (int w = 0; w < 4; w++) begin
      if (!staging_known || staging[32*w +: 32] != row[32*w +: 32]) begin
        serve_write(ADDR_TBL_DATA0 + 10'(w), row[32*w +: 32]);
        if (access_abandoned) begin
          staging_known = 1'b0;
          return;
        end
      end
    end
    staging_known = 1'b1;
    hook_template = int'(template_id);
    hook_row = row;
    serve_write(ADDR_TBL_CMD, {24'd0, template_id});
    if (!access_abandoned) begin
      note_table_access();
    end
  endtask

  task automatic serve_table_read(input bit [7:0] template_id);
    bit [127:0] row;
    bit [31:0]  word;
    serve_write(ADDR_TBL_CMD, CMD_READ | {24'd0, template_id});
    if (access_abandoned || core_reset_near(access_request_time)) begin
      staging_known = 1'b0;
      return;
    end
    note_table_access();
    for (int w = 0; w < 4; w++) begin
      serve_read(ADDR_TBL_DATA0 + 10'(w), word);
      if (access_abandoned) begin
        staging_known = 1'b0;
        return;
      end
      row[32*w +: 32] = word;
    end
    if (table_unsure[template_id]) begin
      if (row != table_row[template_id] && row != table_next[template_id]) begin
        fail($sformatf("template %02x reads back %032x, neither the old row %032x nor the new %032x",
                       template_id, row, table_row[template_id], table_next[template_id]));
      end
      table_row[template_id] = row;
      table_unsure[template_id] = 1'b0;
      table_known[template_id] = 1'b1;
    end else if (table_known[template_id] && row != table_row[template_id]) begin
      fail($sformatf("template %02x reads back %032x, expected %032x", template_id, row, table_row[template_id]));
    end
    staging = row;
    staging_known = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------
  function automatic bit snapshot_fits(input longint value[COUNTERS], input realtime request_time,
                                       input realtime ack_time, output string why);
    longint first;
    longint last;
    longint upper;
    int     slot;
    int     next_slot;
    bit     fits;
    first = -1;
    last = -1;
    for (longint c = core_cycle; c > core_cycle - HISTORY + 1 && c > 0; c--) begin
      slot = int'(c % HISTORY);
      if (last < 0 && history_time[slot] <= ack_time) begin
        last = c;
      end
      if (history_time[slot] < request_time) begin
        first = c;
        break;
      end
    end
    if (first < 0 || last < 0) begin
      why = "snapshot window is older than the bench history";
      return 1'b0;
    end
    for (longint j = first; j <= last; j++) begin
      slot = int'(j % HISTORY);
      upper = (j + 1 <= last) ? j + 1 : last;
      next_slot = int'(upper % HISTORY);
      fits = 1'b1;
      for (int k = 0; k < COUNTERS; k++) begin
        if (value[k] < history_low[slot][k] || value[k] > history_high[next_slot][k]) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return 1'b1;
      end
    end
    slot = int'(first % HISTORY);
    next_slot = int'(last % HISTORY);
    why = "";
    for (int k = 0; k < COUNTERS; k++) begin
      why = {why, $sformatf(" %0d:%0d[%0d..%0d]", k, value[k], history_low[slot][k], history_high[next_slot][k])};
    end
    return 1'b0;
  endfunction

  task automatic serve_snapshot();
    longint  value [COUNTERS];
    bit [31:0] word;
    realtime request_time;
    realtime ack_time;
    int      resets;
    string   why;
    resets = core_reset_count;
    serve_write(ADDR_CNT_SNAPSHOT, $urandom());
    if (access_abandoned) begin
      return;
    end
    request_time = access_request_time;
    ack_time = access_ack_time;
    for (int k = 0; k < COUNTERS; k++) begin
      serve_read(ADDR_CNT_BASE + 10'(2 * k), word);
      if (access_abandoned) begin
        return;
      end
      value[k] = longint'(word);
      serve_read(ADDR_CNT_BASE + 10'(2 * k + 1), word);
      if (access_abandoned) begin
        return;
      end
      if (word[31:16] != 16'd0) begin
        fail($sformatf("CNT_%0d_HI reads %08x, bits 31:16 must be zero", k, word));
      end
      value[k] |= longint'(word[15:0]) << 32;
    end
    if (core_reset_count != resets || core_reset_near(request_time)) begin
      return;
    end
    if (!snapshot_fits(value, request_time, ack_time, why)) begin
      fail({"counter snapshot outside its window (counter:value[low..high]):", why});
    end
    for (int k = 0; k < COUNTERS; k++) begin
      snapshot_value[k] = value[k];
    end
  endtask


  // ---------------------------------------------------------------------------
  // Register operations, all carried out by one server process
  // ---------------------------------------------------------------------------
  // Every call site only posts its request, so that the simulator does not copy
  // the access sequences into each test.
  localparam int OP_WRITE       = 0;
  localparam int OP_READ        = 1;
  localparam int OP_READ_CHECK  = 2;
  localparam int OP_TABLE_WRITE = 3;
  localparam int OP_TABLE_READ  = 4;
  localparam int OP_SNAPSHOT    = 5;
  localparam int OP_WAIT_CORE   = 6;

  int         op_kind;
  bit [9:0]   op_address;
  bit [31:0]  op_data;
  bit [127:0] op_row;
  bit [31:0]  op_result;
  bit         op_pending;

  task automatic post_op(input int kind, input bit [9:0] address, input bit [31:0] data, input bit [127:0] row);
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_row = row;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic reg_write(input bit [9:0] address, input bit [31:0] data);
    post_op(OP_WRITE, address, data, '0);
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] data);
    post_op(OP_READ, address, 32'd0, '0);
    data = op_result;
  endtask

  task automatic read_check(input bit [9:0] address);
    post_op(OP_READ_CHECK, address, 32'd0, '0);
  endtask

  task automatic table_write(input bit [7:0] template_id, input bit [127:0] row);
    post_op(OP_TABLE_WRITE, 10'(template_id), 32'd0, row);
  endtask

  task automatic table_read(input bit [7:0] template_id);
    post_op(OP_TABLE_READ, 10'(template_id), 32'd0, '0);
  endtask

  task automatic counter_snapshot();
    post_op(OP_SNAPSHOT, 10'd0, 32'd0, '0);
  endtask

  task automatic wait_core_out_of_reset();
    post_op(OP_WAIT_CORE, 10'd0, 32'd0, '0);
  endtask

  initial begin
    op_pending = 1'b0;
    forever begin
      wait (op_pending);
      case (op_kind)
        OP_WRITE:       serve_write(op_address, op_data);
        OP_READ:        serve_read(op_address, op_result);
        OP_READ_CHECK:  serve_read_check(op_address);
        OP_TABLE_WRITE: serve_table_write(op_address[7:0], op_row);
        OP_TABLE_READ:  serve_table_read(op_address[7:0]);
        OP_SNAPSHOT:    serve_snapshot();
        default:        serve_wait_core_out();
      endcase
      op_pending = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * (0.15 + 0.25 * real'($urandom_range(100, 0)) / 100.0));
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period * (0.15 + 0.25 * real'($urandom_range(100, 0)) / 100.0));
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #(CFG_DRIVE);
    cfg_reset_now();
  endtask

  function automatic void cfg_reset_now();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    aborted_state = 0;
    staging = 128'd0;
    staging_known = 1'b1;
    command_shadow = 32'd0;
    command_known = 1'b1;
  endfunction

  // A pulse edge on the falling edge of core_clk, where the monitor samples,
  // is moved 50 ps later, because the sample would then race the reset.
  task automatic core_reset_pulse(input real width);
    while (on_core_fall()) begin
      #(0.05);
    end
    core_rst_n = 1'b0;
    #(width);
    while (on_core_fall()) begin
      #(0.05);
    end
    core_rst_n = 1'b1;
  endtask

  function automatic bit on_core_fall();
    realtime since;
    since = $realtime - core_fall_time;
    return since < 0.02 || (since > core_fall_period - 0.02 && since < core_fall_period + 0.02);
  endfunction

  // The caller may present a request in the same step, so it lands in the first cycle
  task automatic cfg_reset_release(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_DRIVE);
    cfg_rst_n = 1'b1;
    cfg_reset_rise_time = $realtime;
    cfg_last_drive = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Template rows
  // ---------------------------------------------------------------------------
  function automatic bit [127:0] make_row(input int kind);
    return row_maker::make(kind, entries);
  endfunction

  function automatic bit [127:0] workload_row(input int variant);
    return row_maker::workload(variant, entries);
  endfunction

  function automatic bit [7:0] unused_template();
    bit [7:0] id;
    do begin
      id = 8'($urandom());
    end while (table_known[id] || table_unsure[id]);
    return id;
  endfunction

  task automatic add_template(input bit [7:0] id, input bit [127:0] row);
    table_write(id, row);
    active_templates.push_back(id);
  endtask

  task automatic setup_templates(input int kind, input int count);
    for (int i = 0; i < count; i++) begin
      add_template(unused_template(), make_row(kind));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic control
  // ---------------------------------------------------------------------------
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic start_traffic();
    hv_credit = -1;
    pl_credit = -1;
  endtask

  // Stop both sources with as many headers as payload packets, then let all leave
  task automatic drain(input int limit);
    longint start;
    int     difference;
    start = core_cycle;
    if (eg_kind == EG_NEVER) begin
      eg_kind = EG_ALWAYS;
    end
    difference = hv_created - pl_created;
    hv_credit = (difference < 0) ? -difference : 0;
    pl_credit = (difference > 0) ? difference : 0;
    while (hv_credit != 0 || pl_credit != 0 || hv_have || pl_packet != null || header_queue.size() != 0
           || payload_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("drain: %0d headers and %0d payload packets still waiting after %0d cycles",
                       header_queue.size(), payload_queue.size(), limit));
        return;
      end
    end
    wait_core(30);
  endtask

  task automatic wait_idle(input int quiet);
    longint start;
    start = core_cycle;
    while (header_queue.size() != 0 || payload_queue.size() != 0 || hv_have || pl_packet != null
           || core_cycle - last_out_cycle < quiet) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail("block did not become idle");
        return;
      end
    end
  endtask

  task automatic set_traffic(input int header_gap, input int payload_gap, input int egress_kind,
                             input int ready_percent);
    hv_gap = header_gap;
    pl_gap = payload_gap;
    eg_kind = egress_kind;
    eg_ready_percent = ready_percent;
  endtask

  // Queues one header vector, offered after wait_cycles cycles with hv_valid low
  function automatic void script_header(input bit [7:0] template_id, input int wait_cycles, input bit mark);
    header_step step;
    step = new(template_id, 16'hFFFF, mark);
    hv_script.push_back(step);
    hv_script_wait.push_back(wait_cycles);
  endfunction

  function automatic int stack_bytes(input bit [127:0] row);
    byte_queue_t stack;
    stack = header_stack(row, '0, 16'hFFFF, entries);
    return stack.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task automatic init_state();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    hv_valid = 1'b0;
    hv_data = '0;
    hv_hdr_valid = '0;
    hv_template = '0;
    pl_tvalid = 1'b0;
    pl_tdata = '0;
    pl_tkeep = '0;
    pl_tlast = 1'b0;
    eg_tready = 1'b0;
    rc_in_valid = 1'b0;
    rc_in_data = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    finished = 1'b0;
    core_cycle = 0;
    entries = 12;
    for (int t = 0; t < 256; t++) begin
      table_row[t] = '0;
      table_next[t] = '0;
      table_window[t] = 1'b0;
      table_unsure[t] = 1'b0;
      table_known[t] = 1'b0;
      template_uses[t] = 0;
    end
    active_templates.delete();
    workload_templates.delete();
    header_queue.delete();
    payload_queue.delete();
    payload_open = null;
    payload_queue_beats = 0;
    headers_since_reset = 0;
    payloads_since_reset = 0;
    out_position = 0;
    out_beat = 0;
    out_started = 1'b0;
    out_live = 2'b00;
    last_out_cycle = 0;
    header_empty_cycle = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      count_low[k] = 0;
      count_high[k] = 0;
      snapshot_value[k] = 0;
      snapshot_before_reset[k] = 0;
    end
    for (int s = 0; s < HISTORY; s++) begin
      history_time[s] = 0.0;
      for (int k = 0; k < COUNTERS; k++) begin
        history_low[s][k] = 0;
        history_high[s][k] = 0;
      end
    end
    staging = '0;
    staging_known = 1'b0;
    command_shadow = '0;
    command_known = 1'b0;
    aborted_state = 0;
    core_checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    core_low_cycles = 0;
    cfg_low_cycles = 0;
    release_age = -1;
    core_reset_event = 1'b0;
    core_reset_count = 0;
    core_reset_fall_time = 0.0;
    core_reset_rise_time = 0.0;
    cfg_reset_rise_time = -100.0;
    core_seen_out_time = 0.0;
    core_fall_time = 0.0;
    core_fall_period = 1.0;
    eg_was_held = 1'b0;
    eg_held_data = '0;
    eg_held_keep = '0;
    eg_held_last = 1'b0;
    rc_history[0] = '0;
    rc_history[1] = '0;
    rc_samples = 0;
    latency_armed = 1'b0;
    latency_start = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    full_rate_check = 1'b0;
    full_rate_misses = 0;
    cleared_lane_beats = 0;
    count_bubbles = 1'b0;
    bubble_count = 0;
    junk_when_idle = 1'b1;
    hv_have = 1'b0;
    hv_next_data = '0;
    hv_next_valid = '0;
    hv_next_template = '0;
    hv_credit = 0;
    hv_created = 0;
    hv_gap = 0;
    hv_kind = HDR_RANDOM;
    hv_fired = 1'b0;
    hv_restart = 1'b0;
    hv_script.delete();
    hv_script_wait.delete();
    hv_next_mark = 1'b0;
    hv_mark_cycle = -1000;
    hv_mark_accepted = -1000;
    pl_packet = null;
    pl_index = 0;
    pl_showing = 1'b0;
    pl_credit = 0;
    pl_created = 0;
    pl_gap = 0;
    pl_kind = PKT_RANDOM;
    pl_small_max = 64;
    pl_malformed_percent = 0;
    pl_malformed_kind = 0;
    pl_malformed_tail = 1'b0;
    pl_fired = 1'b0;
    pl_restart = 1'b0;
    pl_script_length.delete();
    pl_script_keep.delete();
    pl_pause_beat = -1;
    pl_pause_left = 0;
    eg_kind = EG_ALWAYS;
    eg_ready_percent = 100;
    eg_hold_cycles = 200;
    eg_run_min = 20;
    eg_run_max = 100;
    eg_phase_left = 0;
    eg_phase_high = 1'b0;
    eg_stall_offset = 0;
    eg_stall_cycles = 0;
    rc_kind = RC_RANDOM;
    cfg_busy = 1'b0;
    cfg_first_cycle = 1'b0;
    cfg_ack_before = 1'b0;
    cfg_last_drive = -1.0;
    access_request_time = 0.0;
    access_ack_time = 0.0;
    access_cycles = 0;
    access_abandoned = 1'b0;
    access_after_cfg_reset = 1'b0;
    access_rdata = 32'd0;
    hook_template = -1;
    hook_row = '0;
    table_access_max = 0;
    table_access_count = 0;
    table_access_held = 0;
  endtask

  // Both resets from power-up, then the ID register gives ENTRIES
  task automatic power_on();
    bit [31:0] id;
    #(1.0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_core(24);
    staging = '0;
    staging_known = 1'b1;
    command_known = 1'b1;
    cfg_reset_release(1);
    core_reset_release(2);
    wait_core(8);
    reg_read(ADDR_ID, id);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 8'd10 || id[7:0] > 8'd12) begin
      fail($sformatf("ID reads %08x, expected 4450520A to 4450520C", id));
    end else begin
      entries = int'(id[7:0]);
    end
    read_check(ADDR_STATUS);
  endtask

  // ---------------------------------------------------------------------------
  // Final counter check on an idle block
  // ---------------------------------------------------------------------------
  task automatic final_counters();
    counter_snapshot();
    for (int k = 0; k < COUNTERS; k++) begin
      if (snapshot_value[k] < count_low[k] || snapshot_value[k] > count_high[k]) begin
        fail($sformatf("idle counter %0d is %0d, expected %0d to %0d", k, snapshot_value[k], count_low[k],
                       count_high[k]));
      end
    end
    $display("counters: hv %0d, packets %0d, beats out %0d, beats in %0d, stalls in %0d, stalls out %0d, malformed %0d",
             snapshot_value[0], snapshot_value[1], snapshot_value[2], snapshot_value[3], snapshot_value[4],
             snapshot_value[5], snapshot_value[6]);
  endtask

  // ---------------------------------------------------------------------------
  // Random register traffic used by several runs
  // ---------------------------------------------------------------------------
  task automatic register_traffic_step();
    int roll;
    roll = percent();
    if (roll < 40) begin
      table_write(active_templates[$urandom_range(active_templates.size() - 1, 0)], make_row(ROW_RANDOM));
    end else if (roll < 70) begin
      table_read(active_templates[$urandom_range(active_templates.size() - 1, 0)]);
    end else if (roll < 85) begin
      counter_snapshot();
    end else if (roll < 90) begin
      read_check(ADDR_TBL_CMD);
    end else if (roll < 95) begin
      read_check(ADDR_ID);
    end else begin
      read_check(ADDR_CNT_BASE + 10'($urandom_range(2 * COUNTERS - 1, 0)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    longint beats_start;
    longint cycle_start;
    realtime time_start;
    longint beats;
    longint cycles;
    real    gbps;
    for (int v = 0; v < 4; v++) begin
      bit [7:0] id;
      id = unused_template();
      table_write(id, workload_row(v));
      workload_templates.push_back(id);
    end
    junk_when_idle = 1'b0;
    rc_kind = RC_SPARSE;
    hv_kind = HDR_WORKLOAD;
    pl_kind = PKT_IMIX;
    set_traffic(0, 0, EG_ALWAYS, 100);
    start_traffic();
    wait_core(1000);
    beats_start = count_low[CNT_BEATS_OUT];
    cycle_start = core_cycle;
    time_start = $realtime;
    wait_core(4000);
    beats = count_low[CNT_BEATS_OUT] - beats_start;
    cycles = core_cycle - cycle_start;
    gbps = real'(beats) * 512.0 / (real'(cycles) * core_period);
    $display("FIGURE egress_gbps %0.1f", gbps);
    $display("FIGURE workload_start_ns %0.1f", time_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("workload: %0d beats in %0d cycles at %0.3f ns", beats, cycles, core_period);
    drain(20000);
    final_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: one-beat packets at one header vector per cycle
  // ---------------------------------------------------------------------------
  task automatic test_single_beat();
    int accesses;
    for (int i = 0; i < 6; i++) begin
      add_template(unused_template(), make_row(ROW_SMALL));
    end
    hv_kind = HDR_RANDOM;
    pl_kind = PKT_SMALL;
    pl_small_max = 64 - 32;
    set_traffic(0, 0, EG_ALWAYS, 100);
    start_traffic();
    wait_core(100);
    @(negedge core_clk);
    full_rate_check = 1'b1;
    wait_core(2000);
    @(negedge core_clk);
    full_rate_check = 1'b0;
    $display("FIGURE single_beat_misses %0d", full_rate_misses);

    // table accesses at full header rate, one bubble each at most
    accesses = table_access_count;
    bubble_count = 0;
    count_bubbles = 1'b1;
    for (int i = 0; i < 30; i++) begin
      if (i % 2 == 0) begin
        table_write(active_templates[$urandom_range(active_templates.size() - 1, 0)], make_row(ROW_SMALL));
      end else begin
        table_read(active_templates[$urandom_range(active_templates.size() - 1, 0)]);
      end
    end
    count_bubbles = 1'b0;
    accesses = table_access_count - accesses;
    $display("single: %0d cycles with hv_ready low over %0d table accesses", bubble_count, accesses);
    if (bubble_count > accesses) begin
      fail($sformatf("%0d cycles with hv_ready low for %0d table accesses during traffic", bubble_count, accesses));
    end
    drain(5000);
    final_counters();
    long_count();
  endtask

  // Counters 0 to 3 and 6 pass 2^16 at full rate, so that the upper segments,
  // their carries and the HI words are seen nonzero. A core reset must then
  // clear them. Every payload beat is a malformed one-byte last beat.
  // Counter 0 stops at 0x1_FFFF, so the reset meets its low segment full and
  // must clear that segment's full flag too, or the first vector after it
  // also steps the upper segment.
  // The top segment steps only after 2^32 events, about 3.9 s of core_clk at
  // 1.1 GHz. No register loads or presets a counter and a core reset only
  // clears it, so no run reaches that carry, and the mutant that holds carry[2]
  // of counter 5 (STALLS_OUT) at 0 survives.
  task automatic long_count();
    int packets;
    packets = 32'h1_FFFF - int'(count_low[CNT_HV_ACCEPTED]);
    pl_malformed_percent = 100;
    pl_malformed_tail = 1'b1;
    hv_credit = packets;
    pl_credit = packets;
    wait_core(100);
    @(negedge core_clk);
    full_rate_check = 1'b1;
    wait_core(packets - 400);
    @(negedge core_clk);
    full_rate_check = 1'b0;
    while (hv_credit != 0 || pl_credit != 0) begin
      @(posedge core_clk);
    end
    drain(5000);
    final_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      if (k != CNT_STALLS_IN && k != CNT_STALLS_OUT && snapshot_value[k] < 64'h1_0000) begin
        fail($sformatf("counter %0d reached only %0d in the long run", k, snapshot_value[k]));
      end
    end
    if (snapshot_value[CNT_HV_ACCEPTED] != 64'h1_FFFF) begin
      fail($sformatf("counter 0 is %0x before the core reset, expected 1ffff", snapshot_value[CNT_HV_ACCEPTED]));
    end

    // core reset clears every segment and snapshot
    core_reset_assert();
    core_reset_release(8);
    wait_core_out_of_reset();
    for (int k = 0; k < 2 * COUNTERS; k++) begin
      read_check(ADDR_CNT_BASE + 10'(k));
    end
    pl_malformed_percent = 0;
    hv_credit = 20;
    pl_credit = 20;
    wait_core(100);
    drain(5000);
    final_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: random traffic with back-pressure on every link
  // ---------------------------------------------------------------------------
  task automatic test_random();
    int gaps[4] = '{0, 10, 50, 90};
    int ready[4] = '{100, 90, 50, 10};
    longint phase_end;
    setup_templates(ROW_RANDOM, 6);
    add_template(8'h00, make_row(ROW_RANDOM));
    add_template(8'hFF, make_row(ROW_RANDOM));
    pl_malformed_percent = 5;
    start_traffic();
    for (int phase = 0; phase < 6; phase++) begin
      set_traffic(gaps[$urandom_range(3, 0)], gaps[$urandom_range(3, 0)], EG_RANDOM, ready[$urandom_range(3, 0)]);
      if (phase == 3) begin
        eg_kind = EG_HOLDS;
        eg_hold_cycles = 60;
      end
      phase_end = core_cycle + 1500;
      while (core_cycle < phase_end) begin
        register_traffic_step();
        wait_cfg(int'($urandom_range(10, 0)));
      end
    end
    eg_kind = EG_RANDOM;
    eg_ready_percent = 70;
    drain(20000);
    final_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: largest and empty stacks, every header length, malformed beats
  // ---------------------------------------------------------------------------
  task automatic test_extremes();
    bit [7:0] full;
    bit [7:0] full15;
    bit [7:0] empty;
    bit [7:0] varied;
    bit [7:0] one;
    full = unused_template();
    add_template(full, make_row(ROW_FULL));
    full15 = unused_template();
    add_template(full15, make_row(ROW_FULL15));
    pl_kind = PKT_EXTREME;

    // largest stacks
    hv_kind = HDR_ALL;
    set_traffic(0, 5, EG_RANDOM, 80);
    start_traffic();
    wait_core(1500);
    drain(10000);

    // empty stacks
    empty = unused_template();
    add_template(empty, make_row(ROW_EMPTY));
    hv_kind = HDR_NONE;
    set_traffic(20, 0, EG_RANDOM, 90);
    start_traffic();
    wait_core(800);
    drain(10000);

    // every header length and every tail
    active_templates.delete();
    varied = unused_template();
    add_template(varied, make_row(ROW_VARIED));
    active_templates.push_back(full);
    one = unused_template();
    add_template(one, make_row(ROW_ONE));
    active_templates.push_back(empty);
    hv_kind = HDR_RANDOM;
    pl_malformed_percent = 0;
    set_traffic(0, 0, EG_RANDOM, 95);
    start_traffic();
    wait_core(2500);

    // malformed beats of every kind
    active_templates.push_back(full15);
    hv_kind = HDR_EXTREME;
    pl_kind = PKT_RANDOM;
    pl_malformed_percent = 60;
    set_traffic(10, 10, EG_RANDOM, 70);
    wait_core(2500);
    drain(20000);
    if (pl_malformed_kind < 12) begin
      fail($sformatf("only %0d malformed packets were sent", pl_malformed_kind));
    end
    header_stall_steps();
    cleared_lane_steps();
    final_counters();
  endtask

  // One-beat packets behind stacks of 0, 2 and 8 bytes whose last beat drops
  // lanes at and around lane 55, with and without holes in pl_tkeep. None
  // needs an extra tail beat, so every lane above eg_tkeep must be zero.
  task automatic cleared_lane_steps();
    bit [127:0] rows[3];
    bit [7:0]   ids[3];
    bit [63:0]  keeps[$];
    longint     packets_before;
    longint     checked_before;
    int         packets;

    // stacks of 0, 2 and 8 bytes
    for (int i = 0; i < 3; i++) begin
      rows[i] = row_maker::random_bits();
      rows[i][9:0] = row_maker::entry(int'($urandom_range(15, 0)), int'($urandom_range(15, 0)), (i == 2) ? 4 : 1);
      rows[i][123:120] = (i == 0) ? 4'd0 : 4'd1;
      ids[i] = unused_template();
      table_write(ids[i], rows[i]);
    end

    // kept runs ending below lane 56, then holes at and below lane 55
    keeps = '{prefix_keep(1), prefix_keep(8), prefix_keep(40), prefix_keep(54), prefix_keep(55),
              prefix_keep(55) | 64'hFF00_0000_0000_0000, prefix_keep(40) | 64'h0080_0000_0000_0000,
              prefix_keep(54) | 64'h0080_0000_0000_0000, 64'd0, ~64'd1};

    pl_malformed_percent = 0;
    set_traffic(0, 0, EG_ALWAYS, 100);
    wait_idle(25);
    packets_before = count_low[CNT_PACKETS_OUT];
    checked_before = cleared_lane_beats;
    packets = 0;
    for (int i = 0; i < 3; i++) begin
      foreach (keeps[k]) begin
        pl_script_keep.push_back(keeps[k]);
        script_header(ids[i], 0, 1'b0);
        packets++;
      end
    end
    pl_credit = packets;
    hv_credit = packets;
    while (hv_credit != 0 || pl_credit != 0) begin
      @(posedge core_clk);
    end
    wait_idle(25);
    if (count_low[CNT_PACKETS_OUT] - packets_before != packets
        || cleared_lane_beats - checked_before != packets) begin
      fail($sformatf("cleared lanes: %0d packets left and %0d last beats checked, expected %0d of each",
                     count_low[CNT_PACKETS_OUT] - packets_before, cleared_lane_beats - checked_before, packets));
    end
    $display("cleared lanes: %0d last beats checked, %0d in the run", packets, cleared_lane_beats);
  endtask

  // Vectors of two templates back to back, then eg_tready low for 1 to 3 cycles
  // starting 0 to 6 cycles after the first is accepted. In the busy variant a
  // long packet ahead of them is still leaving, so that the stall holds beats
  // while the two vectors are in the header path.
  task automatic header_stall_steps();
    bit [7:0]   first;
    bit [7:0]   second;
    bit [7:0]   front;
    bit [127:0] row_first;
    bit [127:0] row_second;
    bit [127:0] row_front;
    longint     packets_before;
    int         packets;
    int         cases;
    int         held_cases;
    bit         held;

    // templates
    first = unused_template();
    row_first = make_row(ROW_FULL);
    table_write(first, row_first);
    second = unused_template();
    row_second = row_maker::random_bits();
    row_second[29:0] = {row_maker::entry(14, 0, 3), row_maker::entry(2, 7, 2), row_maker::entry(9, 3, 1)};
    row_second[123:120] = 4'd3;
    table_write(second, row_second);
    front = unused_template();
    row_front = make_row(ROW_ONE);
    table_write(front, row_front);
    $display("header stall: templates %02x (%0d header bytes) and %02x (%0d header bytes)", first,
             stack_bytes(row_first), second, stack_bytes(row_second));

    pl_malformed_percent = 0;
    set_traffic(0, 0, EG_ALWAYS, 100);
    cases = 0;
    held_cases = 0;
    for (int busy = 0; busy < 2; busy++) begin
      for (int offset = 0; offset <= 6; offset++) begin
        for (int length = 1; length <= 3; length++) begin
          wait_idle(25);
          packets_before = count_low[CNT_PACKETS_OUT];
          packets = busy ? 3 : 2;

          // payload first, so that each packet may start at once
          if (busy) begin
            pl_script_length.push_back(512);
          end
          pl_script_length.push_back(int'($urandom_range(200, 1)));
          pl_script_length.push_back(int'($urandom_range(200, 1)));
          pl_credit = packets;
          while (pl_credit != 0 || pl_packet != null) begin
            @(posedge core_clk);
          end

          // vectors and the stall
          if (busy) begin
            script_header(front, 0, 1'b0);
          end
          script_header(first, busy ? 7 : 0, 1'b1);
          script_header(second, 0, 1'b0);
          eg_stall_offset = offset;
          eg_stall_cycles = length;
          hv_credit = packets;
          held = 1'b0;
          while (hv_credit != 0 || hv_have || core_cycle <= hv_mark_cycle + offset + length) begin
            @(negedge core_clk);
            if (eg_tvalid === 1'b1 && eg_tready !== 1'b1) begin
              held = 1'b1;
            end
          end
          eg_stall_cycles = 0;
          wait_idle(25);

          if (hv_mark_accepted != hv_mark_cycle) begin
            fail($sformatf("header stall: vector of template %02x accepted in cycle %0d, not in cycle %0d where it was offered",
                           first, hv_mark_accepted, hv_mark_cycle));
          end
          if (count_low[CNT_PACKETS_OUT] - packets_before != packets) begin
            fail($sformatf("header stall (offset %0d, %0d cycles): %0d packets left, expected %0d", offset, length,
                           count_low[CNT_PACKETS_OUT] - packets_before, packets));
          end
          cases++;
          if (held) begin
            held_cases++;
          end
        end
      end
    end
    $display("header stall: %0d cases, %0d of them held an output beat", cases, held_cases);
    if (held_cases < 21) begin
      fail($sformatf("header stall: only %0d cases held an output beat", held_cases));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency limit on an idle block
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    int       probes_before;
    bit [7:0] full;
    bit [7:0] templates[$];
    full = unused_template();
    add_template(full, make_row(ROW_FULL));
    add_template(unused_template(), make_row(ROW_ONE));
    add_template(unused_template(), make_row(ROW_EMPTY));
    add_template(unused_template(), make_row(ROW_RANDOM));
    hv_kind = HDR_EXTREME;
    pl_kind = PKT_RANDOM;
    set_traffic(0, 0, EG_ALWAYS, 100);
    for (int i = 0; i < 36; i++) begin
      wait_idle(25);
      probes_before = latency_count;
      templates = active_templates;
      case (i % 3)
        0: begin
          pl_credit = 1;
          wait_core(int'($urandom_range(12, 1)));
          hv_credit = 1;
        end
        1: begin
          pl_credit = 1;
          hv_credit = 1;
        end
        default: begin
          // long header-only first beat, payload late
          if (i % 2 == 0) begin
            active_templates = '{full};
            hv_kind = HDR_ALL;
          end
          hv_credit = 1;
          wait_core(int'($urandom_range(20, 1)));
          pl_credit = 1;
        end
      endcase
      while (hv_credit != 0 || pl_credit != 0) begin
        @(posedge core_clk);
      end
      active_templates = templates;
      hv_kind = HDR_EXTREME;
      wait_idle(1);
      if (i % 3 != 2 && latency_count == probes_before) begin
        fail($sformatf("latency probe did not arm on an idle block (case %0d)", i % 3));
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency: %0d packets, %0d to %0d cycles", latency_count, latency_min, latency_max);
    payload_pause_steps();
    final_counters();
  endtask

  // A payload pause of 100 cycles after the first beat of a three-beat packet.
  // The packet starts with its first payload beat, so the pause must show as
  // eg_tvalid low inside the output packet.
  task automatic payload_pause_steps();
    bit [7:0]   short_template;
    bit [7:0]   long_template;
    bit [127:0] short_row;
    bit [127:0] long_row;
    bit [7:0]   template_id;
    int         header_bytes;
    int         expected_beats;
    int         cycle;
    int         header_cycle;
    int         beat_cycles[$];
    int         first_out;
    int         last_out;
    int         beats;
    int         low;
    int         span;

    short_row = row_maker::random_bits();
    short_row[9:0] = row_maker::entry(6, 2, 4);
    short_row[123:120] = 4'd1;
    short_template = unused_template();
    table_write(short_template, short_row);
    long_row = make_row(ROW_FULL);
    long_template = unused_template();
    table_write(long_template, long_row);
    set_traffic(0, 0, EG_ALWAYS, 100);

    for (int i = 0; i < 2; i++) begin
      template_id = (i == 0) ? short_template : long_template;
      header_bytes = stack_bytes((i == 0) ? short_row : long_row);
      expected_beats = (header_bytes + 148 + 63) / 64;
      wait_idle(25);

      // header vector and first payload beat in the same cycle
      pl_script_length.push_back(148);
      pl_pause_beat = 1;
      pl_pause_left = 100;
      script_header(template_id, 0, 1'b1);
      pl_credit = 1;
      hv_credit = 1;
      cycle = 0;
      header_cycle = -1;
      beat_cycles.delete();
      first_out = -1;
      last_out = -1;
      beats = 0;
      low = 0;
      while (last_out < 0 && cycle < 1000) begin
        @(negedge core_clk);
        cycle++;
        if (hv_valid === 1'b1 && hv_ready === 1'b1) begin
          header_cycle = cycle;
        end
        if (pl_tvalid === 1'b1 && pl_tready === 1'b1) begin
          beat_cycles.push_back(cycle);
        end
        if (eg_tvalid === 1'b1 && eg_tready === 1'b1) begin
          beats++;
          if (first_out < 0) begin
            first_out = cycle;
          end
          if (eg_tlast === 1'b1) begin
            last_out = cycle;
          end
        end else if (first_out >= 0) begin
          low++;
        end
      end
      pl_pause_beat = -1;

      if (last_out < 0 || beat_cycles.size() != 3 || header_cycle != beat_cycles[0]) begin
        fail($sformatf("payload pause (H %0d): no complete packet, or the header vector (cycle %0d) and first payload beat did not meet (%0d beats in)",
                       header_bytes, header_cycle, beat_cycles.size()));
        continue;
      end
      span = beat_cycles[2] - header_cycle;
      $display("payload pause: H %0d, payload beat 1 accepted %0d cycles after beat 0, output beat 0 after %0d cycles, %0d cycles with eg_tvalid low inside the packet",
               header_bytes, beat_cycles[1] - beat_cycles[0], first_out - header_cycle, low);
      if (beats != expected_beats) begin
        fail($sformatf("payload pause (H %0d): %0d output beats, expected %0d", header_bytes, beats, expected_beats));
      end
      if (first_out - header_cycle > LATENCY_LIMIT || first_out >= beat_cycles[1]) begin
        fail($sformatf("payload pause (H %0d): first output beat %0d cycles after the header vector, it must not wait for the paused beats",
                       header_bytes, first_out - header_cycle));
      end

      // The first beat leaves 1 to 11 cycles after the header vector and the
      // last 1 to 11 cycles after the last payload beat.
      if (low < span - 9 - expected_beats || low > span + 11 - expected_beats) begin
        fail($sformatf("payload pause (H %0d): %0d cycles with eg_tvalid low inside the packet, expected %0d to %0d",
                       header_bytes, low, span - 9 - expected_beats, span + 11 - expected_beats));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: table writes and read-backs during long egress holds (R1, R2)
  // ---------------------------------------------------------------------------
  task automatic test_table();
    bit [7:0] spare;
    setup_templates(ROW_RANDOM, 6);
    spare = unused_template();
    table_write(spare, make_row(ROW_RANDOM));
    hv_kind = HDR_RANDOM;
    pl_kind = PKT_SMALL;
    pl_small_max = 200;
    set_traffic(0, 5, EG_HOLDS, 100);
    eg_hold_cycles = 200;
    eg_run_min = 30;
    eg_run_max = 120;
    start_traffic();
    while (core_cycle < 14000) begin
      case ($urandom_range(9, 0))
        0, 1, 2, 3, 4: table_write(active_templates[$urandom_range(active_templates.size() - 1, 0)],
                                   make_row(ROW_RANDOM));
        5, 6: table_read(active_templates[$urandom_range(active_templates.size() - 1, 0)]);
        7: table_read(spare);
        8: table_write(spare, make_row(ROW_RANDOM));
        default: counter_snapshot();
      endcase
      wait_cfg(int'($urandom_range(3, 0)));
    end
    $display("FIGURE table_access_max_cfg_cycles %0d", table_access_max);
    $display("table: %0d accesses, %0d during an egress hold, longest %0d cfg cycles", table_access_count,
             table_access_held, table_access_max);
    if (table_access_held < 20) begin
      fail($sformatf("only %0d table accesses met an egress hold", table_access_held));
    end
    eg_kind = EG_RANDOM;
    eg_ready_percent = 80;
    drain(20000);
    table_hold_steps();
    final_counters();
  endtask

  // Template 5 is rewritten while the egress is held and a vector of it waits.
  // The vector accepted before the request keeps the old row, the three offered
  // with the request may take either, and the three after cfg_ack take the new.
  task automatic table_hold_steps();
    bit [7:0]     id;
    bit [127:0]   rows[2];
    bit [127:0]   row_old;
    bit [127:0]   row_new;
    bit [7:0]     templates[$];
    int           delays[3] = '{0, 6, 20};
    header_record first;
    int           write_cycles;

    id = 8'h05;
    rows[0] = row_maker::random_bits();
    rows[0][19:0] = {row_maker::entry(11, 1, 4), row_maker::entry(3, 0, 4)};
    rows[0][123:120] = 4'd2;
    rows[1] = row_maker::random_bits();
    rows[1][49:0] = {row_maker::entry(15, 5, 4), row_maker::entry(0, 4, 3), row_maker::entry(7, 3, 2),
                     row_maker::entry(12, 2, 1), row_maker::entry(4, 1, 4)};
    rows[1][123:120] = 4'd5;
    table_write(id, rows[0]);
    templates = active_templates;
    active_templates = '{id};
    hv_kind = HDR_ALL;
    pl_kind = PKT_SMALL;
    pl_small_max = 100;

    for (int i = 0; i < 3; i++) begin
      row_old = rows[i % 2];
      row_new = rows[(i + 1) % 2];
      wait_idle(25);

      // stage the new row, so that the command follows the vector closely
      for (int w = 0; w < 4; w++) begin
        reg_write(ADDR_TBL_DATA0 + 10'(w), row_new[32*w +: 32]);
      end
      staging_known = 1'b1;

      // vector V under a held egress
      set_traffic(0, 0, EG_NEVER, 0);
      pl_credit = 7;
      hv_credit = 1;
      while (hv_credit != 0 || hv_have) begin
        @(posedge core_clk);
      end
      first = header_queue[0];
      wait_core(delays[i]);

      // rewrite with vectors offered as the request rises
      fork
        table_write(id, row_new);
        begin
          wait (cfg_busy && cfg_write && cfg_addr == ADDR_TBL_CMD);
          hv_credit = 3;
        end
      join
      write_cycles = access_cycles;
      hv_credit = 3;
      while (hv_credit != 0 || hv_have) begin
        @(posedge core_clk);
      end
      if (first.two_rows || first.row_old != row_old) begin
        fail("table hold: the vector accepted before the request was not recorded with the old row only");
      end
      if (write_cycles > CROSS_ACCESS_LIMIT) begin
        fail($sformatf("table hold: TBL_CMD write with eg_tready low took %0d cfg cycles, limit %0d", write_cycles,
                       CROSS_ACCESS_LIMIT));
      end
      if (eg_tready !== 1'b0 || eg_tvalid !== 1'b1) begin
        fail("table hold: the egress was not held through the write");
      end
      $display("table hold: write %0d cfg cycles after %0d cycles of hold, %0d vectors waiting", write_cycles,
               delays[i], header_queue.size());

      // release
      eg_kind = EG_ALWAYS;
      wait_idle(25);
    end
    active_templates = templates;
    hv_kind = HDR_RANDOM;
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone in mid-traffic (R3)
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    int low_cycles;
    setup_templates(ROW_RANDOM, 6);
    pl_malformed_percent = 5;
    set_traffic(20, 20, EG_RANDOM, 70);
    start_traffic();
    for (int i = 0; i < 5; i++) begin
      wait_core(int'($urandom_range(1500, 800)));
      if (i == 2) begin
        eg_kind = EG_NEVER;
        wait_core(60);
      end else if (i % 2 == 1) begin
        set_traffic(60, 60, EG_ALWAYS, 100);
        wait_core(80);
      end
      set_traffic(0, 0, eg_kind, eg_ready_percent);
      low_cycles = int'($urandom_range(60, 16));

      // The bypass is switched only while the pin and the synchronizer output
      // agree, so that the switch itself makes no reset edge.
      if (i == 3) begin
        test_mode = 1'b1;
      end
      core_reset_assert();
      core_reset_release(low_cycles);
      wait_core(12);
      test_mode = 1'b0;
      set_traffic(20, 20, EG_RANDOM, 70);
      read_check(ADDR_STATUS);
    end
    wait_core(1000);
    drain(20000);
    final_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: cfg reset alone with traffic running (R3)
  // ---------------------------------------------------------------------------
  task automatic test_cfg_reset();
    bit [7:0]  id;
    bit [31:0] word;
    int        delay;
    setup_templates(ROW_RANDOM, 6);
    set_traffic(10, 10, EG_RANDOM, 80);
    start_traffic();
    counter_snapshot();
    for (int i = 0; i < 10; i++) begin
      wait_core(int'($urandom_range(600, 200)));
      id = active_templates[$urandom_range(active_templates.size() - 1, 0)];
      delay = int'($urandom_range(4, 1));
      case (i % 5)
        0: begin
          staging = make_row(ROW_RANDOM);
          for (int w = 0; w < 4; w++) begin
            reg_write(ADDR_TBL_DATA0 + 10'(w), staging[32*w +: 32]);
          end
          hook_template = int'(id);
          hook_row = staging;
          fork
            reg_write(ADDR_TBL_CMD, {24'd0, id});
            begin
              wait_cfg(delay);
              cfg_reset_assert();
            end
          join
          hook_template = -1;
        end
        1: begin
          fork
            reg_write(ADDR_CNT_SNAPSHOT, 32'd0);
            begin
              wait_cfg(delay);
              cfg_reset_assert();
            end
          join
        end
        2: begin
          fork
            reg_read(ADDR_CNT_BASE + 10'(2 * ($urandom_range(COUNTERS - 1, 0))), word);
            begin
              wait_cfg(delay);
              cfg_reset_assert();
            end
          join
        end
        3: begin
          fork
            reg_write(ADDR_TBL_DATA0 + 10'($urandom_range(3, 0)), $urandom());
            begin
              wait_cfg(1);
              cfg_reset_assert();
            end
          join
        end
        default: cfg_reset_assert();
      endcase
      cfg_reset_release(int'($urandom_range(6, 2)));
      if (i % 2 == 0) begin
        read_check(ADDR_ID);
        for (int w = 0; w < 4; w++) begin
          read_check(ADDR_TBL_DATA0 + 10'(w));
        end
        read_check(ADDR_STATUS);
        table_read(id);
      end else begin
        table_read(id);
        read_check(ADDR_STATUS);
      end
      counter_snapshot();
    end
    cfg_reset_write_steps();
    core_reset_inside_cfg_reset();
    drain(20000);
    final_counters();
    cfg_release_in_core_reset();
    hv_credit = 20;
    pl_credit = 20;
    drain(5000);
    final_counters();
    slow_clock_steps();
  endtask

  // A cfg reset 0 to 8 ns after cfg_req rose for a write of row 37. Row 37 then
  // holds the old or the new row, and every other row written keeps its value.
  task automatic cfg_reset_write_steps();
    bit [7:0]   target;
    bit [7:0]   neighbours[$];
    bit [7:0]   written[$];
    bit [127:0] previous;
    bit [127:0] row;
    int         kept;
    int         replaced;
    int         uses_zero;
    int         uses_target;

    // row 0, the neighbours of 37 by one address bit, and 37 itself
    target = 8'd37;
    neighbours = '{8'h00, 8'h24, 8'h27, 8'h21, 8'h2D, 8'h35, 8'h05, 8'h65, 8'hA5, 8'hFF};
    foreach (neighbours[i]) begin
      table_write(neighbours[i], make_row(ROW_RANDOM));
      active_templates.push_back(neighbours[i]);
    end
    table_write(target, make_row(ROW_RANDOM));
    active_templates.push_back(target);
    for (int t = 0; t < 256; t++) begin
      if (table_known[t] && t != int'(target)) begin
        written.push_back(8'(t));
      end
    end

    kept = 0;
    replaced = 0;
    uses_zero = template_uses[0];
    uses_target = template_uses[target];
    for (int half = 0; half <= 16; half++) begin
      previous = table_row[target];
      for (int w = 0; w < 4; w++) begin
        do begin
          row[32*w +: 32] = $urandom();
        end while (row[32*w +: 32] == previous[32*w +: 32] || row[32*w +: 32] == 32'd0);
      end
      fork
        table_write(target, row);
        begin
          wait (cfg_busy && cfg_write && cfg_addr == ADDR_TBL_CMD);
          #(0.5 * real'(half));
          cfg_reset_now();
        end
      join
      cfg_reset_release(2 + half % 3);
      wait_cfg(24);

      // read back every row written, then row 37
      foreach (written[i]) begin
        table_read(written[i]);
      end
      table_read(target);
      if (table_row[target] == previous) begin
        kept++;
      end else begin
        replaced++;
      end
    end
    $display("cfg reset in a table write: row %0d kept the old row %0d times and took the new %0d times, %0d other rows checked",
             target, kept, replaced, written.size());
    $display("cfg reset in a table write: %0d vectors of template 0 and %0d of template %0d accepted meanwhile",
             template_uses[0] - uses_zero, template_uses[target] - uses_target, target);
    if (template_uses[0] == uses_zero || template_uses[target] == uses_target) begin
      fail("cfg reset in a table write: templates 0 and 37 were not both used by traffic");
    end
  endtask

  // A 1 ns core reset inside a 41 ns cfg reset. It may not show in STATUS, but
  // CORE_RESET must read 0 afterwards and the next table access must be served.
  task automatic core_reset_inside_cfg_reset();
    real        starts[3] = '{2.0, 19.5, 38.0};
    bit [7:0]   id;
    id = active_templates[0];
    foreach (starts[i]) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE);
      cfg_reset_now();
      #(starts[i]);
      core_reset_pulse(1.0);
      #(40.0 - starts[i]);
      cfg_rst_n = 1'b1;
      cfg_reset_rise_time = $realtime;
      wait_core_out_of_reset();
      table_write(id, make_row(ROW_RANDOM));
      read_check(ADDR_STATUS);
      table_read(id);
    end
  endtask

  // Both resets low, then cfg_rst_n rises while core_rst_n stays low for 200
  // core cycles. STATUS must show the core reset from the first cfg cycle, and
  // a TBL_CMD write issued once CORE_RESET reads 0 must be served.
  task automatic cfg_release_in_core_reset();
    bit [31:0]  status;
    bit [7:0]   id;
    bit [127:0] row;
    int         polls;
    id = active_templates[0];
    row = make_row(ROW_RANDOM);
    core_reset_assert();
    cfg_reset_assert();
    wait_cfg(4);
    fork
      core_reset_release(200);
    join_none
    cfg_reset_release(2);
    reg_read(ADDR_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS read in the first cfg cycle after cfg_rst_n rose, with core_rst_n low, returned %08x (CORE_RESET 0)",
                     status));
    end

    // software waits for CORE_RESET 0, then writes the table
    polls = 0;
    while (status[0] && polls < 100) begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end
    table_write(id, row);
    reg_read(ADDR_STATUS, status);
    if (status[1]) begin
      fail($sformatf("TBL_CMD write issued once STATUS read CORE_RESET 0 ended aborted (STATUS %08x, core_rst_n %s)",
                     status, core_rst_n === 1'b1 ? string'("high") : string'("low")));
    end else begin
      table_row[id] = row;
      table_known[id] = 1'b1;
      table_unsure[id] = 1'b0;
    end
    aborted_state = status[1];
    wait_core_out_of_reset();
    table_read(id);
  endtask

  // ---------------------------------------------------------------------------
  // Slowest core clock
  // ---------------------------------------------------------------------------
  // A TBL_CMD write of one template is cut by a cfg reset in the cycle after
  // its request rises, and a write of zeros to the target template is
  // presented in the first cycle after the release. At this core_clk the core
  // may still be busy with the cut write when the next request is loaded.
  // Vectors of the target run at full rate, and each must use the target's old
  // row or the zero row, never the cut one.
  task automatic slow_clock_steps();
    localparam int TRIALS = 8;
    bit [7:0]   target;
    bit [7:0]   cut;
    bit [127:0] target_row;
    bit [127:0] cut_row;
    bit [127:0] previous;
    bit [7:0]   templates[$];
    int         uses;
    int         window_uses;
    int         taken;

    // core_clk must stay faster than cfg_clk, so 3.96 ns is close to the
    // slowest allowed. The period is changed while the core is held in reset,
    // just after a rising edge, so that the drive of that edge keeps its delay.
    wait_idle(25);
    core_reset_assert();
    wait_core(4);
    #(0.1);
    core_period = SLOW_CORE_PERIOD;
    core_drive = core_period / 4.0;
    core_reset_release(8);
    wait_core_out_of_reset();

    target = unused_template();
    cut = unused_template();
    table_write(cut, make_row(ROW_ONE));
    templates = active_templates;
    active_templates = '{target};
    hv_kind = HDR_ALL;
    pl_kind = PKT_SMALL;
    pl_small_max = 32;
    set_traffic(0, 0, EG_ALWAYS, 100);

    window_uses = 0;
    taken = 0;
    for (int i = 0; i < TRIALS; i++) begin
      target_row = make_row(ROW_ONE);
      table_write(target, target_row);
      start_traffic();
      wait_core(int'($urandom_range(12, 4)));

      // cut write, then the target write in the first cycle after the release.
      // The request rises at the second cfg_clk edge after cfg_req, 7 ns after
      // it, and the reset falls within 0.8 ns of that edge, so it is low for a
      // whole cycle when it is released 1 ns after the next edge.
      previous = table_row[cut];
      cut_row = make_row(ROW_FULL);
      fork
        table_write(cut, cut_row);
        begin
          wait (cfg_busy && cfg_write && cfg_addr == ADDR_TBL_CMD);
          #(7.1 + 0.1 * real'(i));
          cfg_reset_now();
        end
      join
      cfg_reset_release(1);
      uses = template_uses[target];
      table_write(target, '0);
      window_uses += template_uses[target] - uses;

      table_read(cut);
      if (table_row[cut] != previous) begin
        taken++;
      end
      drain(2000);
    end
    $display("slow core_clk: %0d cut writes at %0.2f ns, %0d took effect, %0d vectors accepted during the next write",
             TRIALS, core_period, taken, window_uses);
    if (window_uses < TRIALS) begin
      fail($sformatf("slow core_clk: only %0d vectors met the write after a cut write", window_uses));
    end

    active_templates = templates;
    hv_kind = HDR_RANDOM;
    pl_kind = PKT_RANDOM;
    table_read(target);
    start_traffic();
    wait_core(200);
    drain(5000);
    final_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset against register accesses (R6)
  // ---------------------------------------------------------------------------
  // Asserts the core reset a set number of core cycles after the next request rises
  task automatic reset_during_request(input int after_cycles, input int low_cycles);
    while (!cfg_busy) begin
      @(posedge core_clk);
    end
    repeat (after_cycles) @(posedge core_clk);
    core_reset_assert();
    core_reset_release(low_cycles);
  endtask

  task automatic serve_wait_core_out();
    bit [31:0] value;
    int        polls;
    polls = 0;
    do begin
      serve_read(ADDR_STATUS, value);
      check_status(value);
      polls++;
      if (polls > 50) begin
        fail("STATUS.CORE_RESET stays set after core_rst_n rose");
        return;
      end
    end while (value[0] || core_rst_n !== 1'b1 || access_request_time - core_reset_rise_time < 4.0 * CFG_PERIOD);
    core_seen_out_time = access_ack_time;
  endtask

  task automatic expect_aborted(input bit [31:0] value, input string what);
    if (value != 32'd0) begin
      fail($sformatf("%s during a core reset returned %08x instead of an aborted 0", what, value));
    end
    aborted_state = 1;
  endtask

  task automatic test_abort();
    bit [7:0]   id;
    bit [7:0]   other;
    bit [31:0]  word;
    bit [127:0] pattern;
    bit [127:0] row;
    int         variant;
    int         pulse;
    setup_templates(ROW_RANDOM, 4);
    set_traffic(10, 10, EG_RANDOM, 80);
    start_traffic();
    for (int i = 0; i < 12; i++) begin
      wait_core(int'($urandom_range(500, 200)));
      counter_snapshot();
      id = active_templates[$urandom_range(active_templates.size() - 1, 0)];
      other = active_templates[$urandom_range(active_templates.size() - 1, 0)];
      variant = i % 6;
      pulse = (i < 6) ? int'($urandom_range(40, 16)) : int'($urandom_range(3, 1));
      case (variant)

        // counter read pending at reset entry, long pulse first and short pulse later
        0: begin
          fork
            reg_read(ADDR_CNT_BASE + 10'(2 * CNT_BEATS_IN), word);
            reset_during_request(0, pulse);
          join
          expect_aborted(word, "counter read");
        end

        // table write pending at reset entry
        1: begin
          fork
            table_write(id, make_row(ROW_RANDOM));
            begin
              while (!(cfg_busy && cfg_addr == ADDR_TBL_CMD)) begin
                @(posedge core_clk);
              end
              core_reset_assert();
              core_reset_release(pulse);
            end
          join
          aborted_state = 1;
        end

        // snapshot pending at reset entry
        2: begin
          fork
            reg_write(ADDR_CNT_SNAPSHOT, 32'd0);
            reset_during_request(0, pulse);
          join
          aborted_state = 1;
        end

        // accesses presented while the core is in reset
        3: begin
          core_reset_assert();
          wait_cfg(5);
          read_check(ADDR_STATUS);
          reg_read(ADDR_CNT_BASE + 10'(2 * CNT_BEATS_OUT), word);
          expect_aborted(word, "counter read");
          reg_write(ADDR_CNT_SNAPSHOT, 32'd0);
          table_read(other);
          read_check(ADDR_STATUS);
          reg_write(ADDR_STATUS, STATUS_ABORTED);
          read_check(ADDR_STATUS);

          // read-back in the first cycle after the release, aborted or served
          pattern = make_row(ROW_RANDOM);
          for (int w = 0; w < 4; w++) begin
            reg_write(ADDR_TBL_DATA0 + 10'(w), pattern[32*w +: 32]);
          end
          core_reset_release(4);
          reg_write(ADDR_TBL_CMD, CMD_READ | {24'd0, id});
          for (int w = 0; w < 4; w++) begin
            reg_read(ADDR_TBL_DATA0 + 10'(w), word);
            row[32*w +: 32] = word;
          end
          if (row != pattern && row != table_row[id] && !(table_unsure[id] && row == table_next[id])) begin
            fail($sformatf("read-back just after a core reset gave %032x, neither the staged %032x nor the row %032x",
                           row, pattern, table_row[id]));
          end
          staging = row;
          staging_known = 1'b1;
          aborted_state = 2;
        end

        // pulse shorter than a cfg_clk cycle, either outcome
        4: begin
          fork
            reg_read(ADDR_CNT_BASE + 10'(2 * CNT_HV_ACCEPTED), word);
            reset_during_request(int'($urandom_range(8, 0)), int'($urandom_range(3, 1)));
          join
          if (word != 32'd0 && word != snapshot_before_reset[CNT_HV_ACCEPTED][31:0]) begin
            fail($sformatf("counter read around a short core reset returned %08x, neither 0 nor the snapshot %08x",
                           word, snapshot_before_reset[CNT_HV_ACCEPTED][31:0]));
          end
          aborted_state = (word == 32'd0) ? 1 : 0;
        end

        // random timing, either outcome
        default: begin
          fork
            reg_read(ADDR_CNT_BASE + 10'(2 * CNT_HV_ACCEPTED), word);
            reset_during_request(int'($urandom_range(30, 0)), int'($urandom_range(40, 16)));
          join
          if (word != 32'd0 && word != snapshot_before_reset[CNT_HV_ACCEPTED][31:0]) begin
            fail($sformatf("counter read around a core reset returned %08x, neither 0 nor the snapshot %08x",
                           word, snapshot_before_reset[CNT_HV_ACCEPTED][31:0]));
          end
          aborted_state = (word == 32'd0) ? 1 : 0;
        end
      endcase

      // back-to-back accesses once the core is out of reset
      wait_core_out_of_reset();
      pattern = make_row(ROW_RANDOM);
      table_read(id);
      read_check(ADDR_CNT_BASE + 10'(2 * CNT_BEATS_IN));
      counter_snapshot();
      read_check(ADDR_CNT_BASE + 10'(2 * CNT_HV_ACCEPTED));
      table_read(other);
      read_check(ADDR_TBL_CMD);
      read_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, STATUS_ABORTED);
      read_check(ADDR_STATUS);
      table_write(id, pattern);
      table_read(id);
    end
    short_reset_steps();
    drain(20000);
    final_counters();
  endtask

  // Core reset pulses of 1 to 3 ns while a TBL_CMD write or read-back waits for
  // cfg_ack, started 0 to 15.3 ns after cfg_req rose (phases against both clocks).
  task automatic pulse_core_reset(input real delay, input real width);
    wait (cfg_busy && cfg_write && cfg_addr == ADDR_TBL_CMD);
    #(delay);
    core_reset_pulse(width);
  endtask

  task automatic short_reset_steps();
    localparam int HANG_LIMIT = CROSS_ACCESS_LIMIT + IN_RESET_ACK_LIMIT;
    bit [7:0]   id;
    bit [127:0] row;
    bit [127:0] staged;
    bit [127:0] read_row;
    bit [31:0]  status;
    bit [31:0]  word;
    bit [31:0]  rdata;
    int         cycles;
    real        delay;
    int         pending;
    int         aborted;
    int         cases;

    id = active_templates[0];
    table_read(id);
    pending = 0;
    aborted = 0;
    cases = 0;
    for (int width = 1; width <= 3; width++) begin
      for (int readback = 0; readback < 2; readback++) begin
        for (int k = 0; k < 10; k++) begin
          delay = 1.7 * real'(k);
          reg_write(ADDR_STATUS, STATUS_ABORTED);
          aborted_state = 0;
          row = make_row(ROW_RANDOM);

          // access with the pulse
          if (readback) begin
            staged = make_row(ROW_RANDOM);
            for (int w = 0; w < 4; w++) begin
              reg_write(ADDR_TBL_DATA0 + 10'(w), staged[32*w +: 32]);
            end
            fork
              reg_write(ADDR_TBL_CMD, CMD_READ | {24'd0, id});
              pulse_core_reset(delay, real'(width));
            join
          end else begin
            fork
              table_write(id, row);
              pulse_core_reset(delay, real'(width));
            join
          end
          cycles = access_cycles;
          rdata = access_rdata;
          if (core_reset_fall_time < access_ack_time - CFG_PERIOD) begin
            pending++;
          end
          reg_read(ADDR_STATUS, status);
          if (cycles > HANG_LIMIT) begin
            fail($sformatf("short core reset: TBL_CMD %s took %0d cfg cycles, limit %0d",
                           readback ? string'("read-back") : string'("write"), cycles, HANG_LIMIT));
          end
          if (status[1] && rdata != 32'd0) begin
            fail($sformatf("short core reset: aborted TBL_CMD access returned cfg_rdata %08x", rdata));
          end
          aborted += status[1];

          // a served write is in the table, an aborted one may be
          if (!readback && !status[1]) begin
            table_row[id] = row;
            table_known[id] = 1'b1;
            table_unsure[id] = 1'b0;
          end
          if (readback) begin
            for (int w = 0; w < 4; w++) begin
              reg_read(ADDR_TBL_DATA0 + 10'(w), word);
              read_row[32*w +: 32] = word;
            end
            if (!status[1] && read_row != table_row[id]) begin
              fail($sformatf("short core reset: read-back served normally returned %032x, expected %032x", read_row,
                             table_row[id]));
            end else if (read_row != table_row[id] && read_row != staged) begin
              fail($sformatf("short core reset: aborted read-back left %032x, neither the row %032x nor the staged %032x",
                             read_row, table_row[id], staged));
            end
            staging = read_row;
            staging_known = 1'b1;
          end
          aborted_state = status[1];

          // the next accesses are served normally
          wait_core_out_of_reset();
          table_read(id);
          reg_write(ADDR_STATUS, STATUS_ABORTED);
          table_write(id, make_row(ROW_RANDOM));
          read_check(ADDR_STATUS);
          table_read(id);
          cases++;
        end
      end
    end
    $display("short core reset: %0d accesses, %0d with the reset before cfg_ack, %0d aborted", cases, pending,
             aborted);
    if (pending < cases / 2) begin
      fail($sformatf("short core reset: only %0d of %0d pulses met a pending access", pending, cases));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: register map and counters
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    bit [9:0]   unmapped[$];
    bit [31:0]  patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0123_4567};
    bit [7:0]   ids[$];
    bit [127:0] rows[$];

    // staging words
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(ADDR_TBL_DATA0 + 10'(w), patterns[(p + w) % 4] ^ $urandom());
      end
      staging_known = 1'b1;
      for (int w = 0; w < 4; w++) begin
        read_check(ADDR_TBL_DATA0 + 10'(w));
      end
    end

    // read-only and unmapped addresses
    reg_write(ADDR_ID, $urandom());
    read_check(ADDR_ID);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS);
    read_check(ADDR_CNT_SNAPSHOT);
    for (int k = 0; k < 2 * COUNTERS; k++) begin
      reg_write(ADDR_CNT_BASE + 10'(k), $urandom());
      read_check(ADDR_CNT_BASE + 10'(k));
    end
    unmapped = '{10'h002, 10'h003, 10'h009, 10'h00A, 10'h00B, 10'h00D, 10'h00E, 10'h00F, 10'h01E, 10'h01F,
                 10'h020, 10'h3FF, 10'h3F0};
    for (int b = 5; b < 10; b++) begin
      unmapped.push_back(ADDR_TBL_DATA0 | 10'(1 << b));
      unmapped.push_back(ADDR_TBL_CMD | 10'(1 << b));
      unmapped.push_back(ADDR_STATUS | 10'(1 << b));
      unmapped.push_back(ADDR_CNT_BASE | 10'(1 << b));
    end
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_TBL_DATA0 + 10'(w), $urandom());
    end
    staging_known = 1'b1;
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom() | 32'h8000_0002);
      read_check(unmapped[i]);
    end
    for (int w = 0; w < 4; w++) begin
      read_check(ADDR_TBL_DATA0 + 10'(w));
    end
    read_check(ADDR_STATUS);
    read_check(ADDR_TBL_CMD);

    // every template address bit
    ids = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF, 8'h5A};
    foreach (ids[i]) begin
      rows.push_back(make_row(ROW_RANDOM));
      table_write(ids[i], rows[i]);
      read_check(ADDR_TBL_CMD);
    end
    foreach (ids[i]) begin
      table_read(ids[i]);
      read_check(ADDR_TBL_CMD);
    end
    foreach (ids[i]) begin
      active_templates.push_back(ids[i]);
    end

    // counters against known traffic
    pl_malformed_percent = 25;
    set_traffic(30, 30, EG_RANDOM, 60);
    hv_credit = 60;
    pl_credit = 60;
    wait_core(500);
    drain(20000);
    final_counters();

    // snapshot during traffic, held while traffic goes on
    set_traffic(5, 5, EG_RANDOM, 80);
    start_traffic();
    wait_core(300);
    counter_snapshot();
    wait_core(200);
    for (int k = 0; k < 2 * COUNTERS; k++) begin
      read_check(ADDR_CNT_BASE + 10'(k));
    end
    counter_snapshot();
    drain(20000);
    final_counters();

    // a core reset clears counters and snapshots
    core_reset_assert();
    wait_cfg(6);
    read_check(ADDR_STATUS);
    read_check(ADDR_ID);
    reg_write(ADDR_TBL_DATA0, $urandom());
    read_check(ADDR_TBL_DATA0);
    read_check(ADDR_TBL_CMD);
    core_reset_release(10);
    wait_core_out_of_reset();
    for (int k = 0; k < 2 * COUNTERS; k++) begin
      read_check(ADDR_CNT_BASE + 10'(k));
    end
    set_traffic(10, 10, EG_RANDOM, 80);
    hv_credit = 30;
    pl_credit = 30;
    wait_core(300);
    drain(20000);
    final_counters();
    foreach (ids[i]) begin
      table_read(ids[i]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    core_drive = core_period / 4.0;
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    fork
      core_clock_loop();
      cfg_clock_loop();
      watchdog(test_name == "single" ? 150000.0 : 60000.0);
    join_none
    power_on();
    case (test_name)
      "workload":   test_workload();
      "single":     test_single_beat();
      "random":     test_random();
      "extremes":   test_extremes();
      "latency":    test_latency();
      "table":      test_table();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "abort":      test_abort();
      "registers":  test_registers();
      default:      fail({"unknown test ", test_name});
    endcase
    if (latency_count > 0) begin
      $display("latency probe: %0d idle packets, %0d to %0d cycles", latency_count, latency_min, latency_max);
    end
    end_run();
  end

endmodule
