// -----------------------------------------------------------------------------
// dpr_scan_tb.sv
// Scan shift flush through every chain of a netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpr_scan_tb;

  localparam int CHAINS  = 24;
  localparam int PATTERN = 16;
  localparam int MARGIN  = 64;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic               core_clk = 1'b0;
  logic               cfg_clk  = 1'b0;
  logic [CHAINS-1:0]  scan_in  = '0;
  logic [CHAINS-1:0]  scan_out;

  dpr u_dpr (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .hv_valid     (1'b0),
    .hv_ready     (),
    .hv_data      ('0),
    .hv_hdr_valid ('0),
    .hv_template  ('0),
    .pl_tvalid    (1'b0),
    .pl_tready    (),
    .pl_tdata     ('0),
    .pl_tkeep     ('0),
    .pl_tlast     (1'b0),
    .eg_tvalid    (),
    .eg_tready    (1'b0),
    .eg_tdata     (),
    .eg_tkeep     (),
    .eg_tlast     (),
    .rc_in_valid  (1'b0),
    .rc_in_data   ('0),
    .rc_out_valid (),
    .rc_out_data  (),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both test clocks at 100 MHz, in phase
  always begin
    #5;
    core_clk = ~core_clk;
    cfg_clk  = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  int                flops;
  int                longest_allowed;
  int                fill_cycles;
  int                cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int                lengths [CHAINS];
  bit                inverted [CHAINS];
  int                failures;

  initial begin
    int total;
    int shortest;
    int longest;

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("scan-shift: FAIL, the scan flop count (+flops=N) is missing");
      $fatal(1);
    end

    // 0011 until every chain is full, then random bits
    longest_allowed = 2 * ((flops + CHAINS - 1) / CHAINS);
    fill_cycles     = longest_allowed + PATTERN;
    cycles          = fill_cycles + longest_allowed + MARGIN;
    sent            = new[cycles];
    seen            = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < fill_cycles) begin
        sent[cycle] = {CHAINS{1'((cycle % 4) / 2)}};
      end else begin
        sent[cycle] = CHAINS'($urandom());
      end
    end

    // sample before the next rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      scan_in     = sent[cycle];
    end

    // A chain of length L shows at cycle t what went in at t - L, inverted
    // when L is odd (every SDFH flop has only QN). Lockup latches and buffers
    // add neither a cycle nor an inversion.
    failures = 0;
    total    = 0;
    shortest = cycles;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      for (int length = 1; length <= longest_allowed && lengths[chain] == 0; length++) begin
        for (int invert = 0; invert < 2; invert++) begin
          bit                same;
          logic [CHAINS-1:0] out_word;
          logic [CHAINS-1:0] in_word;
          same = 1'b1;
          for (int cycle = length; cycle < cycles && same; cycle++) begin
            out_word = seen[cycle];
            in_word  = sent[cycle - length];
            same     = (out_word[chain] === (in_word[chain] ^ 1'(invert)));
          end
          if (same) begin
            lengths[chain]  = length;
            inverted[chain] = 1'(invert);
          end
        end
      end

      if (lengths[chain] == 0) begin
        $display("scan-shift: chain %0d shows no shifted copy of its input within %0d cycles",
                 chain, longest_allowed);
        failures++;
        continue;
      end
      if (inverted[chain] != 1'(lengths[chain] % 2)) begin
        $display("scan-shift: chain %0d is %0d flops long but %s its input",
                 chain, lengths[chain], inverted[chain] ? "inverts" : "does not invert");
        failures++;
      end
      $display("scan-shift: chain %2d  %4d flops  %s", chain, lengths[chain],
               inverted[chain] ? "inverted" : "true");
      total    += lengths[chain];
      shortest  = (lengths[chain] < shortest) ? lengths[chain] : shortest;
      longest   = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // Every scan flop on a chain, chains within 10 % of each other
    if (failures == 0 && total != flops) begin
      $display("scan-shift: chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0 && longest * 10 > shortest * 11) begin
      $display("scan-shift: chains from %0d to %0d flops differ by more than 10 %%", shortest, longest);
      failures++;
    end

    if (failures != 0) begin
      $display("scan-shift: FAIL, %0d fault(s) in %0d cycles", failures, cycles);
      $fatal(1);
    end
    $display("scan-shift: PASS, %0d chains, %0d flops, %0d to %0d per chain, %0d cycles",
             CHAINS, total, shortest, longest, cycles);
    $finish;
  end

endmodule
