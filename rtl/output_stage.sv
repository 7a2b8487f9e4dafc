module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        restart,
  input  logic        fir_valid,
  input  logic [15:0] fir_i,
  input  logic [15:0] fir_q,
  input  logic        slow_enable,
  input  logic [3:0]  slow_window,
  input  logic [3:0]  slow_gain,
  input  logic [9:0]  slow_target,
  input  logic        dgain_enable,
  input  logic [3:0]  dgain_window,
  input  logic [3:0]  dgain_gain,
  input  logic [9:0]  dgain_target,
  input  logic [5:0]  dgain_init,
  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic        bb_valid,
  output logic        slow_step_valid,
  output logic [16:0] slow_step,
  output logic [11:0] dgain_accumulator,
  output logic        out_sat
);

  // beat sequence of one output
  // beat 0 is the cycle of fir_valid; the engine output holds for all eight beats.
  logic [8:0] beat;
  logic [8:1] beat_delay;

  assign beat = {beat_delay, fir_valid && run && !restart};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_delay <= '0;
    else if (restart)
      beat_delay <= '0;
    else
      beat_delay <= beat[7:0];

  // window positions in outputs since the restart
  logic [14:0] count;
  logic [14:0] slow_mask;
  logic [14:0] gain_mask;
  logic        slow_first;
  logic        slow_last;
  logic        gain_first;
  logic        gain_last;

  assign slow_mask = ~(15'h7fff << slow_window);
  assign gain_mask = ~(15'h7fff << dgain_window);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else if (restart)
      count <= '0;
    else if (beat[0])
      count <= count + 15'd1;

  always_ff @(posedge clk)
    if (beat[0]) begin
      slow_first <= (count & slow_mask) == 15'd0;
      slow_last <= (count | ~slow_mask) == 15'h7fff;
      gain_first <= (count & gain_mask) == 15'd0;
      gain_last <= (count | ~gain_mask) == 15'h7fff;
    end

  // digital gain factor
  logic [11:0] gain_accumulator;
  logic [2:0]  octave;
  logic [12:0] mantissa;

  assign octave = gain_accumulator[11:9];

  always_comb
    case (gain_accumulator[8:6])
      3'd0: mantissa = 13'd4096;
      3'd1: mantissa = 13'd4467;
      3'd2: mantissa = 13'd4871;
      3'd3: mantissa = 13'd5312;
      3'd4: mantissa = 13'd5793;
      3'd5: mantissa = 13'd6317;
      3'd6: mantissa = 13'd6889;
      default: mantissa = 13'd7512;
    endcase

  // shared multiplier operands
  // beat 0 and 1: gain products of I and Q, beat 2 and 3: squares of the engine
  // output, beat 4 and 5: squares of the output after the gain.
  logic [15:0] operand_a;
  logic [15:0] operand_b;

  always_comb begin
    if (beat[0] || beat[2])
      operand_a = fir_i;
    else if (beat[1] || beat[3])
      operand_a = fir_q;
    else if (beat[4])
      operand_a = bb_i;
    else
      operand_a = bb_q;
    operand_b = beat[0] || beat[1] ? 16'(mantissa) : operand_a;
  end

  // partial products of 8-bit halves of operand a
  logic               product_clk;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (beat[0] || beat[1] || beat[2] || beat[3] || beat[4] || beat[5]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= $signed({1'b0, operand_a[7:0]}) * $signed(operand_b);
    product_high <= $signed(operand_a[15:8]) * $signed(operand_b);
  end

  // accumulation
  // beat 1 and 2 add the rounding constant of the gain, beat 3 to 6 build the
  // two power sums.
  logic signed [28:0] scaled;
  logic [46:0]        slow_power;
  logic [46:0]        gain_power;
  logic signed [46:0] addend;
  logic signed [46:0] accumulation;

  always_comb begin
    addend = 47'sd1 <<< (5'd13 - 5'(octave));
    if (beat[3])
      addend = slow_first ? 47'sd0 : $signed(slow_power);
    else if (beat[4])
      addend = $signed(slow_power);
    else if (beat[5])
      addend = gain_first ? 47'sd0 : $signed(gain_power);
    else if (beat[6])
      addend = $signed(gain_power);
  end

  assign accumulation = addend + (47'(product_high) <<< 8) + 47'(product_low);

  logic scaled_clk;
  logic slow_clk;
  logic gain_clk;

  clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (beat[1] || beat[2]),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  clock_gate u_slow_gate (
    .clk       (clk),
    .enable    (beat[3] || beat[4]),
    .scan_en   (scan_en),
    .gated_clk (slow_clk)
  );

  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (beat[5] || beat[6]),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge scaled_clk)
    scaled <= accumulation[28:0];

  always_ff @(posedge slow_clk)
    slow_power <= accumulation;

  always_ff @(posedge gain_clk)
    gain_power <= accumulation;

  // scale and saturate, I on beat 2 and Q on beat 3
  logic signed [28:0] shifted;
  logic [15:0]        clipped;
  logic               saturated;
  logic [15:0]        held_i;
  logic               held_saturated;

  assign shifted = scaled >>> (4'd14 - 4'(octave));
  assign saturated = shifted > 29'sd32767 || shifted < -29'sd32768;
  assign clipped = shifted > 29'sd32767 ? 16'h7fff : shifted < -29'sd32768 ? 16'h8000 : shifted[15:0];

  always_ff @(posedge clk)
    if (beat[2]) begin
      held_i <= clipped;
      held_saturated <= saturated;
    end

  logic output_load;
  logic output_clk;

  assign output_load = beat[3] && run && !restart;

  // The gate also opens during reset, because a reset held from power-up
  // has no edge to clear bb_i and bb_q in simulation.
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n)
    if (!rst_n) begin
      bb_i <= '0;
      bb_q <= '0;
    end else begin
      bb_i <= held_i;
      bb_q <= clipped;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bb_valid <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      bb_valid <= output_load;
      out_sat <= output_load && (held_saturated || saturated);
    end

  // loop arithmetic shared by the slow and the digital-gain loop
  // The slow loop takes beats 5 and 6, the digital-gain loop beats 7 and 8. The
  // digital-gain step waits in the step register until beat 4 of the next
  // output, after that output's gain products.
  logic [8:0]         power_level;
  logic [8:0]         level;
  logic               slow_turn;
  logic signed [10:0] error;
  logic signed [16:0] step;

  power_log #(.WIDTH(47)) u_power_log (
    .power (beat[5] ? slow_power : gain_power),
    .level (power_level)
  );

  always_ff @(posedge clk)
    if (beat[5] || beat[7])
      level <= power_level;

  assign slow_turn = beat[6];
  assign error = slow_turn
               ? 11'($signed(slow_target)) + 11'({slow_window, 3'b000}) - 11'(level)
               : 11'($signed(dgain_target)) + 11'({dgain_window, 3'b000}) - 11'(level);

  always_ff @(posedge clk)
    if (beat[6] || beat[8])
      step <= (17'(error) <<< 6) >>> (slow_turn ? slow_gain : dgain_gain);

  assign slow_step = step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slow_step_valid <= 1'b0;
    else
      slow_step_valid <= beat[6] && slow_last && slow_enable && run && !restart;

  // digital-gain accumulator
  logic gain_pending;
  logic gain_apply;

  assign gain_apply = gain_pending && beat[4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gain_pending <= 1'b0;
    else if (restart)
      gain_pending <= 1'b0;
    else if (beat[8] && gain_last && dgain_enable)
      gain_pending <= 1'b1;
    else if (gain_apply)
      gain_pending <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gain_accumulator <= '0;
    else if (restart)
      gain_accumulator <= {dgain_init, 6'd0};
    else if (gain_apply)
      gain_accumulator <= clamp_step(gain_accumulator, step);

  assign dgain_accumulator = gain_accumulator;

  function automatic logic [11:0] clamp_step(input logic [11:0] value, input logic signed [16:0] change);
    logic signed [17:0] sum;
    sum = 18'($signed({1'b0, value})) + 18'(change);
    if (sum < 18'sd0)
      return 12'd0;
    if (sum > 18'sd4095)
      return 12'd4095;
    return sum[11:0];
  endfunction

endmodule
