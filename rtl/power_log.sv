module power_log #(
  parameter  int WIDTH = 38,
  localparam int LEVEL_WIDTH = $clog2(8 * WIDTH)
) (
  input  logic [WIDTH-1:0]       power,
  output logic [LEVEL_WIDTH-1:0] level
);

  // leading one
  logic [WIDTH-1:0] higher;
  logic [WIDTH-1:0] leading;

  always_comb begin
    higher[WIDTH-1] = 1'b0;
    for (int position = WIDTH - 2; position >= 0; position--)
      higher[position] = higher[position+1] | power[position+1];
  end

  assign leading = power & ~higher;

  // octave and the three bits below the leading one
  logic [WIDTH+2:0] padded;

  assign padded = {power, 3'b000};

  always_comb begin
    level = '0;
    for (int position = 0; position < WIDTH; position++)
      level = level | ({LEVEL_WIDTH{leading[position]}}
                       & (LEVEL_WIDTH'(8 * position) | LEVEL_WIDTH'(padded[position +: 3])));
  end

endmodule
