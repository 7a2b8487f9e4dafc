module core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         host_valid,
  input  logic         host_write,
  input  logic [15:0]  host_address,
  input  logic [31:0]  host_write_data,
  output logic         host_done,
  output logic         host_error,
  output logic [31:0]  host_read_data,

  output logic         run,
  output logic         restart,
  output logic [1:0]   profile,
  output logic [4:0]   plan,
  output logic         plan_change,
  output logic [28:0]  plan_round,
  output logic         notch_on,
  output logic         notch_track,
  output logic [3:0]   notch_step,
  output logic         iq_track,
  output logic [15:0]  iq_init_gain,
  output logic [15:0]  iq_init_phase,
  output logic [2:0]   iq_window,
  output logic [3:0]   iq_step,
  output logic [31:0]  nco_freq,
  output logic         fast_enable,
  output logic [3:0]   fast_window,
  output logic [3:0]   fast_gain,
  output logic [9:0]   fast_target,
  output logic         slow_enable,
  output logic [3:0]   slow_window,
  output logic [3:0]   slow_gain,
  output logic [9:0]   slow_target,
  output logic         dgain_enable,
  output logic [3:0]   dgain_window,
  output logic [3:0]   dgain_gain,
  output logic [9:0]   dgain_target,
  output logic [6:0]   vga_init,
  output logic         agc_order,
  output logic [11:0]  stage_decimation,
  output logic [23:0]  stage_length,
  output logic [14:0]  stage_shift,
  output logic [5:0]   dgain_init,

  input  logic         out_sat,
  input  logic         fir_sat,
  input  logic         notch_sat,
  input  logic         vga_rail,
  input  logic [15:0]  iq_gain_state,
  input  logic [15:0]  iq_phase_state,
  input  logic [127:0] notch_freq,
  input  logic [12:0]  vga_accumulator,
  input  logic [11:0]  dgain_accumulator,

  output logic         spur_request,
  output logic         spur_write,
  output logic [7:0]   spur_address,
  output logic [31:0]  spur_write_data,
  input  logic         spur_done,
  input  logic [31:0]  spur_read_data,

  output logic         coef_request,
  output logic         coef_write,
  output logic [1:0]   coef_bank,
  output logic [8:0]   coef_address,
  output logic [31:0]  coef_write_data,
  input  logic         coef_done,
  input  logic [31:0]  coef_read_data,

  output logic         irq_level
);

  // register words, byte address / 4
  localparam logic [5:0] WORD_ID           = 6'h00;
  localparam logic [5:0] WORD_CTRL         = 6'h01;
  localparam logic [5:0] WORD_EVENT_CTRL   = 6'h02;
  localparam logic [5:0] WORD_EVENT_TIME   = 6'h03;
  localparam logic [5:0] WORD_SAMPLE_COUNT = 6'h04;
  localparam logic [5:0] WORD_RUN_STAMP    = 6'h05;
  localparam logic [5:0] WORD_STATUS       = 6'h06;
  localparam logic [5:0] WORD_IRQ_MASK     = 6'h07;
  localparam logic [5:0] WORD_NCO_FREQ     = 6'h08;
  localparam logic [5:0] WORD_IQ_INIT      = 6'h09;
  localparam logic [5:0] WORD_IQ_CFG       = 6'h0A;
  localparam logic [5:0] WORD_IQ_STATE     = 6'h0B;
  localparam logic [5:0] WORD_NOTCH_CFG    = 6'h0C;
  localparam logic [5:0] WORD_AGC_FAST     = 6'h10;
  localparam logic [5:0] WORD_AGC_SLOW     = 6'h11;
  localparam logic [5:0] WORD_AGC_DGAIN    = 6'h12;
  localparam logic [5:0] WORD_AGC_CTRL     = 6'h13;
  localparam logic [5:0] WORD_AGC_STATE    = 6'h14;

  localparam logic [31:0] IDENTITY = 32'h4344_0100;

  typedef struct packed {
    logic [4:0] plan;
    logic [1:0] profile;
    logic       dgain_loop;
    logic       slow_agc;
    logic       fast_agc;
    logic       notch_track;
    logic       notch_on;
    logic       iq_track;
    logic       enable;
  } control_t;

  function automatic logic [31:0] from_control(input control_t value);
    return {11'd0, value.plan, 6'd0, value.profile, 1'b0, value[6:0]};
  endfunction

  // address decode
  logic [5:0] word;
  logic       aligned;
  logic       register_space;
  logic       spur_space;
  logic       coef_space;
  logic       profile_word;
  logic       notch_word;
  logic [1:0] word_profile;
  logic [1:0] word_stage;
  logic       register_mapped;

  assign word = host_address[7:2];
  assign aligned = host_address[1:0] == 2'b00;
  assign register_space = aligned && host_address[15:8] == 8'h00;
  assign spur_space = aligned && host_address[15:10] == 6'b001000;
  assign coef_space = aligned && host_address[15:13] == 3'b010 && host_address[12:11] != 2'b11;
  assign profile_word = word[5:4] == 2'b10;
  assign notch_word = word[5:2] == 4'b1100;
  assign word_profile = word[3:2];
  assign word_stage = word[1:0];

  always_comb begin
    case (word)
      WORD_ID, WORD_CTRL, WORD_EVENT_CTRL, WORD_EVENT_TIME, WORD_SAMPLE_COUNT, WORD_RUN_STAMP,
      WORD_STATUS, WORD_IRQ_MASK, WORD_NCO_FREQ, WORD_IQ_INIT, WORD_IQ_CFG, WORD_IQ_STATE,
      WORD_NOTCH_CFG, WORD_AGC_FAST, WORD_AGC_SLOW, WORD_AGC_DGAIN, WORD_AGC_CTRL,
      WORD_AGC_STATE: begin
        register_mapped = 1'b1;
      end
      default: begin
        register_mapped = profile_word || notch_word;
      end
    endcase
  end

  // host access sequence
  logic checking;
  logic ready;
  logic commit;
  logic event_due;

  // A host access commits only outside the cycle in which a staged change
  // applies, so that the staged change always comes first.
  assign commit = ready && !event_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      ready <= 1'b0;
    end else begin
      checking <= host_valid;
      if (checking) begin
        ready <= 1'b1;
      end else if (commit) begin
        ready <= 1'b0;
      end
    end
  end

  // profile rule for a stage write
  logic [16:0] stage_config [4][3];
  logic [5:0]  profile_gain [4];
  logic [3:0]  profile_valid;
  logic [11:0] candidate_decimation;
  logic [23:0] candidate_length;
  logic        candidate_valid;

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      if (word_stage == 2'(stage)) begin
        candidate_decimation[4*stage +: 4] = host_write_data[3:0];
        candidate_length[8*stage +: 8] = host_write_data[11:4];
      end else begin
        candidate_decimation[4*stage +: 4] = stage_config[word_profile][stage][3:0];
        candidate_length[8*stage +: 8] = stage_config[word_profile][stage][11:4];
      end
    end
  end

  profile_rule u_profile_rule (
    .clk        (clk),
    .decimation (candidate_decimation),
    .length     (candidate_length),
    .valid      (candidate_valid)
  );

  // control changes
  control_t control;
  control_t event_control;
  control_t write_control;
  control_t applied_control;
  logic     control_word;
  logic     apply_request;
  logic     control_refused;
  logic     apply;
  logic     restart_next;
  logic     plan_change_next;

  assign control_word = register_space && (word == WORD_CTRL || word == WORD_EVENT_CTRL);
  assign write_control = {host_write_data[20:16], host_write_data[9:8], host_write_data[6:0]};
  assign applied_control = event_due ? event_control : write_control;
  assign apply_request = event_due || (commit && host_write && register_space && word == WORD_CTRL);
  assign control_refused = applied_control.enable && !profile_valid[applied_control.profile];
  assign apply = apply_request && !control_refused;

  assign restart_next = apply && applied_control.enable
                     && (!control.enable || applied_control.profile != control.profile);
  assign plan_change_next = apply && applied_control.enable && control.enable
                         && applied_control.profile == control.profile
                         && applied_control.plan != control.plan;

  // refusals
  logic refused;

  always_comb begin
    refused = 1'b0;
    if (host_write) begin
      if (control_word) begin
        refused = control_refused;
      end else if (register_space && profile_word) begin
        refused = control.enable && control.profile == word_profile;
      end else if (coef_space) begin
        refused = control.enable && control.profile == host_address[10:9];
      end else if (spur_space) begin
        refused = control.enable && control.notch_on && control.plan == host_address[9:5];
      end
    end
  end

  logic mapped;
  logic register_write;
  logic memory_access;

  assign mapped = (register_space && register_mapped) || spur_space || coef_space;
  assign register_write = commit && host_write && register_space && !refused;
  assign memory_access = commit && !refused && (spur_space || coef_space);

  // timebase
  logic        counting;
  logic [31:0] sample_count;
  logic [31:0] next_count;
  logic [31:0] relative_count;
  logic [31:0] run_stamp;

  assign next_count = counting ? sample_count + 32'd1 : sample_count;

  // Sample 0 stands in the input registers after the first edge out of reset,
  // so the count starts one edge late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      sample_count <= 32'd0;
    end else begin
      counting <= 1'b1;
      sample_count <= next_count;
    end
  end

  // Restart, plan change, the control word and the memory requests reach the enables of SRAM input
  // registers, so they take the synchronous reset. An asynchronous clear could change those enables between
  // clock edges.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      restart <= 1'b0;
      plan_change <= 1'b0;
    end else begin
      restart <= restart_next;
      plan_change <= plan_change_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relative_count <= 32'd0;
      run_stamp <= 32'd0;
      plan_round <= 29'd0;
    end else begin
      if (restart_next) begin
        relative_count <= 32'd0;
        run_stamp <= next_count;
      end else begin
        relative_count <= relative_count + 32'd1;
      end
      // round of the next sample, plus the three rounds the seed needs to reach the bank
      if (plan_change_next) begin
        plan_round <= relative_count[31:3] + ((relative_count[2:0] == 3'd7) ? 29'd4 : 29'd3);
      end
    end
  end

  // staged change
  logic [31:0] event_time;
  logic        event_armed;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      control <= '0;
    end else if (apply) begin
      control <= applied_control;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_control <= '0;
      event_time <= 32'd0;
      event_armed <= 1'b0;
      event_due <= 1'b0;
    end else begin
      event_due <= event_armed && sample_count + 32'd2 == event_time;
      if (event_due) begin
        event_armed <= 1'b0;
      end
      if (register_write && word == WORD_EVENT_CTRL) begin
        event_control <= write_control;
        event_armed <= 1'b1;
      end
      if (register_write && word == WORD_EVENT_TIME) begin
        event_time <= host_write_data;
      end
    end
  end

  // status and interrupt
  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic [5:0] irq_mask;

  assign status_set = {
    event_due,
    (commit && host_write && refused) || (event_due && control_refused),
    vga_rail,
    notch_sat,
    fir_sat,
    out_sat
  };
  assign status_clear = (register_write && word == WORD_STATUS) ? host_write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 6'd0;
      irq_mask <= 6'd0;
      irq_level <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (register_write && word == WORD_IRQ_MASK) begin
        irq_mask <= host_write_data[5:0];
      end
      irq_level <= |(status & irq_mask);
    end
  end

  // configuration
  logic [6:0]  iq_config;
  logic [17:0] agc_fast;
  logic [17:0] agc_slow;
  logic [17:0] agc_dgain;
  logic [7:0]  agc_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= 32'd0;
      iq_init_gain <= 16'h4000;
      iq_init_phase <= 16'h0000;
      iq_config <= 7'd0;
      notch_step <= 4'd0;
      agc_fast <= 18'd0;
      agc_slow <= 18'd0;
      agc_dgain <= 18'd0;
      agc_control <= 8'h40;
    end else if (register_write) begin
      case (word)
        WORD_NCO_FREQ: begin
          nco_freq <= host_write_data;
        end
        WORD_IQ_INIT: begin
          iq_init_gain <= host_write_data[15:0];
          iq_init_phase <= host_write_data[31:16];
        end
        WORD_IQ_CFG: begin
          iq_config <= {host_write_data[7:4], host_write_data[2:0]};
        end
        WORD_NOTCH_CFG: begin
          notch_step <= host_write_data[3:0];
        end
        WORD_AGC_FAST: begin
          agc_fast <= {host_write_data[25:16], host_write_data[7:0]};
        end
        WORD_AGC_SLOW: begin
          agc_slow <= {host_write_data[25:16], host_write_data[7:0]};
        end
        WORD_AGC_DGAIN: begin
          agc_dgain <= {host_write_data[25:16], host_write_data[7:0]};
        end
        WORD_AGC_CTRL: begin
          agc_control <= {host_write_data[8], host_write_data[6:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // profiles, each a stage of decimation 1 and length 1 out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_valid <= 4'b1111;
      for (int index = 0; index < 4; index++) begin
        profile_gain[index] <= 6'h10;
        for (int stage = 0; stage < 3; stage++) begin
          stage_config[index][stage] <= {5'd0, 8'd1, 4'd1};
        end
      end
    end else if (register_write && profile_word) begin
      if (word_stage == 2'd3) begin
        profile_gain[word_profile] <= host_write_data[5:0];
      end else begin
        stage_config[word_profile][word_stage] <= {host_write_data[20:16], host_write_data[11:0]};
        profile_valid[word_profile] <= candidate_valid;
      end
    end
  end

  // register read
  logic [31:0] register_read_data;

  always_comb begin
    register_read_data = 32'd0;
    case (word)
      WORD_ID: begin
        register_read_data = IDENTITY;
      end
      WORD_CTRL: begin
        register_read_data = from_control(control);
      end
      WORD_EVENT_CTRL: begin
        register_read_data = from_control(event_control);
      end
      WORD_EVENT_TIME: begin
        register_read_data = event_time;
      end
      WORD_SAMPLE_COUNT: begin
        register_read_data = sample_count;
      end
      WORD_RUN_STAMP: begin
        register_read_data = run_stamp;
      end
      WORD_STATUS: begin
        register_read_data = {23'd0, event_armed, 2'd0, status};
      end
      WORD_IRQ_MASK: begin
        register_read_data = {26'd0, irq_mask};
      end
      WORD_NCO_FREQ: begin
        register_read_data = nco_freq;
      end
      WORD_IQ_INIT: begin
        register_read_data = {iq_init_phase, iq_init_gain};
      end
      WORD_IQ_CFG: begin
        register_read_data = {24'd0, iq_config[6:3], 1'b0, iq_config[2:0]};
      end
      WORD_IQ_STATE: begin
        register_read_data = {iq_phase_state, iq_gain_state};
      end
      WORD_NOTCH_CFG: begin
        register_read_data = {28'd0, notch_step};
      end
      WORD_AGC_FAST: begin
        register_read_data = {6'd0, agc_fast[17:8], 8'd0, agc_fast[7:0]};
      end
      WORD_AGC_SLOW: begin
        register_read_data = {6'd0, agc_slow[17:8], 8'd0, agc_slow[7:0]};
      end
      WORD_AGC_DGAIN: begin
        register_read_data = {6'd0, agc_dgain[17:8], 8'd0, agc_dgain[7:0]};
      end
      WORD_AGC_CTRL: begin
        register_read_data = {23'd0, agc_control[7], 1'b0, agc_control[6:0]};
      end
      WORD_AGC_STATE: begin
        register_read_data = {4'd0, dgain_accumulator, 3'd0, vga_accumulator};
      end
      default: begin
        if (profile_word && word_stage == 2'd3) begin
          register_read_data = {26'd0, profile_gain[word_profile]};
        end else if (profile_word) begin
          register_read_data = {11'd0, stage_config[word_profile][word_stage][16:12], 4'd0,
                                stage_config[word_profile][word_stage][11:0]};
        end else if (notch_word) begin
          register_read_data = notch_freq[32*word_stage +: 32];
        end
      end
    endcase
  end

  // host response
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      spur_request <= 1'b0;
      coef_request <= 1'b0;
    end else begin
      if (memory_access) begin
        spur_request <= spur_space;
        coef_request <= coef_space;
      end
      if (spur_done) begin
        spur_request <= 1'b0;
      end
      if (coef_done) begin
        coef_request <= 1'b0;
      end
    end
  end

  assign host_done = (commit && !memory_access) || (spur_request && spur_done) || (coef_request && coef_done);
  assign host_error = commit && (!mapped || refused);

  always_comb begin
    if (commit) begin
      host_read_data = register_read_data;
    end else if (spur_request) begin
      host_read_data = spur_read_data;
    end else begin
      host_read_data = coef_read_data;
    end
  end

  // Address and data of a memory access come straight from the host holding
  // registers, which hold them until the access is done.
  assign spur_write = host_write;
  assign spur_address = host_address[9:2];
  assign spur_write_data = host_write_data;
  assign coef_write = host_write;
  assign coef_bank = host_address[12:11];
  assign coef_address = host_address[10:2];
  assign coef_write_data = host_write_data;

  // exported fields
  assign run = control.enable;
  assign profile = control.profile;
  assign plan = control.plan;
  assign notch_on = control.notch_on;
  assign notch_track = control.notch_track;
  assign iq_track = control.iq_track;
  assign fast_enable = control.fast_agc;
  assign slow_enable = control.slow_agc;
  assign dgain_enable = control.dgain_loop;

  assign iq_window = iq_config[2:0];
  assign iq_step = iq_config[6:3];

  assign fast_window = agc_fast[3:0];
  assign fast_gain = agc_fast[7:4];
  assign fast_target = agc_fast[17:8];
  assign slow_window = agc_slow[3:0];
  assign slow_gain = agc_slow[7:4];
  assign slow_target = agc_slow[17:8];
  assign dgain_window = agc_dgain[3:0];
  assign dgain_gain = agc_dgain[7:4];
  assign dgain_target = agc_dgain[17:8];

  assign vga_init = agc_control[6:0];
  assign agc_order = agc_control[7];

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      stage_decimation[4*stage +: 4] = stage_config[control.profile][stage][3:0];
      stage_length[8*stage +: 8] = stage_config[control.profile][stage][11:4];
      stage_shift[5*stage +: 5] = stage_config[control.profile][stage][16:12];
    end
  end

  assign dgain_init = profile_gain[control.profile];

endmodule
