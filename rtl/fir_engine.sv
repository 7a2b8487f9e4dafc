module fir_engine #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        run,
  input  logic        restart,
  input  logic        notch_valid,
  input  logic [15:0] notch_i,
  input  logic [15:0] notch_q,
  input  logic [1:0]  profile,
  input  logic [11:0] stage_decimation,
  input  logic [23:0] stage_length,
  input  logic [14:0] stage_shift,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [1:0]  coef_bank,
  input  logic [8:0]  coef_address,
  input  logic [31:0] coef_write_data,
  output logic        fir_valid,
  output logic [15:0] fir_i,
  output logic [15:0] fir_q,
  output logic        fir_sat,
  output logic        coef_done,
  output logic [31:0] coef_read_data
);

  // A profile defines three stages, so only LANES = 6 gives a complete engine.
  localparam int PAIRS = LANES / 2;
  localparam int STAGES = 3;

  logic clear;

  assign clear = restart | ~run;

  // host access to the coefficient banks
  logic             host_start;
  logic             host_latch;
  logic             host_wait;
  logic             host_capture;
  logic [1:0]       host_bank;
  logic [PAIRS-1:0] host_select;
  logic             host_write;
  logic [8:0]       host_address;
  logic [31:0]      host_write_data;

  assign host_start = coef_request & ~host_latch & ~host_wait & ~host_capture & ~coef_done;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      host_select <= '0;
      host_write <= 1'b0;
      host_address <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        host_select[pair] <= host_start & (coef_bank == 2'(pair));
      end
      host_write <= coef_write;
      host_address <= coef_address;
    end
  end

  // The request holds its data until done, so the write data need no load enable.
  always_ff @(posedge clk) begin
    host_write_data <= coef_write_data;
  end

  // Read data are captured two cycles after the macro samples the read, because the capture registers sit
  // too far from the pins for one. The select is high for that one edge only, and a write skips the capture.
  // The handshake takes the synchronous reset, since it reaches the port registers' selects.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      host_latch <= 1'b0;
      host_wait <= 1'b0;
      host_capture <= 1'b0;
      coef_done <= 1'b0;
      host_bank <= '0;
    end else begin
      host_latch <= host_start;
      host_wait <= host_latch;
      host_capture <= host_wait & ~host_write;
      coef_done <= host_capture | (host_wait & host_write);
      if (host_start) begin
        host_bank <= coef_bank;
      end
    end
  end

  // stage chain
  logic        stream_valid [PAIRS+1];
  logic [15:0] stream_i [PAIRS+1];
  logic [15:0] stream_q [PAIRS+1];
  logic [31:0] host_read_data [PAIRS];
  logic [PAIRS-1:0] stage_sat;

  assign stream_valid[0] = notch_valid;
  assign stream_i[0] = notch_i;
  assign stream_q[0] = notch_q;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic [3:0] decimation;
    logic [7:0] length;
    logic [4:0] shift;

    if (pair < STAGES) begin : gen_stage
      assign decimation = stage_decimation[4*pair +: 4];
      assign length = stage_length[8*pair +: 8];
      assign shift = stage_shift[5*pair +: 5];
    end else begin : gen_spare
      // a pair beyond the profile's stages runs the reset configuration
      assign decimation = 4'd1;
      assign length = 8'd1;
      assign shift = 5'd0;
    end

    fir_pair u_pair (
      .clk             (clk),
      .rst_n           (rst_n),
      .sram_rst_n      (sram_rst_n),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .clear           (clear),
      .profile         (profile),
      .decimation      (decimation),
      .length          (length),
      .shift           (shift),
      .in_valid        (stream_valid[pair]),
      .in_i            (stream_i[pair]),
      .in_q            (stream_q[pair]),
      .out_valid       (stream_valid[pair+1]),
      .out_i           (stream_i[pair+1]),
      .out_q           (stream_q[pair+1]),
      .out_sat         (stage_sat[pair]),
      .host_select     (host_select[pair]),
      .host_write      (host_write),
      .host_address    (host_address),
      .host_write_data (host_write_data),
      .host_capture    (host_capture & (host_bank == 2'(pair))),
      .host_read_data  (host_read_data[pair])
    );
  end

  // An output released just before a restart would otherwise leave in the restart cycle itself.
  assign fir_valid = stream_valid[PAIRS] & ~clear;
  assign fir_i = stream_i[PAIRS];
  assign fir_q = stream_q[PAIRS];
  assign fir_sat = |stage_sat & ~clear;

  always_comb begin
    coef_read_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (host_bank == 2'(pair)) begin
        coef_read_data = host_read_data[pair];
      end
    end
  end

endmodule
