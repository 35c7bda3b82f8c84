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
  logic              test_mode_n;

  // Sample the pin on both edges of reset
  // The flops carry no reset of their own, so assertion also takes STAGES
  // cycles and the clock must run while reset is held.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n};
  end

  // Pass the pin through in test so scan controls reset
  // The bypass is built from kit cells so that synthesis keeps it as two
  // terms. Left to itself, synthesis adds the term rst_n & stage_q, which
  // lets the raw pin reach the reset net in functional mode.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage_q[STAGES-1]),
    .Y  (rst_sync_n)
  );

endmodule
