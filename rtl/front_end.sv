module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] adc_data,
  input  logic        run,
  input  logic        restart,
  input  logic [31:0] nco_freq,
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

  logic        mixer_start;
  logic [15:0] mixer_i;
  logic [15:0] mixer_q;
  logic        cic_valid;
  logic [15:0] cic_i;
  logic [15:0] cic_q;

  nco_mixer u_nco_mixer (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .restart     (restart),
    .nco_freq    (nco_freq),
    .mixer_start (mixer_start),
    .mixer_i     (mixer_i),
    .mixer_q     (mixer_q)
  );

  cic_decimator u_cic_decimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run         (run),
    .restart     (restart),
    .mixer_start (mixer_start),
    .mixer_i     (mixer_i),
    .mixer_q     (mixer_q),
    .cic_valid   (cic_valid),
    .cic_i       (cic_i),
    .cic_q       (cic_q)
  );

  iq_corrector u_iq_corrector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .restart        (restart),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .iq_track       (iq_track),
    .iq_init_gain   (iq_init_gain),
    .iq_init_phase  (iq_init_phase),
    .iq_window      (iq_window),
    .iq_step        (iq_step),
    .iq_valid       (iq_valid),
    .iq_i           (iq_i),
    .iq_q           (iq_q),
    .iq_gain_state  (iq_gain_state),
    .iq_phase_state (iq_phase_state)
  );

endmodule
