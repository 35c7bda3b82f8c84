// Solver step clock

// Toggle clk at every solver step
// The frontend for the proofs' SystemVerilog reads a global clock as an
// ordinary input, so this file alone is read by the Verilog frontend.
module vix_formal_clock (
  output reg clk
);

  (* gclk *) reg global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

endmodule
