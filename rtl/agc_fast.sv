module agc_fast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_data,
  input  logic        run,
  input  logic        restart,
  input  logic        fast_enable,
  input  logic [3:0]  fast_window,
  input  logic [3:0]  fast_gain,
  input  logic [9:0]  fast_target,
  input  logic [6:0]  vga_init,
  input  logic        order,
  input  logic        slow_step_valid,
  input  logic [16:0] slow_step,
  output logic [6:0]  vga_gain,
  output logic [12:0] vga_accumulator,
  output logic        vga_rail
);

  // input register
  logic [11:0] sample;

  always_ff @(posedge clk)
    sample <= adc_data;

  // window position of the sample in the input register
  logic [14:0] count;
  logic [14:0] position;
  logic [14:0] window_mask;

  assign position = restart ? 15'd0 : count;
  assign window_mask = ~(15'h7fff << fast_window);

  always_ff @(posedge clk)
    count <= position + 15'd1;

  // square
  logic [22:0] square;
  logic        square_valid;
  logic        square_first;
  logic        square_last;

  always_ff @(posedge clk) begin
    square <= 23'($signed(sample) * $signed(sample));
    square_first <= (position & window_mask) == 15'd0;
    square_last <= (position | ~window_mask) == 15'h7fff;
  end

  // window sum
  logic [37:0] window_sum;
  logic        window_done;

  always_ff @(posedge clk)
    window_sum <= (square_first ? 38'd0 : window_sum) + 38'(square);

  // logarithm
  logic [8:0] power_level;
  logic [8:0] level;
  logic       level_valid;

  power_log #(.WIDTH(38)) u_power_log (
    .power (window_sum),
    .level (power_level)
  );

  always_ff @(posedge clk)
    level <= power_level;

  // scaled error
  logic signed [10:0] error;
  logic signed [16:0] step;
  logic               step_valid;

  assign error = 11'($signed(fast_target)) + 11'({fast_window, 3'b000}) - 11'(level);

  always_ff @(posedge clk)
    step <= (17'(error) <<< 6) >>> fast_gain;

  // pipeline qualifiers
  // A restart drops the windows in flight, and so does a stop, through run at the accumulator.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_valid <= 1'b0;
      window_done <= 1'b0;
      level_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      square_valid <= run;
      window_done <= square_valid && square_last && !restart;
      level_valid <= window_done && !restart;
      step_valid <= level_valid && fast_enable && !restart;
    end

  // accumulator with the fast and slow steps in the order selected
  logic        fast_apply;
  logic        slow_apply;
  logic        first_apply;
  logic        second_apply;
  logic [16:0] first_step;
  logic [16:0] second_step;
  logic [12:0] first_value;
  logic [12:0] second_value;
  logic [12:0] accumulator;

  assign fast_apply = step_valid && run;
  assign slow_apply = slow_step_valid && run;
  assign first_apply = order ? slow_apply : fast_apply;
  assign second_apply = order ? fast_apply : slow_apply;
  assign first_step = order ? slow_step : step;
  assign second_step = order ? step : slow_step;
  assign first_value = first_apply ? clamp_step(accumulator, first_step) : accumulator;
  assign second_value = second_apply ? clamp_step(first_value, second_step) : first_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accumulator <= 13'd4096;
      vga_rail <= 1'b0;
    end else if (restart) begin
      accumulator <= {vga_init, 6'd0};
      vga_rail <= 1'b0;
    end else begin
      accumulator <= second_value;
      vga_rail <= (first_apply && at_rail(first_value)) || (second_apply && at_rail(second_value));
    end

  assign vga_gain = accumulator[12:6];
  assign vga_accumulator = accumulator;

  function automatic logic [12:0] clamp_step(input logic [12:0] value, input logic [16:0] change);
    logic signed [17:0] sum;
    sum = 18'($signed({1'b0, value})) + 18'($signed(change));
    if (sum < 18'sd0)
      return 13'd0;
    if (sum > 18'sd8191)
      return 13'd8191;
    return sum[12:0];
  endfunction

  function automatic logic at_rail(input logic [12:0] value);
    return value == 13'd0 || value == 13'd8191;
  endfunction

endmodule
