// Job cycle counter properties

module vix_job_control_props (
  input logic        clk,
  input logic        rst_n,
  input logic        job_start,
  input logic        idle,
  input logic        done,
  input logic [31:0] cycles
);

  logic        reset_seen = 1'b0;
  logic        previous_valid = 1'b0;
  logic        previous_reset;
  logic        previous_cleared;
  logic        previous_idle;
  logic        previous_done;
  logic [31:0] previous_cycles;
  logic        counting;

  // Keep the values of the previous edge
  // The start state is left free, so the DONE checks wait for a first reset,
  // and the counter checks hold from power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    previous_valid <= 1'b1;
    previous_reset <= !rst_n;
    previous_cleared <= rst_n && job_start;
    previous_idle <= idle;
    previous_done <= done && reset_seen;
    previous_cycles <= cycles;
  end

  assign counting = previous_valid && !previous_reset && !previous_cleared;

  // Check each edge against the one before
  always_comb begin
    if (previous_valid && previous_cleared) begin
      clear: assert (cycles == '0);
    end
    if (previous_valid && previous_reset) begin
      hold_reset: assert (cycles == previous_cycles);
    end
    if (counting && previous_cycles == '1) begin
      saturate: assert (cycles == '1);
    end
    if (counting && !previous_idle && previous_cycles != '1) begin
      increment: assert (cycles == previous_cycles + 32'd1);
    end
    if (counting && previous_done) begin
      hold_done: assert (cycles == previous_cycles);
    end
    if (counting && previous_idle) begin
      hold_idle: assert (cycles == previous_cycles);
    end
  end

  // Tie DONE to IDLE after reset
  // The induction closes without this invariant too, but needs three steps
  // instead of two.
  always_comb begin
    if (reset_seen && done) begin
      done_idle: assert (idle);
    end
  end

endmodule

bind vix_job_control vix_job_control_props u_props (
  .clk       (clk),
  .rst_n     (rst_n),
  .job_start (job_start),
  .idle      (state_q == IDLE),
  .done      (done_q),
  .cycles    (cycles_q)
);
