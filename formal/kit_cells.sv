// Kit cell stubs

// Leave the clock gate cell empty
// The proof cuts the registers behind both gates and then the cells
// themselves, because a free gated clock cannot be modelled in one clock domain.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
