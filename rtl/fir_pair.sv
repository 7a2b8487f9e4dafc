module fir_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        clear,
  input  logic [1:0]  profile,
  input  logic [3:0]  decimation,
  input  logic [7:0]  length,
  input  logic [4:0]  shift,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_sat,
  input  logic        host_select,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_write_data,
  input  logic        host_capture,
  output logic [31:0] host_read_data
);

  // derived configuration
  logic [6:0]  window_last;
  logic [3:0]  phase_last;
  logic [3:0]  phase_half;
  logic [7:0]  window_count;
  logic [30:0] round_constant;
  logic [4:0]  shift_amount;
  logic [8:0]  window_size;

  // The profile only changes with a restart, and the first window is read many cycles later.
  assign window_size = {1'b0, length} + {5'd0, decimation};

  always_ff @(posedge clk) begin
    window_last <= 7'(window_size - 9'd1);
    phase_last <= 4'({decimation, 1'b0} - 5'd1);
    phase_half <= decimation - 4'd1;
    window_count <= window_size[7:0];
    round_constant <= (shift == 5'd0) ? 31'd0 : 31'(1) << (shift - 5'd1);
    shift_amount <= shift;
  end

  // input phase and fill count
  logic       write_sample;
  logic [3:0] phase;
  logic [6:0] input_count;
  logic       window_start;
  logic       hold_pending;
  logic       hold_start;

  assign write_sample = in_valid & ~clear;
  assign window_start = write_sample & (phase == phase_last) & (input_count >= window_last);
  assign hold_start = write_sample & (phase == phase_half) & hold_pending;

  // synchronous reset, since the phase, the fill count and the valid reach the bank registers' enables
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      phase <= '0;
      input_count <= '0;
    end else if (clear) begin
      phase <= '0;
      input_count <= '0;
    end else if (in_valid) begin
      phase <= (phase == phase_last) ? 4'd0 : phase + 4'd1;
      if (input_count != 7'd127) begin
        input_count <= input_count + 7'd1;
      end
    end
  end

  // history write
  logic        history_write_select;
  logic [7:0]  history_write_address;
  logic [31:0] history_write_data;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      history_write_select <= 1'b0;
      history_write_address <= '0;
    end else begin
      history_write_select <= write_sample;
      if (write_sample) begin
        history_write_address <= history_write_address + 8'd1;
      end
    end
  end

  // The stream holds its data until the next valid, so the write data need no load enable.
  always_ff @(posedge clk) begin
    history_write_data <= {in_q, in_i};
  end

  // window read, oldest sample first
  logic       read_select;
  logic       read_last;
  logic [7:0] history_read_address;
  logic [8:0] coefficient_read_address;

  assign read_last = coefficient_read_address[6:0] == window_last;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      read_select <= 1'b0;
      history_read_address <= '0;
      coefficient_read_address <= '0;
    end else if (clear) begin
      read_select <= 1'b0;
    end else if (window_start) begin
      read_select <= 1'b1;
      history_read_address <= history_write_address + 8'd1 - {1'b0, window_last};
      coefficient_read_address <= {profile, 7'd0};
    end else if (read_select) begin
      read_select <= ~read_last;
      history_read_address <= history_read_address + 8'd1;
      coefficient_read_address[6:0] <= coefficient_read_address[6:0] + 7'd1;
    end
  end

  // banks
  logic [31:0] history_read_data;
  logic [31:0] coefficient_read_data;
  logic [31:0] host_port_read_data;
  logic [31:0] history_unused;

  sram_256x32 u_hist_bank (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rw_select     (history_write_select),
    .rw_write      (1'b1),
    .rw_address    (history_write_address),
    .rw_write_data (history_write_data),
    .rw_read_data  (history_unused),
    .r_select      (read_select),
    .r_address     (history_read_address),
    .r_read_data   (history_read_data)
  );

  sram_512x32 u_coef_bank (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rw_select     (host_select),
    .rw_write      (host_write),
    .rw_address    (host_address),
    .rw_write_data (host_write_data),
    .rw_read_data  (host_port_read_data),
    .r_select      (read_select),
    .r_address     (coefficient_read_address),
    .r_read_data   (coefficient_read_data)
  );

  // host read capture
  logic host_clk;

  clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_capture),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_read_data <= host_port_read_data;
  end

  // read capture
  logic [31:0] sample_word;
  logic [31:0] coefficient_word;

  always_ff @(posedge clk) begin
    sample_word <= history_read_data;
    coefficient_word <= coefficient_read_data;
  end

  // word flags, stage 1 at the macro, 2 at the capture, 3 and 4 in the multiplier, 5 at the accumulator
  logic [4:1] word_valid;
  logic [4:1] word_first;
  logic [5:1] word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_first <= '0;
      word_last <= '0;
    end else if (clear) begin
      word_valid <= '0;
      word_first <= '0;
      word_last <= '0;
    end else begin
      word_valid <= {word_valid[3:1], read_select};
      word_first <= {word_first[3:1], read_select & (coefficient_read_address[6:0] == 7'd0)};
      word_last <= {word_last[4:1], read_select & read_last};
    end
  end

  // lanes
  logic [15:0] lane_a_i;
  logic [15:0] lane_a_q;
  logic        lane_a_saturated;
  logic [15:0] lane_b_i;
  logic [15:0] lane_b_q;
  logic        lane_b_saturated;

  fir_lane u_lane_a (
    .clk            (clk),
    .scan_en        (scan_en),
    .sample_i       (sample_word[15:0]),
    .sample_q       (sample_word[31:16]),
    .coefficient    (coefficient_word[15:0]),
    .accumulate     (word_valid[4]),
    .load           (word_first[4]),
    .round_constant (round_constant),
    .shift          (shift_amount),
    .result_i       (lane_a_i),
    .result_q       (lane_a_q),
    .saturated      (lane_a_saturated)
  );

  fir_lane u_lane_b (
    .clk            (clk),
    .scan_en        (scan_en),
    .sample_i       (sample_word[15:0]),
    .sample_q       (sample_word[31:16]),
    .coefficient    (coefficient_word[31:16]),
    .accumulate     (word_valid[4]),
    .load           (word_first[4]),
    .round_constant (round_constant),
    .shift          (shift_amount),
    .result_i       (lane_b_i),
    .result_q       (lane_b_q),
    .saturated      (lane_b_saturated)
  );

  // Lane b leaves one output period after lane a. Its countdown starts at the input that comes D samples
  // after the window's newest one and runs through the same number of stages as a window read.
  logic       release_a;
  logic       release_b;
  logic [7:0] hold_count;
  logic [5:1] hold_last;

  assign release_a = word_last[5];
  assign release_b = hold_last[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
      hold_count <= '0;
      hold_last <= '0;
    end else if (clear) begin
      hold_pending <= 1'b0;
      hold_count <= '0;
      hold_last <= '0;
    end else begin
      if (window_start) begin
        hold_pending <= 1'b1;
      end else if (hold_start) begin
        hold_pending <= 1'b0;
      end
      if (hold_start) begin
        hold_count <= window_count;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end
      hold_last <= {hold_last[4:1], hold_count == 8'd1};
    end
  end

  // lane b hold
  logic        hold_clk;
  logic [15:0] hold_i;
  logic [15:0] hold_q;
  logic        hold_saturated;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (release_a),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_i <= lane_b_i;
    hold_q <= lane_b_q;
    hold_saturated <= lane_b_saturated;
  end

  // stage output
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (release_a | release_b),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= release_a ? lane_a_i : hold_i;
    out_q <= release_a ? lane_a_q : hold_q;
  end

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      out_valid <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      out_valid <= ~clear & (release_a | release_b);
      out_sat <= ~clear & (release_a ? lane_a_saturated : release_b & hold_saturated);
    end
  end

endmodule
