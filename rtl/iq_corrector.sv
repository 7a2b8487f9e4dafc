module iq_corrector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        restart,
  input  logic        cic_valid,
  input  logic [15:0] cic_i,
  input  logic [15:0] cic_q,
  input  logic        iq_track,
  input  logic [15:0] iq_init_gain,
  input  logic [15:0] iq_init_phase,
  input  logic [2:0]  iq_window,
  input  logic [3:0]  iq_step,
  output logic        iq_valid,
  output logic [15:0] iq_i,
  output logic [15:0] iq_q,
  output logic [15:0] iq_gain_state,
  output logic [15:0] iq_phase_state
);

  // beat sequence of one sample
  // beat 0 is the cycle of cic_valid; the CIC output holds for all eight beats.
  logic [8:0] beat;
  logic [8:1] beat_delay;

  assign beat = {beat_delay, cic_valid && !restart};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_delay <= '0;
    else if (restart)
      beat_delay <= '0;
    else
      beat_delay <= beat[7:0];

  // window position
  logic [11:0] count;
  logic [11:0] window_mask;
  logic [11:0] position;
  logic        window_first;
  logic        window_second;
  logic        window_last;

  assign window_mask = ~(12'hfff << (4'd5 + 4'(iq_window)));
  assign position = count & window_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else if (restart)
      count <= '0;
    else if (beat[0])
      count <= count + 12'd1;

  always_ff @(posedge clk)
    if (beat[0]) begin
      window_first <= position == 12'd0;
      window_second <= position == 12'd1;
      window_last <= position == window_mask;
    end

  // shared multiplier operands
  // beat 0: g * xq, beat 1: p * xi, beat 2: xi * xi, beat 4: -(zq * zq),
  // beat 5: zq * xi. The negative square uses (~a) * b + b = -(a * b).
  logic [15:0] gain;
  logic [15:0] phase;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic        negate;

  always_comb begin
    operand_a = iq_q;
    operand_b = cic_i;
    negate = 1'b0;
    if (beat[0]) begin
      operand_a = gain;
      operand_b = cic_q;
    end else if (beat[1]) begin
      operand_a = phase;
    end else if (beat[2]) begin
      operand_a = cic_i;
    end else if (beat[4]) begin
      operand_b = iq_q;
      negate = 1'b1;
    end
  end

  // partial products of 8-bit halves of operand a
  logic               product_load;
  logic               product_clk;
  logic [15:0]        multiplicand;
  logic signed [24:0] product_low;
  logic signed [23:0] product_high;

  assign product_load = beat[0] || beat[1] || beat[2] || beat[4] || beat[5];
  assign multiplicand = negate ? ~operand_a : operand_a;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= $signed({1'b0, multiplicand[7:0]}) * $signed(operand_b)
                 + (negate ? 25'($signed(operand_b)) : 25'sd0);
    product_high <= $signed(multiplicand[15:8]) * $signed(operand_b);
  end

  // accumulation
  // beat 1 and 2 form the corrector sum with its rounding constant, beat 3 and
  // 5 the difference of the squares, beat 6 the cross product.
  logic signed [31:0] corrector_sum;
  logic signed [42:0] square_difference;
  logic signed [41:0] cross_sum;
  logic signed [42:0] addend;
  logic signed [42:0] accumulation;

  always_comb begin
    addend = 43'sd8192;
    if (beat[2])
      addend = 43'(corrector_sum);
    else if (beat[3])
      addend = window_first ? 43'sd0 : square_difference;
    else if (beat[5])
      addend = square_difference;
    else if (beat[6])
      addend = window_first ? 43'sd0 : 43'(cross_sum);
  end

  assign accumulation = addend + (43'(product_high) <<< 8) + 43'(product_low);

  logic corrector_clk;
  logic difference_clk;
  logic cross_clk;

  clock_gate u_corrector_gate (
    .clk       (clk),
    .enable    (beat[1] || beat[2]),
    .scan_en   (scan_en),
    .gated_clk (corrector_clk)
  );

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (beat[3] || beat[5]),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  clock_gate u_cross_gate (
    .clk       (clk),
    .enable    (beat[6]),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge corrector_clk)
    corrector_sum <= accumulation[31:0];

  always_ff @(posedge difference_clk)
    square_difference <= accumulation;

  always_ff @(posedge cross_clk)
    cross_sum <= accumulation[41:0];

  // corrected sample on beat 3
  logic [15:0] corrected;
  logic        output_clk;

  assign corrected = saturate16(22'($signed(corrector_sum[31:14])));

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (beat[3]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    iq_i <= cic_i;
    iq_q <= corrected;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      iq_valid <= 1'b0;
    else
      iq_valid <= beat[3] && run && !restart;

  // window update
  // Beats 6 and 7 of a window's last sample shift the difference and the cross
  // sum, beat 7 and 8 form the new gain and phase. They wait in their own
  // registers because the next two samples are still corrected with the old ones.
  logic               update_pending;
  logic               update_apply;
  logic               update_load;
  logic               update_clk;
  logic [4:0]         update_shift;
  logic signed [20:0] shift_in;
  logic signed [20:0] shifted;
  logic signed [21:0] gain_sum;
  logic signed [21:0] phase_sum;
  logic [15:0]        gain_next;
  logic [15:0]        phase_next;

  assign update_shift = 5'(iq_window) + 5'(iq_step);
  assign shift_in = beat[6] ? square_difference[42:22] : cross_sum[41:21];
  assign gain_sum = 22'($signed(gain)) + 22'(shifted);
  assign phase_sum = 22'($signed(phase)) - 22'(shifted);
  assign update_load = window_last && update_pending && (beat[6] || beat[7] || beat[8]);
  assign update_apply = window_second && update_pending && beat[2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      update_pending <= 1'b0;
    else if (restart || update_apply)
      update_pending <= 1'b0;
    else if (beat[5] && window_last && iq_track)
      update_pending <= 1'b1;

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_load),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!beat[8])
      shifted <= shift_in >>> update_shift;
    if (beat[7])
      gain_next <= saturate16(gain_sum);
    if (beat[8])
      phase_next <= saturate16(phase_sum);
  end

  // gain and phase in use
  // The gate also opens during reset. A reset held from power-up gives the
  // register no reset edge, so only a clock edge clears it in simulation.
  logic state_clk;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (restart || update_apply || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n)
    if (!rst_n) begin
      gain <= 16'h4000;
      phase <= 16'h0000;
    end else if (restart) begin
      gain <= iq_init_gain;
      phase <= iq_init_phase;
    end else begin
      gain <= gain_next;
      phase <= phase_next;
    end

  assign iq_gain_state = gain;
  assign iq_phase_state = phase;

  function automatic logic [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    if (value < -22'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

endmodule
