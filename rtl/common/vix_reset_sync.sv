// Reset synchronizer

module vix_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage_q;

  // Sample the pin on both edges of reset
  // The flops carry no reset of their own, so assertion also takes STAGES
  // cycles and the clock must run while reset is held.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n};
  end

  // Pass the pin through in test so scan controls reset
  assign rst_sync_n = test_mode ? rst_n : stage_q[STAGES-1];

endmodule
