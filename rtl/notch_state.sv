module notch_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [2:0]   read_notch,
  output logic         read_valid,
  output logic [3:0]   read_pole_shift,
  output logic [9:0]   read_phase,
  output logic [15:0]  read_x1_r,
  output logic [15:0]  read_x1_i,
  output logic [16:0]  read_y1_r,
  output logic [16:0]  read_y1_i,
  input  logic         seed_write,
  input  logic [2:0]   seed_notch,
  input  logic         seed_valid,
  input  logic [3:0]   seed_pole_shift,
  input  logic [15:0]  seed_omega,
  input  logic         history_write,
  input  logic         history_clear,
  input  logic [2:0]   history_notch,
  input  logic [15:0]  history_x1_r,
  input  logic [15:0]  history_x1_i,
  input  logic [16:0]  history_y1_r,
  input  logic [16:0]  history_y1_i,
  input  logic         omega_write,
  input  logic [2:0]   omega_notch,
  input  logic [15:0]  omega_next,
  output logic [15:0]  omega_current,
  output logic [127:0] notch_freq
);

  logic        valid_array [8];
  logic [3:0]  pole_shift_array [8];
  logic [15:0] omega_array [8];
  logic [15:0] x1_r_array [8];
  logic [15:0] x1_i_array [8];
  logic [16:0] y1_r_array [8];
  logic [16:0] y1_i_array [8];

  for (genvar n = 0; n < 8; n++) begin : gen_notch
    logic        seed_load;
    logic        omega_load;
    logic        history_load;
    logic        omega_clk;
    logic        history_clk;
    logic        valid;
    logic [3:0]  pole_shift;
    logic [15:0] omega;
    logic [15:0] x1_r;
    logic [15:0] x1_i;
    logic [16:0] y1_r;
    logic [16:0] y1_i;

    assign seed_load = seed_write && seed_notch == 3'(n);
    assign omega_load = omega_write && omega_notch == 3'(n);
    assign history_load = clear || (history_write && history_notch == 3'(n));

    // seed fields
    always_ff @(posedge clk) begin
      if (seed_load) begin
        valid <= seed_valid;
        pole_shift <= seed_pole_shift;
      end
    end

    // frequency word, read by the host from reset on
    // The gate also opens during reset so that a reset held from power-up
    // clears the word in simulation, where it has no reset edge.
    clock_gate u_omega_gate (
      .clk       (clk),
      .enable    (seed_load || omega_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (omega_clk)
    );

    always_ff @(posedge omega_clk or negedge rst_n) begin
      if (!rst_n) begin
        omega <= 16'd0;
      end else if (omega_load) begin
        omega <= omega_next;
      end else begin
        omega <= seed_omega;
      end
    end

    // last input and last state
    clock_gate u_history_gate (
      .clk       (clk),
      .enable    (history_load),
      .scan_en   (scan_en),
      .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk) begin
      if (clear || history_clear) begin
        x1_r <= 16'd0;
        x1_i <= 16'd0;
        y1_r <= 17'd0;
        y1_i <= 17'd0;
      end else begin
        x1_r <= history_x1_r;
        x1_i <= history_x1_i;
        y1_r <= history_y1_r;
        y1_i <= history_y1_i;
      end
    end

    assign valid_array[n] = valid;
    assign pole_shift_array[n] = pole_shift;
    assign omega_array[n] = omega;
    assign x1_r_array[n] = x1_r;
    assign x1_i_array[n] = x1_i;
    assign y1_r_array[n] = y1_r;
    assign y1_i_array[n] = y1_i;
    assign notch_freq[16*n +: 16] = omega;
  end

  // section read for stage 1
  assign read_valid = valid_array[read_notch];
  assign read_pole_shift = pole_shift_array[read_notch];
  assign read_phase = omega_array[read_notch][15:6];
  assign read_x1_r = x1_r_array[read_notch];
  assign read_x1_i = x1_i_array[read_notch];
  assign read_y1_r = y1_r_array[read_notch];
  assign read_y1_i = y1_i_array[read_notch];

  // frequency read for the step of the last stage
  assign omega_current = omega_array[omega_notch];

endmodule
