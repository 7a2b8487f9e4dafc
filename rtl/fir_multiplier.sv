module fir_multiplier (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [15:0] coefficient,
  output logic [31:0] product
);

  logic signed [15:0] sample_signed;
  logic signed [7:0]  coefficient_high;
  logic signed [8:0]  coefficient_low;
  logic signed [23:0] partial_high;
  logic signed [23:0] partial_low;

  assign sample_signed = sample;
  assign coefficient_high = coefficient[15:8];
  assign coefficient_low = {1'b0, coefficient[7:0]};

  // partial products of the coefficient bytes
  always_ff @(posedge clk) begin
    partial_high <= sample_signed * coefficient_high;
    partial_low <= sample_signed * coefficient_low;
  end

  // product sum
  always_ff @(posedge clk) begin
    product <= 32'({partial_high, 8'd0} + 32'(partial_low));
  end

endmodule
