module chador_dif #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] adc_data,
  output logic [6:0]  vga_gain,

  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic        bb_valid,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_n;
  logic sram_rst_n;
  logic sram_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // synchronous in both edges, for the registers that drive SRAM inputs and those that feed their enables
  // and data
  sync_bit u_sram_reset (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (sram_rst_sync_n)
  );

  assign sram_rst_n = scan_mode ? rst_core_n : sram_rst_sync_n;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // host port
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        irq_level;

  ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .core_reset_n       (rst_n),
    .core_irq           (irq_level)
  );

  logic        host_valid;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_read_data;

  host_bridge u_bridge (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_done          (host_done),
    .host_error         (host_error),
    .host_read_data     (host_read_data)
  );

  // registers
  logic         run;
  logic         restart;
  logic [1:0]   profile;
  logic [4:0]   plan;
  logic         plan_change;
  logic [28:0]  plan_round;
  logic         notch_on;
  logic         notch_track;
  logic [3:0]   notch_step;
  logic         iq_track;
  logic [15:0]  iq_init_gain;
  logic [15:0]  iq_init_phase;
  logic [2:0]   iq_window;
  logic [3:0]   iq_step;
  logic [31:0]  nco_freq;
  logic         fast_enable;
  logic [3:0]   fast_window;
  logic [3:0]   fast_gain;
  logic [9:0]   fast_target;
  logic         slow_enable;
  logic [3:0]   slow_window;
  logic [3:0]   slow_gain;
  logic [9:0]   slow_target;
  logic         dgain_enable;
  logic [3:0]   dgain_window;
  logic [3:0]   dgain_gain;
  logic [9:0]   dgain_target;
  logic [6:0]   vga_init;
  logic         agc_order;
  logic [11:0]  stage_decimation;
  logic [23:0]  stage_length;
  logic [14:0]  stage_shift;
  logic [5:0]   dgain_init;

  logic         out_sat;
  logic         fir_sat;
  logic         notch_sat;
  logic         vga_rail;
  logic [15:0]  iq_gain_state;
  logic [15:0]  iq_phase_state;
  logic [127:0] notch_freq;
  logic [12:0]  vga_accumulator;
  logic [11:0]  dgain_accumulator;

  logic         spur_request;
  logic         spur_write;
  logic [7:0]   spur_address;
  logic [31:0]  spur_write_data;
  logic         spur_done;
  logic [31:0]  spur_read_data;
  logic         coef_request;
  logic         coef_write;
  logic [1:0]   coef_bank;
  logic [8:0]   coef_address;
  logic [31:0]  coef_write_data;
  logic         coef_done;
  logic [31:0]  coef_read_data;

  core_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .sram_rst_n        (sram_rst_n),
    .host_valid        (host_valid),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_read_data    (host_read_data),
    .run               (run),
    .restart           (restart),
    .profile           (profile),
    .plan              (plan),
    .plan_change       (plan_change),
    .plan_round        (plan_round),
    .notch_on          (notch_on),
    .notch_track       (notch_track),
    .notch_step        (notch_step),
    .iq_track          (iq_track),
    .iq_init_gain      (iq_init_gain),
    .iq_init_phase     (iq_init_phase),
    .iq_window         (iq_window),
    .iq_step           (iq_step),
    .nco_freq          (nco_freq),
    .fast_enable       (fast_enable),
    .fast_window       (fast_window),
    .fast_gain         (fast_gain),
    .fast_target       (fast_target),
    .slow_enable       (slow_enable),
    .slow_window       (slow_window),
    .slow_gain         (slow_gain),
    .slow_target       (slow_target),
    .dgain_enable      (dgain_enable),
    .dgain_window      (dgain_window),
    .dgain_gain        (dgain_gain),
    .dgain_target      (dgain_target),
    .vga_init          (vga_init),
    .agc_order         (agc_order),
    .stage_decimation  (stage_decimation),
    .stage_length      (stage_length),
    .stage_shift       (stage_shift),
    .dgain_init        (dgain_init),
    .out_sat           (out_sat),
    .fir_sat           (fir_sat),
    .notch_sat         (notch_sat),
    .vga_rail          (vga_rail),
    .iq_gain_state     (iq_gain_state),
    .iq_phase_state    (iq_phase_state),
    .notch_freq        (notch_freq),
    .vga_accumulator   (vga_accumulator),
    .dgain_accumulator (dgain_accumulator),
    .spur_request      (spur_request),
    .spur_write        (spur_write),
    .spur_address      (spur_address),
    .spur_write_data   (spur_write_data),
    .spur_done         (spur_done),
    .spur_read_data    (spur_read_data),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_bank         (coef_bank),
    .coef_address      (coef_address),
    .coef_write_data   (coef_write_data),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data),
    .irq_level         (irq_level)
  );

  // front end
  logic        iq_valid;
  logic [15:0] iq_i;
  logic [15:0] iq_q;

  front_end u_front (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adc_data       (adc_data),
    .run            (run),
    .restart        (restart),
    .nco_freq       (nco_freq),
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

  logic        slow_step_valid;
  logic [16:0] slow_step;

  agc_fast u_agc_fast (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .adc_data        (adc_data),
    .run             (run),
    .restart         (restart),
    .fast_enable     (fast_enable),
    .fast_window     (fast_window),
    .fast_gain       (fast_gain),
    .fast_target     (fast_target),
    .vga_init        (vga_init),
    .order           (agc_order),
    .slow_step_valid (slow_step_valid),
    .slow_step       (slow_step),
    .vga_gain        (vga_gain),
    .vga_accumulator (vga_accumulator),
    .vga_rail        (vga_rail)
  );

  // notch bank
  logic        notch_valid;
  logic [15:0] notch_i;
  logic [15:0] notch_q;

  notch_bank u_notch (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .sram_rst_n      (sram_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .run             (run),
    .restart         (restart),
    .iq_valid        (iq_valid),
    .iq_i            (iq_i),
    .iq_q            (iq_q),
    .notch_on        (notch_on),
    .notch_track     (notch_track),
    .notch_step      (notch_step),
    .plan            (plan),
    .plan_change     (plan_change),
    .plan_round      (plan_round),
    .spur_request    (spur_request),
    .spur_write      (spur_write),
    .spur_address    (spur_address),
    .spur_write_data (spur_write_data),
    .notch_valid     (notch_valid),
    .notch_i         (notch_i),
    .notch_q         (notch_q),
    .notch_freq      (notch_freq),
    .notch_sat       (notch_sat),
    .spur_done       (spur_done),
    .spur_read_data  (spur_read_data)
  );

  // fir engine
  logic        fir_valid;
  logic [15:0] fir_i;
  logic [15:0] fir_q;

  fir_engine #(
    .LANES (LANES)
  ) u_fir (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sram_rst_n       (sram_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .run              (run),
    .restart          (restart),
    .notch_valid      (notch_valid),
    .notch_i          (notch_i),
    .notch_q          (notch_q),
    .profile          (profile),
    .stage_decimation (stage_decimation),
    .stage_length     (stage_length),
    .stage_shift      (stage_shift),
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_bank        (coef_bank),
    .coef_address     (coef_address),
    .coef_write_data  (coef_write_data),
    .fir_valid        (fir_valid),
    .fir_i            (fir_i),
    .fir_q            (fir_q),
    .fir_sat          (fir_sat),
    .coef_done        (coef_done),
    .coef_read_data   (coef_read_data)
  );

  // output stage
  output_stage u_output (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .restart           (restart),
    .fir_valid         (fir_valid),
    .fir_i             (fir_i),
    .fir_q             (fir_q),
    .slow_enable       (slow_enable),
    .slow_window       (slow_window),
    .slow_gain         (slow_gain),
    .slow_target       (slow_target),
    .dgain_enable      (dgain_enable),
    .dgain_window      (dgain_window),
    .dgain_gain        (dgain_gain),
    .dgain_target      (dgain_target),
    .dgain_init        (dgain_init),
    .bb_i              (bb_i),
    .bb_q              (bb_q),
    .bb_valid          (bb_valid),
    .slow_step_valid   (slow_step_valid),
    .slow_step         (slow_step),
    .dgain_accumulator (dgain_accumulator),
    .out_sat           (out_sat)
  );

endmodule
