module notch_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        flush,
  input  logic        notch_on,
  input  logic        notch_track,
  input  logic [3:0]  notch_step,
  input  logic [2:0]  notch_select,
  input  logic        sample_ready,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  input  logic        seed_ready,
  input  logic        seed_valid,
  input  logic [3:0]  seed_pole_shift,
  input  logic [9:0]  seed_phase,
  input  logic        state_valid,
  input  logic [3:0]  state_pole_shift,
  input  logic [9:0]  state_phase,
  input  logic [15:0] state_x1_r,
  input  logic [15:0] state_x1_i,
  input  logic [16:0] state_y1_r,
  input  logic [16:0] state_y1_i,
  input  logic [15:0] omega_current,
  output logic        history_write,
  output logic        history_clear,
  output logic [2:0]  history_notch,
  output logic [15:0] history_x1_r,
  output logic [15:0] history_x1_i,
  output logic [16:0] history_y1_r,
  output logic [16:0] history_y1_i,
  output logic        omega_write,
  output logic [2:0]  omega_notch,
  output logic [15:0] omega_next,
  output logic        notch_valid,
  output logic [15:0] notch_i,
  output logic [15:0] notch_q,
  output logic        notch_sat
);

  // The section of notch n enters stage 1 in the cycle in which notch_select
  // is n and sits in stage k while notch_select is n - k. Its output leaves
  // stage 7 just as notch n + 1 is selected, so the loop needs no extra delay.

  logic        stage1_valid;
  logic        stage1_active;
  logic        stage1_seeded;
  logic [15:0] stage1_x_r;
  logic [15:0] stage1_x_i;
  logic [15:0] stage1_x1_r;
  logic [15:0] stage1_x1_i;
  logic [16:0] stage1_y1_r;
  logic [16:0] stage1_y1_i;
  logic [9:0]  stage1_phase;
  logic [3:0]  stage1_pole_shift;

  logic        stage7_valid;
  logic [15:0] stage7_out_r;
  logic [15:0] stage7_out_i;

  // section input
  logic        first_notch;
  logic        entry_valid;
  logic [15:0] entry_r;
  logic [15:0] entry_i;

  assign first_notch = notch_select == 3'd0;
  assign entry_valid = first_notch ? sample_ready : stage7_valid;
  assign entry_r = first_notch ? iq_i : stage7_out_r;
  assign entry_i = first_notch ? iq_q : stage7_out_i;

  // seed multiplexer
  logic        section_valid;
  logic [3:0]  pole_shift;
  logic [9:0]  phase;

  assign section_valid = seed_ready ? seed_valid : state_valid;
  assign pole_shift = seed_ready ? seed_pole_shift : state_pole_shift;
  assign phase = seed_ready ? seed_phase : state_phase;

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_active <= 1'b0;
      stage1_seeded <= 1'b0;
    end else begin
      stage1_valid <= entry_valid && !flush;
      stage1_active <= entry_valid && section_valid && notch_on && !flush;
      stage1_seeded <= entry_valid && seed_ready && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage1_x_r <= entry_r;
    stage1_x_i <= entry_i;
    stage1_x1_r <= seed_ready ? 16'd0 : state_x1_r;
    stage1_x1_i <= seed_ready ? 16'd0 : state_x1_i;
    stage1_y1_r <= seed_ready ? 17'd0 : state_y1_r;
    stage1_y1_i <= seed_ready ? 17'd0 : state_y1_i;
    stage1_phase <= phase;
    stage1_pole_shift <= pole_shift;
  end

  // rotation and difference d = x1 - (y1 - (y1 >> K))
  logic signed [13:0] sine;
  logic signed [13:0] cosine;
  logic signed [17:0] d_r;
  logic signed [17:0] d_i;

  sine_table u_sine_table (
    .phase  (stage1_phase),
    .sine   (sine),
    .cosine (cosine)
  );

  assign d_r = 18'($signed(stage1_x1_r)) - 18'($signed(stage1_y1_r))
             + 18'($signed(stage1_y1_r) >>> stage1_pole_shift);
  assign d_i = 18'($signed(stage1_x1_i)) - 18'($signed(stage1_y1_i))
             + 18'($signed(stage1_y1_i) >>> stage1_pole_shift);

  // stage 2
  logic               stage2_valid;
  logic               stage2_active;
  logic               stage2_seeded;
  logic [15:0]        stage2_x_r;
  logic [15:0]        stage2_x_i;
  logic signed [13:0] stage2_cosine;
  logic signed [13:0] stage2_sine;
  logic signed [17:0] stage2_d_r;
  logic signed [17:0] stage2_d_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_active <= 1'b0;
      stage2_seeded <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && !flush;
      stage2_active <= stage1_active && !flush;
      stage2_seeded <= stage1_seeded && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage2_x_r <= stage1_x_r;
    stage2_x_i <= stage1_x_i;
    stage2_cosine <= cosine;
    stage2_sine <= sine;
    stage2_d_r <= d_r;
    stage2_d_i <= d_i;
  end

  // partial products on the two halves of d
  logic signed [8:0] d_r_high;
  logic signed [8:0] d_i_high;
  logic signed [9:0] d_r_low;
  logic signed [9:0] d_i_low;

  assign d_r_high = stage2_d_r[17:9];
  assign d_i_high = stage2_d_i[17:9];
  assign d_r_low = $signed({1'b0, stage2_d_r[8:0]});
  assign d_i_low = $signed({1'b0, stage2_d_i[8:0]});

  // stage 3
  logic               stage3_valid;
  logic               stage3_active;
  logic               stage3_seeded;
  logic [15:0]        stage3_x_r;
  logic [15:0]        stage3_x_i;
  logic signed [21:0] stage3_cos_d_r_high;
  logic signed [21:0] stage3_sin_d_i_high;
  logic signed [21:0] stage3_cos_d_i_high;
  logic signed [21:0] stage3_sin_d_r_high;
  logic signed [22:0] stage3_cos_d_r_low;
  logic signed [22:0] stage3_sin_d_i_low;
  logic signed [22:0] stage3_cos_d_i_low;
  logic signed [22:0] stage3_sin_d_r_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_active <= 1'b0;
      stage3_seeded <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !flush;
      stage3_active <= stage2_active && !flush;
      stage3_seeded <= stage2_seeded && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage3_x_r <= stage2_x_r;
    stage3_x_i <= stage2_x_i;
    stage3_cos_d_r_high <= stage2_cosine * d_r_high;
    stage3_sin_d_i_high <= stage2_sine * d_i_high;
    stage3_cos_d_i_high <= stage2_cosine * d_i_high;
    stage3_sin_d_r_high <= stage2_sine * d_r_high;
    stage3_cos_d_r_low <= stage2_cosine * d_r_low;
    stage3_sin_d_i_low <= stage2_sine * d_i_low;
    stage3_cos_d_i_low <= stage2_cosine * d_i_low;
    stage3_sin_d_r_low <= stage2_sine * d_r_low;
  end

  // v = (c d + 2^12) >> 13
  logic signed [18:0] v_r;
  logic signed [18:0] v_i;

  assign v_r = 19'((((32'(stage3_cos_d_r_high) - 32'(stage3_sin_d_i_high)) <<< 9)
                    + 32'(stage3_cos_d_r_low) - 32'(stage3_sin_d_i_low) + 32'sd4096) >>> 13);
  assign v_i = 19'((((32'(stage3_cos_d_i_high) + 32'(stage3_sin_d_r_high)) <<< 9)
                    + 32'(stage3_cos_d_i_low) + 32'(stage3_sin_d_r_low) + 32'sd4096) >>> 13);

  // stage 4
  logic               stage4_valid;
  logic               stage4_active;
  logic               stage4_seeded;
  logic [15:0]        stage4_x_r;
  logic [15:0]        stage4_x_i;
  logic signed [18:0] stage4_v_r;
  logic signed [18:0] stage4_v_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_active <= 1'b0;
      stage4_seeded <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && !flush;
      stage4_active <= stage3_active && !flush;
      stage4_seeded <= stage3_seeded && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage4_x_r <= stage3_x_r;
    stage4_x_i <= stage3_x_i;
    stage4_v_r <= v_r;
    stage4_v_i <= v_i;
  end

  // y = x - v with both saturations
  function automatic logic [15:0] saturate_16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [16:0] saturate_17(input logic signed [19:0] value);
    if (value > 20'sd65535) begin
      return 17'h0FFFF;
    end
    if (value < -20'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  logic signed [19:0] y_r;
  logic signed [19:0] y_i;
  logic signed [15:0] out_r;
  logic signed [15:0] out_i;
  logic signed [16:0] y1_next_r;
  logic signed [16:0] y1_next_i;
  logic               clipped;

  assign y_r = 20'($signed(stage4_x_r)) - 20'(stage4_v_r);
  assign y_i = 20'($signed(stage4_x_i)) - 20'(stage4_v_i);
  assign out_r = saturate_16(y_r);
  assign out_i = saturate_16(y_i);
  assign y1_next_r = saturate_17(y_r);
  assign y1_next_i = saturate_17(y_i);

  assign clipped = stage4_active && (20'(out_r) != y_r || 20'(out_i) != y_i);

  // A seeded section clears its history even when it only passes the sample.
  assign history_write = stage4_valid && (stage4_active || stage4_seeded) && !flush;
  assign history_clear = !stage4_active;
  assign history_notch = notch_select + 3'd4;
  assign history_x1_r = stage4_x_r;
  assign history_x1_i = stage4_x_i;
  assign history_y1_r = y1_next_r;
  assign history_y1_i = y1_next_i;

  // stage 5
  logic               stage5_valid;
  logic               stage5_active;
  logic [15:0]        stage5_out_r;
  logic [15:0]        stage5_out_i;
  logic signed [16:0] stage5_y1_r;
  logic signed [16:0] stage5_y1_i;
  logic signed [18:0] stage5_v_r;
  logic signed [18:0] stage5_v_i;
  logic               stage5_clipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_active <= 1'b0;
      stage5_clipped <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid && !flush;
      stage5_active <= stage4_active && !flush;
      stage5_clipped <= clipped && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage5_out_r <= stage4_active ? out_r : stage4_x_r;
    stage5_out_i <= stage4_active ? out_i : stage4_x_i;
    stage5_y1_r <= y1_next_r;
    stage5_y1_i <= y1_next_i;
    stage5_v_r <= stage4_v_r;
    stage5_v_i <= stage4_v_i;
  end

  assign notch_sat = stage5_clipped;

  // bank output from notch 7
  // synchronous reset, since these feed the history banks' input registers
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      notch_valid <= 1'b0;
      notch_i <= 16'd0;
      notch_q <= 16'd0;
    end else begin
      notch_valid <= stage5_valid && notch_select == 3'd2 && !flush;
      if (stage5_valid && notch_select == 3'd2) begin
        notch_i <= stage5_out_r;
        notch_q <= stage5_out_i;
      end
    end
  end

  // gradient partial products on the two halves of y1
  logic signed [7:0] y1_r_high;
  logic signed [7:0] y1_i_high;
  logic signed [9:0] y1_r_low;
  logic signed [9:0] y1_i_low;

  assign y1_r_high = stage5_y1_r[16:9];
  assign y1_i_high = stage5_y1_i[16:9];
  assign y1_r_low = $signed({1'b0, stage5_y1_r[8:0]});
  assign y1_i_low = $signed({1'b0, stage5_y1_i[8:0]});

  // stage 6
  logic               stage6_valid;
  logic               stage6_active;
  logic [15:0]        stage6_out_r;
  logic [15:0]        stage6_out_i;
  logic signed [26:0] stage6_y1_r_v_i_high;
  logic signed [26:0] stage6_y1_i_v_r_high;
  logic signed [27:0] stage6_y1_r_v_i_low;
  logic signed [27:0] stage6_y1_i_v_r_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_active <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid && !flush;
      stage6_active <= stage5_active && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage6_out_r <= stage5_out_r;
    stage6_out_i <= stage5_out_i;
    stage6_y1_r_v_i_high <= y1_r_high * stage5_v_i;
    stage6_y1_i_v_r_high <= y1_i_high * stage5_v_r;
    stage6_y1_r_v_i_low <= y1_r_low * stage5_v_i;
    stage6_y1_i_v_r_low <= y1_i_low * stage5_v_r;
  end

  // e >> 16 with e = y1_r v_i - y1_i v_r
  logic signed [20:0] error;

  assign error = 21'((((37'(stage6_y1_r_v_i_high) - 37'(stage6_y1_i_v_r_high)) <<< 9)
                      + 37'(stage6_y1_r_v_i_low) - 37'(stage6_y1_i_v_r_low)) >>> 16);

  // stage 7
  logic               stage7_active;
  logic signed [20:0] stage7_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_active <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid && !flush;
      stage7_active <= stage6_active && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage7_out_r <= stage6_out_r;
    stage7_out_i <= stage6_out_i;
    stage7_error <= error;
  end

  // frequency step
  logic [15:0] correction;

  assign correction = 16'(stage7_error >>> notch_step);
  assign omega_write = stage7_valid && stage7_active && notch_track && !flush;
  assign omega_notch = notch_select - 3'd1;
  assign omega_next = omega_current - correction;

endmodule
