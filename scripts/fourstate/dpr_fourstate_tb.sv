// -----------------------------------------------------------------------------
// dpr_fourstate_tb.sv
// Unknown-value check of the control outputs
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module dpr_fourstate_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int  PACKETS        = 40;
  localparam int  ACCESS_LIMIT   = 200;
  localparam int  DRAIN_LIMIT    = 4000;
  localparam int  REPORT_LIMIT   = 10;
  localparam int  RECIRC_DEPTH   = 2;
  localparam real CORE_HIGH      = 0.455;
  localparam real CORE_LOW       = 0.454;
  localparam real CFG_HALF       = 2.0;
  localparam real CORE_DRIVE     = 0.1;
  localparam real CFG_DRIVE      = 1.0;
  localparam real WATCHDOG_NS    = 50000.0;

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_STATUS    = 10'h001;
  localparam logic [9:0] ADDR_TBL_DATA0 = 10'h004;
  localparam logic [9:0] ADDR_TBL_CMD   = 10'h008;
  localparam logic [9:0] ADDR_SNAPSHOT  = 10'h00C;
  localparam logic [9:0] ADDR_COUNTERS  = 10'h010;

  localparam logic [23:0] ID_PREFIX = 24'h44_5052;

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
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  string phase = "power-up";

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #(CFG_HALF);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE FAIL watchdog at %0.3f ns in phase %0s", $realtime, phase);
    $fatal(1, "watchdog");
  end

  // ---------------------------------------------------------------------------
  // Unknown-value checks
  // ---------------------------------------------------------------------------
  // Checks start one clock edge after a reset pin falls, so that synchronous
  // resets have acted. Values are sampled on the falling edge, where every
  // output has settled.
  logic   core_armed;
  logic   cfg_armed;
  int     recirc_age;
  int     core_checks;
  int     cfg_checks;
  int     unknowns;
  longint core_cycle;

  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input string domain);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("FOURSTATE UNKNOWN %0s at %0.3f ns (%0s, core cycle %0d, phase %0s)",
               name, $realtime, domain, core_cycle, phase);
    end
  endtask

  initial begin
    core_armed  = 1'b0;
    cfg_armed   = 1'b0;
    recirc_age  = 0;
    core_checks = 0;
    cfg_checks  = 0;
    unknowns    = 0;
    core_cycle  = 0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b0) begin
      core_armed <= 1'b1;
    end
    if (recirc_age <= RECIRC_DEPTH) begin
      recirc_age <= recirc_age + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_armed <= 1'b1;
    end
  end

  // core outputs
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if (unknown(hv_ready)) begin
        report_unknown("hv_ready", "core");
      end
      if (unknown(pl_tready)) begin
        report_unknown("pl_tready", "core");
      end
      if (unknown(eg_tvalid)) begin
        report_unknown("eg_tvalid", "core");
      end
      if (eg_tvalid === 1'b1 && unknown(eg_tlast)) begin
        report_unknown("eg_tlast", "core");
      end
      if (eg_tvalid === 1'b1 && unknown(eg_tkeep)) begin
        report_unknown("eg_tkeep", "core");
      end
    end
    if (recirc_age >= RECIRC_DEPTH && unknown(rc_out_valid)) begin
      report_unknown("rc_out_valid", "core");
    end
  end

  // register port outputs
  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_checks++;
      if (unknown(cfg_ack)) begin
        report_unknown("cfg_ack", "cfg");
      end
      if (cfg_ack === 1'b1 && unknown(cfg_rdata)) begin
        report_unknown("cfg_rdata", "cfg");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus state
  // ---------------------------------------------------------------------------
  integer      seed = 7;
  logic        traffic_on;
  logic        egress_hold;
  int          egress_ready_percent;
  int          packets_wanted;
  int          headers_sent;
  int          packets_sent;
  int          packets_out;
  int          beats_out;
  int          access_errors;
  logic [7:0]  templates [4];
  logic [47:0] counts [7];

  initial begin
    templates[0] = 8'd0;
    templates[1] = 8'd37;
    templates[2] = 8'd128;
    templates[3] = 8'd255;
  end

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic int random_below(input int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  // Emit-table row with a given entry count, random entries
  function automatic logic [127:0] make_row(input int count);
    logic [127:0] row;
    row = {random_word(), random_word(), random_word(), random_word()};
    row[123:120] = count[3:0];
    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // Idle drive
  // ---------------------------------------------------------------------------
  // Data, keep, last and template are unknown whenever their valid is low.
  task automatic header_idle();
    hv_valid     = 1'b0;
    hv_data      = 'x;
    hv_hdr_valid = 'x;
    hv_template  = 'x;
  endtask

  task automatic payload_idle();
    pl_tvalid = 1'b0;
    pl_tdata  = 'x;
    pl_tkeep  = 'x;
    pl_tlast  = 1'bx;
  endtask

  task automatic cfg_idle();
    cfg_req   = 1'b0;
    cfg_write = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic cfg_access(input logic write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;

    @(posedge cfg_clk);
    #(CFG_DRIVE);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;

    waited = 0;
    rdata  = 'x;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        $display("FOURSTATE FAIL no cfg_ack for address 0x%03h within %0d cycles", address, ACCESS_LIMIT);
        $fatal(1, "register access");
      end
    end

    @(posedge cfg_clk);
    #(CFG_DRIVE);
    cfg_idle();
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic table_write(input logic [7:0] template_id, input logic [127:0] row);
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TBL_DATA0 + word, row[32*word +: 32]);
    end
    reg_write(ADDR_TBL_CMD, {24'd0, template_id});
  endtask

  task automatic table_read_check(input logic [7:0] template_id, input logic [127:0] row);
    logic [31:0] data;
    reg_write(ADDR_TBL_CMD, {1'b1, 23'd0, template_id});
    for (int word = 0; word < 4; word++) begin
      reg_read(ADDR_TBL_DATA0 + word, data);
      if (data !== row[32*word +: 32]) begin
        access_errors++;
        $display("FOURSTATE NOTE template %0d word %0d reads %h, written %h",
                 template_id, word, data, row[32*word +: 32]);
      end
    end
  endtask

  task automatic snapshot_and_read();
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ADDR_SNAPSHOT, 32'd0);
    for (int k = 0; k < 7; k++) begin
      reg_read(ADDR_COUNTERS + 2 * k, low);
      reg_read(ADDR_COUNTERS + 2 * k + 1, high);
      counts[k] = {high[15:0], low};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic drivers
  // ---------------------------------------------------------------------------
  // header vectors, back to back when the dice allow
  initial begin
    header_idle();
    @(posedge core_clk);
    #(CORE_DRIVE);
    forever begin
      if (traffic_on && headers_sent < packets_wanted && random_below(100) < 70) begin
        hv_valid = 1'b1;
        for (int word = 0; word < 32; word++) begin
          hv_data[32*word +: 32] = random_word();
        end
        hv_hdr_valid = random_word();
        hv_template  = templates[random_below(4)];
        do begin
          @(negedge core_clk);
        end while (hv_ready !== 1'b1);
        @(posedge core_clk);
        headers_sent++;
      end else begin
        header_idle();
        @(posedge core_clk);
      end
      #(CORE_DRIVE);
    end
  end

  // payload packets of one to three beats, one malformed middle beat
  initial begin
    int beats;
    payload_idle();
    @(posedge core_clk);
    #(CORE_DRIVE);
    forever begin
      if (traffic_on && packets_sent < packets_wanted && random_below(100) < 70) begin
        beats = 1 + random_below(3);
        for (int beat = 0; beat < beats; beat++) begin
          pl_tvalid = 1'b1;
          for (int word = 0; word < 16; word++) begin
            pl_tdata[32*word +: 32] = random_word();
          end
          pl_tlast = beat == beats - 1;
          pl_tkeep = '1;
          if (pl_tlast) begin
            pl_tkeep = {64{1'b1}} >> random_below(64);
          end else if (packets_sent == 5) begin
            pl_tkeep[9] = 1'b0;
          end
          do begin
            @(negedge core_clk);
          end while (pl_tready !== 1'b1);
          @(posedge core_clk);
          #(CORE_DRIVE);
        end
        packets_sent++;
      end else begin
        payload_idle();
        @(posedge core_clk);
        #(CORE_DRIVE);
      end
    end
  end

  // egress ready, random or held low
  initial begin
    eg_tready = 1'b0;
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      eg_tready = !egress_hold && random_below(100) < egress_ready_percent;
    end
  end

  // recirculation, driven from the start
  initial begin
    rc_in_valid = 1'b0;
    rc_in_data  = '0;
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      rc_in_valid = random_below(2);
      for (int word = 0; word < 16; word++) begin
        rc_in_data[32*word +: 32] = random_word();
      end
    end
  end

  // egress handshakes
  always @(negedge core_clk) begin
    if (eg_tvalid === 1'b1 && eg_tready === 1'b1) begin
      beats_out++;
      if (eg_tlast === 1'b1) begin
        packets_out++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic drain(input int expected);
    int waited;
    waited = 0;
    while (packets_out < expected) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        $display("FOURSTATE FAIL %0d of %0d packets left the block after %0d cycles",
                 packets_out, expected, DRAIN_LIMIT);
        $fatal(1, "drain");
      end
    end
  endtask

  task automatic run_traffic(input int packets, input int ready_percent);
    int  packets_before;
    egress_ready_percent = ready_percent;
    packets_before = packets_out;
    packets_wanted = packets;
    headers_sent = 0;
    packets_sent = 0;
    traffic_on = 1'b1;
    wait (headers_sent == packets && packets_sent == packets);
    traffic_on = 1'b0;
    egress_ready_percent = 100;
    drain(packets_before + packets);
  endtask

  logic [127:0] rows [4];
  logic [31:0]  data;
  int           packets_total;

  initial begin
    traffic_on           = 1'b0;
    egress_hold          = 1'b0;
    egress_ready_percent = 100;
    packets_wanted       = 0;
    headers_sent         = 0;
    packets_sent         = 0;
    packets_out          = 0;
    beats_out            = 0;
    access_errors        = 0;
    packets_total        = 0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;
    cfg_idle();

    // both resets from power-up
    phase = "reset";
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_core(20);
    #(0.3);
    core_rst_n = 1'b1;
    #(1.7);
    cfg_rst_n = 1'b1;

    // register port and table load
    phase = "table load";
    reg_read(ADDR_ID, data);
    if (data[31:8] !== ID_PREFIX || data[7:0] < 8'd10 || data[7:0] > 8'd12) begin
      access_errors++;
      $display("FOURSTATE NOTE ID reads %h", data);
    end
    rows[0] = make_row(data[7:0]);
    rows[1] = make_row(3);
    rows[2] = make_row(0);
    rows[3] = make_row(15);
    for (int index = 0; index < 4; index++) begin
      table_write(templates[index], rows[index]);
    end
    table_read_check(templates[1], rows[1]);

    // traffic with egress toggling
    phase = "traffic";
    run_traffic(PACKETS, 60);
    packets_total += PACKETS;

    // table rewrite while the egress is held
    phase = "held egress";
    egress_hold = 1'b1;
    fork
      run_traffic(PACKETS / 4, 60);
      begin
        wait_core(30);
        table_write(templates[2], rows[2]);
        table_read_check(templates[3], rows[3]);
        egress_hold = 1'b0;
      end
    join
    packets_total += PACKETS / 4;

    // counters
    phase = "counters";
    snapshot_and_read();
    reg_read(ADDR_STATUS, data);
    $display("FOURSTATE COUNTERS hv_accepted %0d packets_out %0d beats_out %0d beats_in %0d malformed %0d",
             counts[0], counts[1], counts[2], counts[3], counts[6]);
    if (counts[0] !== packets_total || counts[1] !== packets_total || counts[2] !== beats_out) begin
      access_errors++;
      $display("FOURSTATE NOTE counters disagree with the bench (%0d packets, %0d beats seen)",
               packets_total, beats_out);
    end

    // core reset alone, then cfg reset alone
    phase = "core reset";
    #(0.2);
    core_rst_n = 1'b0;
    wait_core(6);
    #(0.3);
    core_rst_n = 1'b1;
    packets_out = 0;
    beats_out   = 0;
    phase = "cfg reset";
    @(posedge cfg_clk);
    #(0.7);
    cfg_rst_n = 1'b0;
    repeat (3) begin
      @(posedge cfg_clk);
    end
    #(0.9);
    cfg_rst_n = 1'b1;
    reg_read(ADDR_STATUS, data);

    // traffic after both resets
    phase = "after resets";
    run_traffic(PACKETS / 2, 80);
    snapshot_and_read();
    if (counts[0] !== PACKETS / 2 || counts[1] !== PACKETS / 2) begin
      access_errors++;
      $display("FOURSTATE NOTE counters after the core reset read %0d headers, %0d packets",
               counts[0], counts[1]);
    end
    wait_core(20);

    // verdict
    phase = "done";
    if (unknowns == 0 && access_errors == 0 && core_checks > 0 && cfg_checks > 0) begin
      $display("FOURSTATE PASS %0d core and %0d cfg cycles checked, %0d packets, no unknown control output",
               core_checks, cfg_checks, packets_total + PACKETS / 2);
      $finish;
    end
    $display("FOURSTATE FAIL %0d unknown control outputs, %0d other errors, %0d core and %0d cfg cycles checked",
             unknowns, access_errors, core_checks, cfg_checks);
    $fatal(1, "unknown control outputs");
  end

endmodule
