module fir_scale (
  input  logic [39:0] accumulator,
  input  logic [4:0]  shift,
  output logic [15:0] result,
  output logic        saturated
);

  logic [39:0] shifted;

  assign shifted = $signed(accumulator) >>> shift;

  // sat16
  assign saturated = shifted[39:15] != {25{accumulator[39]}};
  assign result = saturated ? {accumulator[39], {15{~accumulator[39]}}} : shifted[15:0];

endmodule
