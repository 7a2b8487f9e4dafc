module profile_rule (
  input  logic        clk,
  input  logic [11:0] decimation,
  input  logic [23:0] length,
  output logic        valid
);

  // The limit min(T, 128) of stage k is 16 times the product of the
  // decimations up to k, saturated at 8. Saturating keeps every factor to 4 bits.
  function automatic logic [3:0] limited_product(input logic [3:0] left, input logic [3:0] right);
    logic [7:0] product;
    product = left * right;
    return (product > 8'd8) ? 4'd8 : product[3:0];
  endfunction

  // fields and first product
  logic       fields_ok;
  logic [8:0] window [3];
  logic [3:0] span_first;
  logic [3:0] span_second;
  logic [3:0] decimation_third;

  always_ff @(posedge clk) begin
    fields_ok <= 1'b1;
    for (int stage = 0; stage < 3; stage++) begin
      if (decimation[4*stage +: 4] == 4'd0 || decimation[4*stage +: 4] > 4'd8 || length[8*stage +: 8] == 8'd0) begin
        fields_ok <= 1'b0;
      end
      window[stage] <= {1'b0, length[8*stage +: 8]} + {5'd0, decimation[4*stage +: 4]};
    end
    span_first <= decimation[3:0];
    span_second <= limited_product(decimation[3:0], decimation[7:4]);
    decimation_third <= decimation[11:8];
  end

  // window against limit
  logic [3:0] span_third;

  assign span_third = limited_product(span_second, decimation_third);

  always_ff @(posedge clk) begin
    valid <= fields_ok
          && window[0] <= {1'b0, span_first, 4'd0}
          && window[1] <= {1'b0, span_second, 4'd0}
          && window[2] <= {1'b0, span_third, 4'd0};
  end

endmodule
