module notch_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         run,
  input  logic         restart,
  input  logic         iq_valid,
  input  logic [15:0]  iq_i,
  input  logic [15:0]  iq_q,
  input  logic         notch_on,
  input  logic         notch_track,
  input  logic [3:0]   notch_step,
  input  logic [4:0]   plan,
  input  logic         plan_change,
  input  logic [28:0]  plan_round,
  input  logic         spur_request,
  input  logic         spur_write,
  input  logic [7:0]   spur_address,
  input  logic [31:0]  spur_write_data,
  output logic         notch_valid,
  output logic [15:0]  notch_i,
  output logic [15:0]  notch_q,
  output logic [127:0] notch_freq,
  output logic         notch_sat,
  output logic         spur_done,
  output logic [31:0]  spur_read_data
);

  logic flush;
  logic sample_accept;
  logic unused_round_bits;

  assign flush = restart || !run;
  assign sample_accept = iq_valid && run && !restart;
  assign unused_round_bits = ^plan_round[28:3];

  // section schedule
  logic [2:0] notch_select;
  logic [2:0] sample_delay;
  logic       sample_ready;

  // Notch 0 takes each sample three cycles after iq_valid, the time a seed
  // read needs, and the notches follow in the order 0, 7, 6 ... 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_select <= 3'd0;
      sample_delay <= 3'd0;
    end else begin
      notch_select <= sample_accept ? 3'd2 : notch_select - 3'd1;
      sample_delay <= flush ? 3'd0 : {sample_delay[1:0], sample_accept};
    end
  end

  assign sample_ready = sample_delay[2];

  // spur table
  logic        host_select;
  logic        host_write;
  logic [7:0]  host_address;
  logic [31:0] host_write_data;
  logic [31:0] host_read_data;
  logic        seed_select;
  logic [7:0]  seed_address;
  logic [31:0] seed_read_data;

  sram_256x32 u_spur_bank (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rw_select     (host_select),
    .rw_write      (host_write),
    .rw_address    (host_address),
    .rw_write_data (host_write_data),
    .rw_read_data  (host_read_data),
    .r_select      (seed_select),
    .r_address     (seed_address),
    .r_read_data   (seed_read_data)
  );

  // seeds and host access
  logic        seed_write;
  logic        seed_ready;
  logic [2:0]  seed_notch;
  logic        seed_valid;
  logic [3:0]  seed_pole_shift;
  logic [15:0] seed_omega;

  notch_seeder u_seeder (
    .clk             (clk),
    .rst_n           (rst_n),
    .sram_rst_n      (sram_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .restart         (restart),
    .sample_accept   (sample_accept),
    .plan            (plan),
    .plan_change     (plan_change),
    .plan_round      (plan_round[2:0]),
    .spur_request    (spur_request),
    .spur_write      (spur_write),
    .spur_address    (spur_address),
    .spur_write_data (spur_write_data),
    .spur_done       (spur_done),
    .spur_read_data  (spur_read_data),
    .host_select     (host_select),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data),
    .seed_select     (seed_select),
    .seed_address    (seed_address),
    .seed_read_data  (seed_read_data),
    .seed_write      (seed_write),
    .seed_ready      (seed_ready),
    .seed_notch      (seed_notch),
    .seed_valid      (seed_valid),
    .seed_pole_shift (seed_pole_shift),
    .seed_omega      (seed_omega)
  );

  // section state
  logic        state_valid;
  logic [3:0]  state_pole_shift;
  logic [9:0]  state_phase;
  logic [15:0] state_x1_r;
  logic [15:0] state_x1_i;
  logic [16:0] state_y1_r;
  logic [16:0] state_y1_i;
  logic        history_write;
  logic        history_clear;
  logic [2:0]  history_notch;
  logic [15:0] history_x1_r;
  logic [15:0] history_x1_i;
  logic [16:0] history_y1_r;
  logic [16:0] history_y1_i;
  logic        omega_write;
  logic [2:0]  omega_notch;
  logic [15:0] omega_next;
  logic [15:0] omega_current;

  notch_state u_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (restart),
    .read_notch      (notch_select),
    .read_valid      (state_valid),
    .read_pole_shift (state_pole_shift),
    .read_phase      (state_phase),
    .read_x1_r       (state_x1_r),
    .read_x1_i       (state_x1_i),
    .read_y1_r       (state_y1_r),
    .read_y1_i       (state_y1_i),
    .seed_write      (seed_write),
    .seed_notch      (seed_notch),
    .seed_valid      (seed_valid),
    .seed_pole_shift (seed_pole_shift),
    .seed_omega      (seed_omega),
    .history_write   (history_write),
    .history_clear   (history_clear),
    .history_notch   (history_notch),
    .history_x1_r    (history_x1_r),
    .history_x1_i    (history_x1_i),
    .history_y1_r    (history_y1_r),
    .history_y1_i    (history_y1_i),
    .omega_write     (omega_write),
    .omega_notch     (omega_notch),
    .omega_next      (omega_next),
    .omega_current   (omega_current),
    .notch_freq      (notch_freq)
  );

  // section arithmetic
  notch_datapath u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .sram_rst_n       (sram_rst_n),
    .flush            (flush),
    .notch_on         (notch_on),
    .notch_track      (notch_track),
    .notch_step       (notch_step),
    .notch_select     (notch_select),
    .sample_ready     (sample_ready),
    .iq_i             (iq_i),
    .iq_q             (iq_q),
    .seed_ready       (seed_ready),
    .seed_valid       (seed_valid),
    .seed_pole_shift  (seed_pole_shift),
    .seed_phase       (seed_omega[15:6]),
    .state_valid      (state_valid),
    .state_pole_shift (state_pole_shift),
    .state_phase      (state_phase),
    .state_x1_r       (state_x1_r),
    .state_x1_i       (state_x1_i),
    .state_y1_r       (state_y1_r),
    .state_y1_i       (state_y1_i),
    .omega_current    (omega_current),
    .history_write    (history_write),
    .history_clear    (history_clear),
    .history_notch    (history_notch),
    .history_x1_r     (history_x1_r),
    .history_x1_i     (history_x1_i),
    .history_y1_r     (history_y1_r),
    .history_y1_i     (history_y1_i),
    .omega_write      (omega_write),
    .omega_notch      (omega_notch),
    .omega_next       (omega_next),
    .notch_valid      (notch_valid),
    .notch_i          (notch_i),
    .notch_q          (notch_q),
    .notch_sat        (notch_sat)
  );

endmodule
