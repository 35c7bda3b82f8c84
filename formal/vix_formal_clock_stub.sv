// Solver step clock stub

// Stand in for vix_formal_clock.v until the Verilog frontend reads it
(* blackbox *)
module vix_formal_clock (
  output logic clk
);
endmodule
