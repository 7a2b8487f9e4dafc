module nco_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_data,
  input  logic        restart,
  input  logic [31:0] nco_freq,
  output logic        mixer_start,
  output logic [15:0] mixer_i,
  output logic [15:0] mixer_q
);

  // input register and phase accumulator
  logic [11:0] sample;
  logic [31:0] phase;
  logic [31:0] sample_phase;

  always_ff @(posedge clk)
    sample <= adc_data;

  assign sample_phase = restart ? 32'd0 : phase;

  always_ff @(posedge clk)
    phase <= sample_phase + nco_freq;

  // table address
  // The table reads the address a + 256, so that its sine output is cos(a) and
  // its cosine output is sin(a + 512) = -sin(a).
  logic [9:0]  address;
  logic [11:0] address_sample;

  always_ff @(posedge clk) begin
    address <= {sample_phase[31:30] + 2'd1, sample_phase[29:22]};
    address_sample <= sample;
  end

  // table lookup
  logic [13:0] table_sine;
  logic [13:0] table_cosine;
  logic [13:0] cosine;
  logic [13:0] negative_sine;
  logic [11:0] table_sample;

  sine_table u_sine_table (
    .phase  (address),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_sine;
    negative_sine <= table_cosine;
    table_sample <= address_sample;
  end

  // partial products on 7-bit halves of the table value
  logic signed [18:0] in_phase_low;
  logic signed [18:0] in_phase_high;
  logic signed [18:0] quadrature_low;
  logic signed [18:0] quadrature_high;

  always_ff @(posedge clk) begin
    in_phase_low <= 19'($signed(table_sample) * $signed({1'b0, cosine[6:0]}));
    in_phase_high <= 19'($signed(table_sample) * $signed(cosine[13:7]));
    quadrature_low <= 19'($signed(table_sample) * $signed({1'b0, negative_sine[6:0]}));
    quadrature_high <= 19'($signed(table_sample) * $signed(negative_sine[13:7]));
  end

  // sum, round and scale
  always_ff @(posedge clk) begin
    mixer_i <= 16'(((26'(in_phase_high) <<< 7) + 26'(in_phase_low) + 26'sd512) >>> 10);
    mixer_q <= 16'(((26'(quadrature_high) <<< 7) + 26'(quadrature_low) + 26'sd512) >>> 10);
  end

  // restart marker travels with sample 0
  logic [2:0] start_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_delay <= '0;
      mixer_start <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], restart};
      mixer_start <= start_delay[2];
    end

endmodule
