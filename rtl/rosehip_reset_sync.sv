// Reset synchronizer

module rosehip_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n,
  output logic logic_reset_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic delay1;
  logic delay2;

  // Release through two asynchronously cleared flops
  // Stage 1 clears to 0 and stage 2 sets to 1, so that the inverted outputs
  // give an active-low reset with a single flop type.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (stage2_qn)
  );

  assign sync_reset_n = test_mode ? reset_n : stage2_qn;

  // Delay by two ordinary flops
  // The domain's registers and ready outputs use only this output, so that
  // an asynchronous assertion never reaches a data input or a port directly.
  always_ff @(posedge clk) begin
    delay1 <= sync_reset_n;
    delay2 <= delay1;
  end

  assign logic_reset_n = delay2;

endmodule
