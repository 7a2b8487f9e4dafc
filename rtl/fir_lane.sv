module fir_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] coefficient,
  input  logic        accumulate,
  input  logic        load,
  input  logic [30:0] round_constant,
  input  logic [4:0]  shift,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic        saturated
);

  // products
  logic [31:0] product_i;
  logic [31:0] product_q;

  fir_multiplier u_multiplier_i (
    .clk         (clk),
    .sample      (sample_i),
    .coefficient (coefficient),
    .product     (product_i)
  );

  fir_multiplier u_multiplier_q (
    .clk         (clk),
    .sample      (sample_q),
    .coefficient (coefficient),
    .product     (product_q)
  );

  // accumulators
  logic        accumulator_clk;
  logic [39:0] accumulator_i;
  logic [39:0] accumulator_q;
  logic [39:0] start_value;

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  // The rounding term of the output shift is loaded with the first product, so no add follows the last one.
  assign start_value = {9'd0, round_constant};

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= (load ? start_value : accumulator_i) + {{8{product_i[31]}}, product_i};
    accumulator_q <= (load ? start_value : accumulator_q) + {{8{product_q[31]}}, product_q};
  end

  // shift and saturate
  logic saturated_i;
  logic saturated_q;

  fir_scale u_scale_i (
    .accumulator (accumulator_i),
    .shift       (shift),
    .result      (result_i),
    .saturated   (saturated_i)
  );

  fir_scale u_scale_q (
    .accumulator (accumulator_q),
    .shift       (shift),
    .result      (result_q),
    .saturated   (saturated_q)
  );

  assign saturated = saturated_i | saturated_q;

endmodule
