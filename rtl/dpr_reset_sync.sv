// -----------------------------------------------------------------------------
// dpr_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// -----------------------------------------------------------------------------

module dpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage_n;
  logic second_stage_n;

  // The stages are kit cells so that they keep fixed names and their LVT
  // flavour, and scan insertion passes them by (the kit has no scan flop with
  // an asynchronous reset). The cell only has an inverted output, so the first
  // stage is cleared and the second preset, which gives the release without an
  // inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_stage_n)
  );

  // test bypass
  assign rst_sync_n = test_mode ? rst_n : second_stage_n;

endmodule
