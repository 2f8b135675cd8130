// -----------------------------------------------------------------------------
// dpr_tb_pkg.sv
// Reference model types for the deparser testbench
// -----------------------------------------------------------------------------
package dpr_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam bit [9:0]  ADDR_ID           = 10'h000;
  localparam bit [9:0]  ADDR_STATUS       = 10'h001;
  localparam bit [9:0]  ADDR_TBL_DATA0    = 10'h004;
  localparam bit [9:0]  ADDR_TBL_CMD      = 10'h008;
  localparam bit [9:0]  ADDR_CNT_SNAPSHOT = 10'h00C;
  localparam bit [9:0]  ADDR_CNT_BASE     = 10'h010;

  localparam bit [31:0] ID_BASE           = 32'h4450_5200;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h0000_0001;
  localparam bit [31:0] STATUS_ABORTED    = 32'h0000_0002;
  localparam bit [31:0] CMD_READ          = 32'h8000_0000;
  localparam bit [31:0] CMD_STORED        = 32'h8000_00FF;

  // Counter numbers
  localparam int COUNTERS        = 7;
  localparam int CNT_HV_ACCEPTED = 0;
  localparam int CNT_PACKETS_OUT = 1;
  localparam int CNT_BEATS_OUT   = 2;
  localparam int CNT_BEATS_IN    = 3;
  localparam int CNT_STALLS_IN   = 4;
  localparam int CNT_STALLS_OUT  = 5;
  localparam int CNT_MALFORMED   = 6;

  typedef bit [7:0] byte_queue_t[$];

  // ---------------------------------------------------------------------------
  // Keep rules
  // ---------------------------------------------------------------------------
  function automatic int keep_run(input bit [63:0] keep);
    int run;
    run = 0;
    while (run < 64 && keep[run]) begin
      run++;
    end
    return run;
  endfunction

  function automatic bit keep_is_prefix(input bit [63:0] keep);
    int run;
    run = keep_run(keep);
    if (run == 0) begin
      return 1'b0;
    end
    if (run == 64) begin
      return 1'b1;
    end
    return (keep >> run) == 64'd0;
  endfunction

  function automatic int beat_bytes(input bit [63:0] keep, input bit last);
    int run;
    if (!last) begin
      return 64;
    end
    run = keep_run(keep);
    return (run == 0) ? 1 : run;
  endfunction

  function automatic bit beat_malformed(input bit [63:0] keep, input bit last);
    if (!last) begin
      return keep != {64{1'b1}};
    end
    return !keep_is_prefix(keep);
  endfunction

  function automatic bit [63:0] prefix_keep(input int bytes);
    if (bytes >= 64) begin
      return {64{1'b1}};
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Header stack
  // ---------------------------------------------------------------------------
  function automatic byte_queue_t header_stack(input bit [127:0] row, input bit [1023:0] data,
                                               input bit [15:0] valid, input int entries);
    byte_queue_t stack;
    int          count;
    bit [9:0]    entry;
    int          slot;
    int          halfwords;
    count = int'(row[123:120]);
    if (count > entries) begin
      count = entries;
    end
    for (int k = 0; k < count; k++) begin
      entry = row[10*k +: 10];
      slot = int'(entry[9:6]);
      halfwords = int'(entry[1:0]) + 1;
      if (valid[entry[5:2]]) begin
        for (int b = 0; b < 2 * halfwords; b++) begin
          stack.push_back(data[64*slot + 8*b +: 8]);
        end
      end
    end
    return stack;
  endfunction

  // ---------------------------------------------------------------------------
  // Template rows
  // ---------------------------------------------------------------------------
  localparam int ROW_RANDOM = 0;
  localparam int ROW_FULL   = 1;
  localparam int ROW_FULL15 = 2;
  localparam int ROW_EMPTY  = 3;
  localparam int ROW_SMALL  = 4;
  localparam int ROW_VARIED = 5;
  localparam int ROW_ONE    = 6;

  // Static methods rather than package functions, so that the simulator keeps
  // one copy instead of inlining the generators at every call site.
  class row_maker;

    static function bit [9:0] entry(input int slot, input int select, input int halfwords);
      return {4'(slot), 4'(select), 2'(halfwords - 1)};
    endfunction

    static function bit [127:0] random_bits();
      bit [127:0] value;
      for (int w = 0; w < 4; w++) begin
        value[32*w +: 32] = $urandom();
      end
      return value;
    endfunction

    static function bit [127:0] make(input int kind, input int entries);
      bit [127:0] row;
      int         count;
      int         roll;
      row = random_bits();
      case (kind)
        ROW_FULL, ROW_FULL15: begin
          for (int k = 0; k < 12; k++) begin
            row[10*k +: 10] = entry(int'($urandom_range(15, 0)), int'($urandom_range(15, 0)), 4);
          end
          count = (kind == ROW_FULL) ? entries : 15;
        end
        ROW_EMPTY: count = 0;
        ROW_SMALL: begin
          count = int'($urandom_range(4, 1));
          for (int k = 0; k < 12; k++) begin
            row[10*k +: 10] = entry(int'($urandom_range(15, 0)), int'($urandom_range(15, 0)),
                                    int'($urandom_range(2, 1)));
          end
        end
        ROW_VARIED: begin
          for (int k = 0; k < 12; k++) begin
            row[10*k +: 10] = entry(int'($urandom_range(15, 0)), k, k % 4 + 1);
          end
          count = entries;
        end
        ROW_ONE: begin
          row[9:0] = entry(int'($urandom_range(15, 0)), int'($urandom_range(15, 0)), 1);
          count = 1;
        end
        default: begin
          roll = int'($urandom_range(99, 0));
          if (roll < 10) begin
            count = 0;
          end else if (roll < 25) begin
            count = int'($urandom_range(15, entries));
          end else begin
            count = int'($urandom_range(entries, 1));
          end
        end
      endcase
      row[123:120] = 4'(count);
      return row;
    endfunction

    // Rows shaped like Ethernet, VLAN, IPv4 or IPv6, TCP or UDP and VXLAN stacks
    static function bit [127:0] workload(input int variant, input int entries);
      bit [9:0]   list[$];
      bit [127:0] row;
      list.push_back(entry(0, 0, 4));
      list.push_back(entry(1, 0, 3));
      list.push_back(entry(2, 1, 2));
      if (variant % 2 == 0) begin
        list.push_back(entry(3, 2, 4));
        list.push_back(entry(4, 2, 4));
        list.push_back(entry(5, 2, 2));
      end else begin
        for (int s = 6; s < 11; s++) begin
          list.push_back(entry(s, 3, 4));
        end
      end
      if (variant < 2) begin
        list.push_back(entry(11, 4, 4));
        list.push_back(entry(12, 4, 4));
        list.push_back(entry(13, 4, 2));
      end else begin
        list.push_back(entry(14, 5, 4));
        list.push_back(entry(15, 6, 4));
      end
      row = random_bits();
      while (list.size() > entries) begin
        void'(list.pop_back());
      end
      for (int k = 0; k < list.size(); k++) begin
        row[10*k +: 10] = list[k];
      end
      row[123:120] = 4'(list.size());
      return row;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Accepted header vector
  // ---------------------------------------------------------------------------
  // A vector accepted while its template is being rewritten may use either
  // row, so it carries both and the scoreboard keeps whichever still matches.
  class header_record;
    bit [1023:0] data;
    bit [15:0]   valid;
    bit [7:0]    template_id;
    bit [127:0]  row_old;
    bit [127:0]  row_new;
    bit          two_rows;
    longint      cycle;
    int          number;
    byte_queue_t stack_old;
    byte_queue_t stack_new;

    function void build(input int entries);
      stack_old = header_stack(row_old, data, valid, entries);
      if (two_rows) begin
        stack_new = header_stack(row_new, data, valid, entries);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Accepted payload packet
  // ---------------------------------------------------------------------------
  class payload_packet;
    byte_queue_t bytes;
    int          beat_end[$];
    longint      beat_cycle[$];
    bit          complete;
    int          number;

    // beat holding payload byte index, or -1 when not yet accepted
    function int beat_of(input int index);
      for (int b = 0; b < beat_end.size(); b++) begin
        if (beat_end[b] > index) begin
          return b;
        end
      end
      return -1;
    endfunction

    function int beats_done(input int emitted);
      int done;
      done = 0;
      for (int b = 0; b < beat_end.size(); b++) begin
        if (beat_end[b] <= emitted) begin
          done++;
        end
      end
      return done;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Payload packet to send
  // ---------------------------------------------------------------------------
  class source_packet;
    bit [511:0] data[$];
    bit [63:0]  keep[$];
  endclass

  // ---------------------------------------------------------------------------
  // Header vector offered by a directed step
  // ---------------------------------------------------------------------------
  class header_step;
    bit [7:0]  template_id;
    bit [15:0] valid;
    bit        mark;

    function new(input bit [7:0] template_id, input bit [15:0] valid, input bit mark);
      this.template_id = template_id;
      this.valid = valid;
      this.mark = mark;
    endfunction
  endclass

endpackage
