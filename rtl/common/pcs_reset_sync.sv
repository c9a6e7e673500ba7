// ----------------------------------------------------------------------------
// pcs_reset_sync.sv : asynchronous-assert reset synchronizer
// ----------------------------------------------------------------------------

module pcs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The cells only have QN. The first stage clears and the second sets, so
  // the second stage's QN is the active-low reset with no gate between them.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage2_qn)
  );

  // Reset bypass in test so the reset stays controllable from its port
  assign rst_out_n = scan_mode ? rst_in_n : stage2_qn;

endmodule
