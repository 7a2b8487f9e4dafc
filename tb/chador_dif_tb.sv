`timescale 1ns / 1ps

module chador_dif_tb;
  import chador_dif_tb_pkg::*;

  localparam int FILE_WORDS = 1 << 20;
  localparam int LOAD_SLACK = 8;
  localparam int STOP_SLACK = 4;
  localparam int VGA_LATENCY = 6;
  localparam int CLOSE_SPAN = 2000;

  // options
  string test_name = "";
  string test_list[$];
  int seed = 1;
  real core_period_ns = 12.5;
  real host_period_ns = 25.0;
  real host_phase_ns = 0.0;
  real host_shift_ns = 0.0;

  // pins
  logic        clk_core = 0;
  logic        rst_core_n = 0;
  logic [11:0] adc_data = 0;
  logic [6:0]  vga_gain;
  logic [15:0] bb_i;
  logic [15:0] bb_q;
  logic        bb_valid;
  logic        hclk = 0;
  logic        hresetn = 0;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  chador_dif dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_data      (adc_data),
    .vga_gain      (vga_gain),
    .bb_i          (bb_i),
    .bb_q          (bb_q),
    .bb_valid      (bb_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

`ifdef PORT0_READ_CHECK
  // The check probes pins inside the design, which the sign-off bench rules
  // and the netlist runs do not allow, so it is built only on request.
  port0_read_check port0_check (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .macro_clock    ({dut.u_notch.u_spur_bank.u_macro.clk0,
                      dut.u_fir.gen_pair[2].u_pair.u_coef_bank.u_macro.clk0,
                      dut.u_fir.gen_pair[1].u_pair.u_coef_bank.u_macro.clk0,
                      dut.u_fir.gen_pair[0].u_pair.u_coef_bank.u_macro.clk0}),
    .macro_select_n ({dut.u_notch.u_spur_bank.u_macro.csb0,
                      dut.u_fir.gen_pair[2].u_pair.u_coef_bank.u_macro.csb0,
                      dut.u_fir.gen_pair[1].u_pair.u_coef_bank.u_macro.csb0,
                      dut.u_fir.gen_pair[0].u_pair.u_coef_bank.u_macro.csb0}),
    .macro_write_n  ({dut.u_notch.u_spur_bank.u_macro.web0,
                      dut.u_fir.gen_pair[2].u_pair.u_coef_bank.u_macro.web0,
                      dut.u_fir.gen_pair[1].u_pair.u_coef_bank.u_macro.web0,
                      dut.u_fir.gen_pair[0].u_pair.u_coef_bank.u_macro.web0}),
    .capture_enable ({dut.u_notch.u_seeder.u_host_gate.enable,
                      dut.u_fir.gen_pair[2].u_pair.u_host_gate.enable,
                      dut.u_fir.gen_pair[1].u_pair.u_host_gate.enable,
                      dut.u_fir.gen_pair[0].u_pair.u_host_gate.enable}),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hresp      (ahb_hresp)
  );
`endif

  // error reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 300) $display("ERROR: %0.3f ns: %s", $realtime, message);
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % unsigned'(limit));
  endfunction

  function automatic int random_word();
    void'(random_below(2));
    return int'(random_state);
  endfunction

  // core-side stimulus and monitors
  longint edge_count = 0;
  longint reset_low_edges = 0;
  longint reset_release_edge = 0;
  int stream_sample[$];
  longint stream_base = 0;

  bit loop_model_on = 0;
  real loop_model_scale[128];
  real loop_model_tone[64];
  longint loop_model_base = 0;
  int loop_model_record[$];

  function automatic int model_sample(input longint sample);
    longint offset;
    real value;
    int rounded;
    if (loop_model_on) begin
      offset = sample - loop_model_base;
      if (offset < 0) return 0;
      value = loop_model_scale[vga_gain] * loop_model_tone[offset % 64];
      rounded = value < 0.0 ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
      if (rounded > 2047) rounded = 2047;
      if (rounded < -2048) rounded = -2048;
      if (offset == loop_model_record.size()) loop_model_record.push_back(rounded);
      return rounded;
    end
    offset = sample - stream_base;
    if (offset < 0 || offset >= stream_sample.size()) return 0;
    return stream_sample[offset];
  endfunction

  // outputs
  int output_value[$];
  longint output_edge[$];
  bit collect_outputs = 0;
  int expected_output[$];
  longint expected_newest[$];
  string expected_name = "";
  int mismatch_count = 0;
  bit outputs_forbidden = 1;
  logic [31:0] previous_bb = 0;
  logic previous_valid = 0;

  // control changes as the bench scheduled them
  longint schedule_sample[$];
  int schedule_value[$];
  bit schedule_restart[$];
  int schedule_window[$];
  int schedule_vga_init[$];
  int applied_ctrl = 0;

  // run state seen by the monitors
  longint run_start = -1;
  int run_ctrl = 0;
  int run_window = 0;
  longint run_stop_sample = 64'h7FFF_FFFF_FFFF_FFFF;
  longint segment_start[$];
  int segment_profile[$];

  // VGA checks
  bit vga_check_on = 1;
  longint vga_expected_edge[$];
  int vga_expected_value[$];
  longint vga_pending_end[$];
  int vga_pending_value[$];
  int agc_latency_worst = -1;
  logic [6:0] previous_vga = 64;

  // drops the outputs of a run that had not left when it ended at sample S
  function automatic void drop_expected(input longint sample);
    int index;
    index = output_value.size();
    while (index < expected_output.size() && index < expected_newest.size() && expected_newest[index] < sample) begin
      expected_output.delete(index);
      expected_newest.delete(index);
    end
  endfunction

  function automatic bit vga_change_allowed(input longint edge_number);
    longint window_end;
    longint length;
    if (reset_low_edges > 0 || edge_number <= 4) return 1;
    if (run_start >= 0 && edge_number >= run_start + 3 && edge_number <= run_start + 3 + LOAD_SLACK) return 1;
    if (run_start < 0) return 0;
    if ((run_ctrl & CTRL_SLOW_AGC) != 0) return 1;
    if ((run_ctrl & CTRL_FAST_AGC) == 0) return 0;
    window_end = edge_number - 3 - VGA_LATENCY;
    length = longint'(1) << run_window;
    if (window_end < run_start || window_end >= run_stop_sample) return 0;
    return ((window_end - run_start + 1) % length) == 0;
  endfunction

  always @(posedge clk_core) begin
    longint edge_number;
    logic [31:0] bb_word;

    // with scan_mode high the core leaves reset without the synchronizer's two edges
    edge_number = rst_core_n ? edge_count + 1 : scan_mode ? 2 : 0;
    edge_count <= edge_number;
    adc_data <= 12'(model_sample(edge_number - 2));
    bb_word = {bb_q, bb_i};

    if (!rst_core_n) begin
      reset_low_edges <= reset_low_edges + 1;
      if (reset_low_edges >= 3) begin
        if (bb_valid !== 1'b0) fail("bb_valid is not low during the core reset");
        if (vga_gain !== 7'd64) fail($sformatf("vga_gain is %0d during the core reset", vga_gain));
      end
    end else begin
      if (reset_low_edges > 0) reset_release_edge <= edge_number;
      reset_low_edges <= 0;

      // baseband outputs
      if (bb_valid !== 1'b0 && bb_valid !== 1'b1) fail("bb_valid is unknown");
      if (bb_valid === 1'b1) begin
        if (previous_valid) fail("bb_valid is high in two successive cycles");
        if (outputs_forbidden) fail($sformatf("bb_valid while the data path is stopped, output %08h", bb_word));
        if (collect_outputs) begin
          int index;
          index = output_value.size();
          output_value.push_back(bb_word);
          output_edge.push_back(edge_number);
          if (index < expected_output.size() && bb_word !== expected_output[index]) begin
            mismatch_count++;
            fail($sformatf("case %s output %0d: expected %08h got %08h (I %0d Q %0d, expected I %0d Q %0d)",
                           expected_name, index, expected_output[index], bb_word, $signed(bb_i), $signed(bb_q),
                           $signed(expected_output[index][15:0]), $signed(expected_output[index][31:16])));
          end
        end
      end else if (reset_low_edges == 0 && edge_number > 4 && bb_word !== previous_bb) begin
        fail($sformatf("bb_i or bb_q changed without bb_valid at sample %0d, %08h to %08h (run from %0d, stop at %0d)",
                       edge_number - 3, previous_bb, bb_word, run_start, run_stop_sample));
      end

      // Scheduled control changes are taken after the outputs, because an
      // output whose bb_valid is seen at the edge that captures sample S left
      // before a restart or stop at S.
      while (schedule_sample.size() > 0 && schedule_sample[0] + 3 <= edge_number) begin
        if (schedule_value[0] & CTRL_ENABLE) begin
          if (schedule_restart[0]) begin
            if (run_ctrl & CTRL_ENABLE) drop_expected(schedule_sample[0]);
            run_start = schedule_sample[0];
            run_window = schedule_window[0];
            segment_start.push_back(schedule_sample[0]);
            segment_profile.push_back(ctrl_profile(schedule_value[0]));
          end
          run_stop_sample = 64'h7FFF_FFFF_FFFF_FFFF;
          outputs_forbidden = 0;
          run_ctrl = schedule_value[0];
        end else begin
          if (run_ctrl & CTRL_ENABLE) begin
            run_stop_sample = schedule_sample[0];
            drop_expected(schedule_sample[0]);
            outputs_forbidden = 1;
          end
          run_ctrl &= ~CTRL_ENABLE;
        end
        void'(schedule_sample.pop_front());
        void'(schedule_value.pop_front());
        void'(schedule_restart.pop_front());
        void'(schedule_window.pop_front());
        void'(schedule_vga_init.pop_front());
      end

      // VGA word
      if (vga_check_on && vga_gain !== previous_vga && !vga_change_allowed(edge_number)) begin
        fail($sformatf("vga_gain changed from %0d to %0d outside a window end", previous_vga, vga_gain));
      end
      while (vga_expected_edge.size() > 0 && vga_expected_edge[0] <= edge_number) begin
        if (vga_expected_edge[0] == edge_number && vga_gain !== 7'(vga_expected_value[0])) begin
          fail($sformatf("case %s vga_gain after the window ending at sample %0d: expected %0d got %0d",
                         expected_name, vga_expected_edge[0] - 3 - VGA_LATENCY, vga_expected_value[0], vga_gain));
        end
        void'(vga_expected_edge.pop_front());
        void'(vga_expected_value.pop_front());
      end
      while (vga_pending_end.size() > 0 && edge_number > vga_pending_end[0] + 3) begin
        if (vga_gain === 7'(vga_pending_value[0])) begin
          int latency;
          latency = int'(edge_number - (vga_pending_end[0] + 3));
          if (latency > agc_latency_worst) agc_latency_worst = latency;
          void'(vga_pending_end.pop_front());
          void'(vga_pending_value.pop_front());
        end else if (edge_number - (vga_pending_end[0] + 3) > 16) begin
          fail($sformatf("vga_gain never showed %0d after the window ending at sample %0d", vga_pending_value[0],
                         vga_pending_end[0]));
          void'(vga_pending_end.pop_front());
          void'(vga_pending_value.pop_front());
        end else begin
          break;
        end
      end
    end

    if (!rst_core_n) begin
      outputs_forbidden = 1;
      run_start = -1;
      run_ctrl = 0;
      schedule_sample.delete();
      schedule_value.delete();
      schedule_restart.delete();
      schedule_window.delete();
      schedule_vga_init.delete();
    end
    previous_valid = bb_valid === 1'b1;
    previous_bb = bb_word;
    previous_vga = vga_gain;
  end

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_host_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_sample(input longint sample);
    while (edge_count < sample + 3) @(posedge clk_core);
  endtask

  function automatic longint current_sample();
    return edge_count - 3;
  endfunction

  // register and memory images of what the core accepted
  int shadow_stage_cfg[4][3];
  int shadow_profile_gain[4];
  int shadow_coefficient[3][512];
  bit coefficient_written[int];
  int coefficient_list[$];
  int shadow_spur[256];
  int shadow_nco = 0;
  int shadow_iq_init = 32'h4000;
  int shadow_agc_fast = 0;
  int shadow_agc_ctrl = 32'h40;

  function automatic void shadow_reset_registers();
    for (int profile = 0; profile < 4; profile++) begin
      for (int stage = 0; stage < 3; stage++) shadow_stage_cfg[profile][stage] = 32'h11;
      shadow_profile_gain[profile] = 32'h10;
    end
    shadow_nco = 0;
    shadow_iq_init = 32'h4000;
    shadow_agc_fast = 0;
    shadow_agc_ctrl = 32'h40;
    applied_ctrl = 0;
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + 16'h1800) begin
      shadow_coefficient[(address - ADDRESS_COEFFICIENT) >> 11][((address - ADDRESS_COEFFICIENT) >> 2) & 511] = data;
      if (!coefficient_written.exists(address)) begin
        coefficient_written[address] = 1;
        coefficient_list.push_back(address);
      end
    end else if (address >= ADDRESS_SPUR && address < ADDRESS_SPUR + 16'h0400) begin
      shadow_spur[(address - ADDRESS_SPUR) >> 2] = data;
    end else if (address >= ADDRESS_STAGE_CFG && address < ADDRESS_STAGE_CFG + 16'h0040) begin
      if (address[3:2] == 2'd3) shadow_profile_gain[address[5:4]] = data;
      else shadow_stage_cfg[address[5:4]][address[3:2]] = data;
    end else begin
      case (address)
        ADDRESS_NCO_FREQ: shadow_nco = data;
        ADDRESS_IQ_INIT: shadow_iq_init = data;
        ADDRESS_AGC_FAST: shadow_agc_fast = data;
        ADDRESS_AGC_CTRL: shadow_agc_ctrl = data;
        default: ;
      endcase
    end
  endfunction

  function automatic bit shadow_profile_valid(input int profile);
    int decimation[3];
    int length[3];
    for (int stage = 0; stage < 3; stage++) begin
      decimation[stage] = shadow_stage_cfg[profile][stage] & 15;
      length[stage] = (shadow_stage_cfg[profile][stage] >> 4) & 255;
    end
    return profile_valid(decimation, length);
  endfunction

  // host access
  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int response, input logic [2:0] size = 3'd2);
    host.transfer(write, address, data, read_data, response, size);
    if (write && response == RESPONSE_OKAY) shadow_write(address, data);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data,
                            input int expected = RESPONSE_OKAY);
    logic [31:0] unused;
    int response;
    host_access(1, address, data, unused, response);
    if (response != expected) begin
      fail($sformatf("write of %08h to %04h answered %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    host_access(0, address, 0, data, response);
    if (response != RESPONSE_OKAY) fail($sformatf("read of %04h answered %0d", address, response));
  endtask

  task automatic host_check(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    host_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  // Writes program entries 0 to count - 1 back to back and checks each
  // response against the expected one.
  int block_expected[64];

  task automatic host_write_block(input int count);
    host.run_program(count);
    for (int index = 0; index < count; index++) begin
      if (host.result_response[index] != block_expected[index]) begin
        fail($sformatf("write of %08h to %04h answered %0d, expected %0d", host.program_data[index],
                       host.program_address[index], host.result_response[index], block_expected[index]));
      end
      if (host.result_response[index] == RESPONSE_OKAY) begin
        shadow_write(host.program_address[index], host.program_data[index]);
      end
    end
  endtask

  task automatic check_sample_count();
    logic [31:0] data;
    longint start_edge;
    longint end_edge;
    start_edge = edge_count;
    host_read(ADDRESS_SAMPLE_COUNT, data);
    end_edge = edge_count;
    if (longint'(data) < start_edge - 3 || longint'(data) > end_edge - 2) begin
      fail($sformatf("SAMPLE_COUNT read %0d, outside the samples %0d to %0d of the transfer", data, start_edge - 3,
                     end_edge - 2));
    end
  endtask

  // resets
  task automatic assert_core_reset(input real length_ns);
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      host.transfer(0, ADDRESS_ID, 0, data, response);
      if (response == RESPONSE_OKAY) begin
        if (data !== ID_VALUE) fail($sformatf("ID read %08h", data));
        return;
      end
    end
    fail("the host port answers ERROR long after the core reset ended");
  endtask

  task automatic bring_up();
    rst_core_n = 0;
    hresetn = 0;
    wait_host_cycles(4);
    host.next_cycle();
    hresetn = 1;
    #(core_period_ns * 3.3);
    rst_core_n = 1;
    wait_core_cycles(4);
    shadow_reset_registers();
    wait_core_ready();
  endtask

  // control changes
  function automatic bit is_restart(input int value);
    if ((value & CTRL_ENABLE) == 0) return 0;
    if ((applied_ctrl & CTRL_ENABLE) == 0) return 1;
    return ctrl_profile(value) != ctrl_profile(applied_ctrl);
  endfunction

  function automatic void schedule_change(input longint sample, input int value);
    schedule_sample.push_back(sample);
    schedule_value.push_back(value);
    schedule_restart.push_back(is_restart(value));
    schedule_window.push_back(shadow_agc_fast & 15);
    schedule_vga_init.push_back(shadow_agc_ctrl & 127);
    applied_ctrl = value;
  endfunction

  // Arms a timed change of CTRL and checks it through STATUS and RUN_STAMP.
  task automatic timed_change(input longint sample, input int value);
    bit restart;
    logic [31:0] status;
    restart = is_restart(value);
    if (current_sample() + 60 > sample) fail($sformatf("no time left to arm the change at sample %0d", sample));
    host_write(ADDRESS_EVENT_TIME, 32'(sample));
    host_write(ADDRESS_EVENT_CTRL, value);
    schedule_change(sample, value);
    host_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_EVENT_PENDING | STATUS_EVENT_DONE)) != STATUS_EVENT_PENDING) begin
      fail($sformatf("STATUS %08h after arming the change at sample %0d", status, sample));
    end
    wait_sample(sample + 2);
    host_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_EVENT_PENDING | STATUS_EVENT_DONE)) != STATUS_EVENT_DONE) begin
      fail($sformatf("STATUS %08h after the change at sample %0d", status, sample));
    end
    host_check(ADDRESS_CTRL, value & CTRL_MASK);
    if (restart) host_check(ADDRESS_RUN_STAMP, 32'(sample));
    host_write(ADDRESS_STATUS, STATUS_EVENT_DONE);
    host_check(ADDRESS_STATUS, 0, STATUS_EVENT_DONE | STATUS_EVENT_PENDING);
  endtask

  // An untimed stop: the response of the write comes after it applied.
  task automatic stop_datapath(input int value = 0);
    host_write(ADDRESS_CTRL, value);
    if (applied_ctrl & CTRL_ENABLE) begin
      run_stop_sample = current_sample();
      wait_core_cycles(STOP_SLACK);
      outputs_forbidden = 1;
      run_ctrl &= ~CTRL_ENABLE;
    end
    applied_ctrl = value;
    schedule_sample.delete();
    schedule_value.delete();
    schedule_restart.delete();
    schedule_window.delete();
    schedule_vga_init.delete();
  endtask

  task automatic start_outputs(input string name, input int expected[$], input longint newest[$]);
    collect_outputs = 0;
    output_value.delete();
    output_edge.delete();
    segment_start.delete();
    segment_profile.delete();
    expected_output = expected;
    expected_newest = newest;
    expected_name = name;
    mismatch_count = 0;
    collect_outputs = 1;
  endtask

  task automatic wait_outputs(input longint last_edge);
    while (output_value.size() < expected_output.size() && edge_count < last_edge) @(posedge clk_core);
    if (output_value.size() < expected_output.size()) begin
      fail($sformatf("case %s: %0d outputs of %0d arrived", expected_name, output_value.size(),
                     expected_output.size()));
    end
  endtask

  function automatic void absolute_newest(input longint base, input int relative[$], output longint newest[$]);
    newest.delete();
    foreach (relative[index]) newest.push_back(base + relative[index]);
  endfunction

  // output timing of one profile
  function automatic int first_pair(input int profile, input int stage);
    int decimation;
    int length;
    decimation = shadow_stage_cfg[profile][stage] & 15;
    length = (shadow_stage_cfg[profile][stage] >> 4) & 255;
    if (length <= decimation) return 0;
    return (length - decimation + 2 * decimation - 1) / (2 * decimation);
  endfunction

  function automatic longint newest_sample(input int profile, input int emitted);
    longint index;
    index = emitted;
    for (int stage = 2; stage >= 0; stage--) begin
      index = longint'(shadow_stage_cfg[profile][stage] & 15) * (2 * first_pair(profile, stage) + index + 1) - 1;
    end
    return 8 * index + 7;
  endfunction

  function automatic int output_period(input int profile);
    return 8 * (shadow_stage_cfg[profile][0] & 15) * (shadow_stage_cfg[profile][1] & 15) *
           (shadow_stage_cfg[profile][2] & 15);
  endfunction

  // Splits the collected outputs at the restarts and checks, within each
  // segment, the spacing of bb_valid and the latency from the newest input
  // sample. Returns the largest latency spread of any segment.
  int segment_latency_min[$];
  int segment_latency_max[$];
  int segment_output_count[$];

  function automatic int check_segments();
    int spread;
    int next;
    spread = 0;
    segment_latency_min.delete();
    segment_latency_max.delete();
    segment_output_count.delete();
    next = 0;
    for (int segment = 0; segment < segment_start.size(); segment++) begin
      longint start_edge;
      longint end_edge;
      int profile;
      int emitted;
      int lowest;
      int highest;
      start_edge = segment_start[segment] + 3;
      end_edge = segment + 1 < segment_start.size() ? segment_start[segment + 1] + 3 : 64'h7FFF_FFFF_FFFF_FFFF;
      profile = segment_profile[segment];
      emitted = 0;
      lowest = 1 << 30;
      highest = -1;
      while (next < output_edge.size() && output_edge[next] <= start_edge) next++;
      while (next < output_edge.size() && output_edge[next] <= end_edge) begin
        int latency;
        latency = int'(output_edge[next] - (segment_start[segment] + newest_sample(profile, emitted) + 3));
        if (latency < lowest) lowest = latency;
        if (latency > highest) highest = latency;
        if (emitted > 0 && output_edge[next] - output_edge[next - 1] != output_period(profile)) begin
          fail($sformatf("case %s output %0d: bb_valid %0d cycles after the previous one, expected %0d",
                         expected_name, next, output_edge[next] - output_edge[next - 1], output_period(profile)));
        end
        emitted++;
        next++;
      end
      segment_latency_min.push_back(lowest);
      segment_latency_max.push_back(highest);
      segment_output_count.push_back(emitted);
      if (emitted > 0) begin
        $display("case %s restart at sample %0d, profile %0d: %0d outputs, latency %0d to %0d cycles", expected_name,
                 segment_start[segment], profile, emitted, lowest, highest);
        if (highest - lowest > spread) spread = highest - lowest;
        if (highest != lowest) begin
          fail($sformatf("case %s profile %0d: latency varies from %0d to %0d cycles", expected_name, profile,
                         lowest, highest));
        end
      end
    end
    return spread;
  endfunction

  // test case files
  logic [31:0] file_word[FILE_WORDS];

  int case_setup_address[$];
  int case_setup_data[$];
  int case_setup_response[$];
  int case_event_index[$];
  int case_event_value[$];
  int case_adc[$];
  int case_output[$];
  int case_time[$];
  int case_vga_end[$];
  int case_vga_value[$];

  function automatic bit read_words(input string path, input bit required);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (required) fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(handle);
    for (int index = 0; index < FILE_WORDS; index++) file_word[index] = 32'hDEAD_0BAD;
    $readmemh(path, file_word);
    return 1;
  endfunction

  function automatic bit load_case(input string name);
    string base;
    int index;
    base = {"tests/cases/", name};
    case_setup_address.delete();
    case_setup_data.delete();
    case_setup_response.delete();
    case_event_index.delete();
    case_event_value.delete();
    case_adc.delete();
    case_output.delete();
    case_time.delete();
    case_vga_end.delete();
    case_vga_value.delete();

    if (!read_words({base, ".setup.hex"}, 1)) return 0;
    index = 0;
    while (!(file_word[index] == 32'hFFFF_FFFF && file_word[index + 1] == 32'hFFFF_FFFF &&
             file_word[index + 2] == 32'hFFFF_FFFF)) begin
      if (index + 3 >= FILE_WORDS || file_word[index] == 32'hDEAD_0BAD) begin
        fail($sformatf("%s.setup.hex has no terminator", name));
        return 0;
      end
      case_setup_address.push_back(file_word[index]);
      case_setup_data.push_back(file_word[index + 1]);
      case_setup_response.push_back(file_word[index + 2]);
      index += 3;
    end

    if (!read_words({base, ".events.hex"}, 1)) return 0;
    index = 0;
    while (!(file_word[index] == 32'hFFFF_FFFF && file_word[index + 1] == 32'hFFFF_FFFF)) begin
      if (index + 2 >= FILE_WORDS || file_word[index] == 32'hDEAD_0BAD) begin
        fail($sformatf("%s.events.hex has no terminator", name));
        return 0;
      end
      case_event_index.push_back(file_word[index]);
      case_event_value.push_back(file_word[index + 1]);
      index += 2;
    end
    if (case_event_index.size() == 0 || case_event_index[0] != 0 || (case_event_value[0] & CTRL_ENABLE) == 0) begin
      fail($sformatf("%s.events.hex does not start with an enable at index 0", name));
      return 0;
    end

    if (read_words({base, ".adc.hex"}, 0)) begin
      for (index = 0; index < file_word[0]; index++) begin
        if (file_word[index + 1] > 32'hFFF) begin
          fail($sformatf("%s.adc.hex word %0d is %08h", name, index, file_word[index + 1]));
          return 0;
        end
        case_adc.push_back(int'(signed'(file_word[index + 1][11:0])));
      end
    end
    if (read_words({base, ".out.hex"}, 0)) begin
      for (index = 0; index < file_word[0]; index++) case_output.push_back(file_word[index + 1]);
    end
    if (read_words({base, ".time.hex"}, 0)) begin
      for (index = 0; index < file_word[0]; index++) case_time.push_back(file_word[index + 1]);
    end
    if (case_time.size() != case_output.size()) begin
      fail($sformatf("%s: %0d output times for %0d outputs", name, case_time.size(), case_output.size()));
      return 0;
    end
    if (read_words({base, ".vga.hex"}, 0)) begin
      for (index = 0; index < file_word[0]; index++) begin
        case_vga_end.push_back(file_word[2 * index + 1]);
        case_vga_value.push_back(file_word[2 * index + 2]);
      end
    end
    return 1;
  endfunction

  // Writes a list back to back, in blocks of the master's program size.
  task automatic host_write_list(input int address[$], input int data[$], input int expected[$]);
    int done;
    done = 0;
    while (done < address.size()) begin
      int count;
      count = address.size() - done;
      if (count > 64) count = 64;
      for (int index = 0; index < count; index++) begin
        host.set_entry(index, 1, 16'(address[done + index]), data[done + index]);
        block_expected[index] = expected[done + index];
      end
      host_write_block(count);
      done += count;
    end
  endtask

  function automatic bit is_memory(input int address);
    return address >= ADDRESS_SPUR;
  endfunction

  // Memory words that the case does not write are zeroed, those of the
  // profiles and plans it uses. With memory_first the case's memory writes go
  // first, the very first one repeated until the host port takes it, so that
  // they meet the core just out of reset.
  task automatic case_setup(input bit memory_first);
    bit written[int];
    bit profile_used[4];
    bit plan_used[32];
    int address[$];
    int data[$];
    int expected[$];

    foreach (case_setup_address[index]) written[case_setup_address[index]] = 1;
    profile_used = '{default: 0};
    plan_used = '{default: 0};
    foreach (case_event_value[index]) begin
      profile_used[ctrl_profile(case_event_value[index])] = 1;
      plan_used[ctrl_plan(case_event_value[index])] = 1;
    end

    if (memory_first) begin
      bit first;
      first = 1;
      foreach (case_setup_address[index]) begin
        if (!is_memory(case_setup_address[index])) continue;
        if (first) begin
          first_write_after_reset(16'(case_setup_address[index]), case_setup_data[index]);
          first = 0;
        end else begin
          address.push_back(case_setup_address[index]);
          data.push_back(case_setup_data[index]);
          expected.push_back(case_setup_response[index]);
        end
      end
      host_write_list(address, data, expected);
      address.delete();
      data.delete();
      expected.delete();
    end

    for (int profile = 0; profile < 4; profile++) begin
      if (!profile_used[profile]) continue;
      for (int bank = 0; bank < 3; bank++) begin
        for (int word = 128 * profile; word < 128 * profile + 128; word++) begin
          if (written.exists(int'(coefficient_address(bank, word)))) continue;
          address.push_back(coefficient_address(bank, word));
          data.push_back(0);
          expected.push_back(RESPONSE_OKAY);
        end
      end
    end
    for (int plan = 0; plan < 32; plan++) begin
      if (!plan_used[plan]) continue;
      for (int word = 8 * plan; word < 8 * plan + 8; word++) begin
        if (written.exists(int'(spur_address(word)))) continue;
        address.push_back(spur_address(word));
        data.push_back(0);
        expected.push_back(RESPONSE_OKAY);
      end
    end
    foreach (case_setup_address[index]) begin
      if (memory_first && is_memory(case_setup_address[index])) continue;
      address.push_back(case_setup_address[index]);
      data.push_back(case_setup_data[index]);
      expected.push_back(case_setup_response[index]);
    end
    host_write_list(address, data, expected);
  endtask

  // The first transfers after a core reset may be answered ERROR until the
  // hclk side has seen the release; the write is repeated until it is taken.
  task automatic first_write_after_reset(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      host_access(1, address, data, unused, response);
      if (response == RESPONSE_OKAY) return;
    end
    fail($sformatf("write to %04h still refused long after the reset", address));
  endtask

  // An untimed write is aimed through the delay of a CTRL write from its
  // hclk edge, measured on restarts through RUN_STAMP, because no pin shows
  // where a change of plan applies and the bench may not look inside the
  // design. The delay holds while hclk stays locked and the bus is idle.
  int ctrl_delay = -1;

  function automatic bit has_untimed_write();
    foreach (case_event_index[index]) if ((case_event_index[index] & EVENT_UNTIMED) != 0) return 1;
    return 0;
  endfunction

  function automatic real core_phase();
    real offset;
    offset = $realtime - core_period_ns / 2.0;
    return offset - core_period_ns * $floor(offset / core_period_ns);
  endfunction

  // hclk rises a quarter of a core period after clk_core from here on
  task automatic lock_host_clock();
    real shift;
    host_period_ns = 2.0 * core_period_ns;
    repeat (2) @(posedge hclk);
    shift = core_period_ns / 4.0 - core_phase();
    host_shift_ns = shift < 0.0 ? shift + core_period_ns : shift;
    repeat (3) @(posedge hclk);
    shift = core_phase() - core_period_ns / 4.0;
    if (shift > 0.002 || shift < -0.002) begin
      fail($sformatf("hclk rises %0.3f ns after clk_core, not %0.3f ns", core_phase(), core_period_ns / 4.0));
    end
  endtask

  // a restart by an untimed write, with the data path stopped
  task automatic measure_ctrl_delay(input int value, output int delay);
    logic [31:0] unused;
    logic [31:0] stamp;
    int response;
    longint issue;
    host.next_cycle();
    issue = current_sample();
    host.transfer(1, ADDRESS_CTRL, value, unused, response, 3'd2, 1);
    if (response != RESPONSE_OKAY) fail($sformatf("untimed start %08h answered %0d", value, response));
    applied_ctrl = value;
    host_read(ADDRESS_RUN_STAMP, stamp);
    delay = int'(longint'(stamp) - issue);
    stop_datapath();
  endtask

  task automatic calibrate_ctrl_delay(input string name);
    int delay;
    lock_host_clock();
    measure_ctrl_delay(case_event_value[0], ctrl_delay);
    for (int attempt = 0; attempt < 2; attempt++) begin
      measure_ctrl_delay(case_event_value[0], delay);
      if (delay != ctrl_delay) begin
        fail($sformatf("case %s: CTRL write delay %0d samples, first measured as %0d", name, delay, ctrl_delay));
      end
    end
    if (ctrl_delay < 1 || ctrl_delay > 40) begin
      fail($sformatf("case %s: CTRL write delay of %0d samples", name, ctrl_delay));
    end
    $display("case %s: hclk locked, a CTRL write applies %0d samples after its hclk edge", name, ctrl_delay);
  endtask

  task automatic recheck_ctrl_delay(input string name);
    int delay;
    measure_ctrl_delay(case_event_value[0], delay);
    $display("case %s: after the run a CTRL write applies %0d samples after its hclk edge", name, delay);
    if (delay != ctrl_delay) begin
      fail($sformatf("case %s: CTRL write delay %0d samples after the run, %0d before it, so the writes were misaimed",
                     name, delay, ctrl_delay));
    end
  endtask

  // hclk edges are two samples apart, so the write lands on the sample given or the next
  task automatic aimed_ctrl_write(input longint sample, input int value, output longint landing);
    logic [31:0] unused;
    int response;
    wait_sample(sample - ctrl_delay - 4);
    do host.next_cycle(); while (current_sample() + ctrl_delay < sample);
    landing = current_sample() + ctrl_delay;
    host.transfer(1, ADDRESS_CTRL, value, unused, response, 3'd2, 1);
    if (response != RESPONSE_OKAY) fail($sformatf("untimed write of %08h answered %0d", value, response));
  endtask

  function automatic longint seed_round(input longint sample);
    return (sample - run_start) / 8 + 3;
  endfunction

  // a staged change and an untimed write close together
  task automatic close_changes(input string name, input longint base, input int first);
    bit host_first;
    int host_index;
    int timed_index;
    longint host_sample;
    longint timed_sample;
    longint landing;
    longint deadline;
    int last_value;
    logic [31:0] status;
    logic [31:0] data;

    host_first = (case_event_index[first] & EVENT_UNTIMED) != 0;
    host_index = host_first ? first : first + 1;
    timed_index = host_first ? first + 1 : first;
    if ((case_event_index[host_index] & EVENT_UNTIMED) == 0 ||
        (case_event_index[timed_index] & EVENT_UNTIMED) != 0) begin
      fail($sformatf("case %s: changes %0d and %0d are close but not one staged and one untimed", name, first,
                     first + 1));
      return;
    end
    host_sample = base + (case_event_index[host_index] & ~EVENT_UNTIMED);
    timed_sample = base + case_event_index[timed_index];
    last_value = host_first ? case_event_value[timed_index] : case_event_value[host_index];

    // staged change
    deadline = host_sample - ctrl_delay < timed_sample ? host_sample - ctrl_delay : timed_sample;
    if (current_sample() + 60 > deadline) begin
      fail($sformatf("case %s: no time left to arm the change at sample %0d", name, timed_sample));
    end
    host_write(ADDRESS_EVENT_TIME, 32'(timed_sample));
    host_write(ADDRESS_EVENT_CTRL, case_event_value[timed_index]);
    host_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_EVENT_PENDING | STATUS_EVENT_DONE)) != STATUS_EVENT_PENDING) begin
      fail($sformatf("STATUS %08h after arming the change at sample %0d", status, timed_sample));
    end

    // untimed write
    aimed_ctrl_write(host_sample, case_event_value[host_index], landing);
    if (landing > host_sample + 1 || seed_round(landing) != seed_round(host_sample)) begin
      fail($sformatf("case %s: the write aimed at sample %0d (round %0d) lands at %0d (round %0d)", name,
                     host_sample - base, seed_round(host_sample), landing - base, seed_round(landing)));
    end
    if (host_first ? landing >= timed_sample : landing < timed_sample) begin
      fail($sformatf("case %s: the write aimed at sample %0d lands at %0d, on the wrong side of the change at %0d",
                     name, host_sample - base, landing - base, timed_sample - base));
    end
    if (host_first) begin
      schedule_change(landing, case_event_value[host_index]);
      schedule_change(timed_sample, case_event_value[timed_index]);
    end else begin
      schedule_change(timed_sample, case_event_value[timed_index]);
      schedule_change(landing, case_event_value[host_index]);
    end

    // which applied last
    wait_sample((landing > timed_sample ? landing : timed_sample) + 2);
    host_read(ADDRESS_STATUS, status);
    if ((status & (STATUS_EVENT_PENDING | STATUS_EVENT_DONE)) != STATUS_EVENT_DONE) begin
      fail($sformatf("STATUS %08h after the change at sample %0d", status, timed_sample));
    end
    host_read(ADDRESS_CTRL, data);
    if (data !== (last_value & CTRL_MASK)) begin
      fail($sformatf("case %s: CTRL reads %08h after the staged change at %0d and the write at %0d, expected %08h",
                     name, data, timed_sample - base, landing - base, last_value & CTRL_MASK));
    end
    host_write(ADDRESS_STATUS, STATUS_EVENT_DONE);
    $display("case %s: plan %0d staged at %0d (round %0d), plan %0d written to land at %0d (round %0d), plan %0d last",
             name, ctrl_plan(case_event_value[timed_index]), timed_sample - base, seed_round(timed_sample),
             ctrl_plan(case_event_value[host_index]), landing - base, seed_round(landing), ctrl_plan(data));
  endtask

  // two changes less than CLOSE_SPAN apart, one of them untimed, are made together
  task automatic case_changes(input string name, input longint base);
    int index;
    index = 0;
    while (index < case_event_index.size()) begin
      int untimed;
      untimed = case_event_index[index] & EVENT_UNTIMED;
      if (index + 1 < case_event_index.size() && ((untimed | case_event_index[index + 1]) & EVENT_UNTIMED) != 0 &&
          (case_event_index[index + 1] & ~EVENT_UNTIMED) - (case_event_index[index] & ~EVENT_UNTIMED) <
          CLOSE_SPAN) begin
        close_changes(name, base, index);
        index += 2;
      end else if (untimed != 0) begin
        fail($sformatf("case %s: the untimed write at %0d has no staged change beside it", name,
                       case_event_index[index] & ~EVENT_UNTIMED));
        index++;
      end else begin
        timed_change(base + case_event_index[index], case_event_value[index]);
        index++;
      end
    end
  endtask

  // Runs a case from its files: setup, timed changes, every output compared
  // in order, and the VGA word after each window where the case gives it.
  int case_spread = 0;

  task automatic run_case(input string name, input bit memory_first = 0);
    longint base;
    longint last_edge;
    logic [31:0] status;
    longint newest[$];

    $display("case %s", name);
    if (!load_case(name)) return;
    if (case_output.size() == 0) fail($sformatf("case %s has no outputs", name));
    if (!memory_first) stop_datapath();
    case_setup(memory_first);
    if (has_untimed_write()) calibrate_ctrl_delay(name);

    base = current_sample() + 200;
    stream_sample = case_adc;
    stream_base = base;
    absolute_newest(base, case_time, newest);
    start_outputs(name, case_output, newest);
    vga_expected_edge.delete();
    vga_expected_value.delete();
    vga_pending_end.delete();
    vga_pending_value.delete();
    foreach (case_vga_end[index]) begin
      vga_expected_edge.push_back(base + case_vga_end[index] + 3 + VGA_LATENCY);
      vga_expected_value.push_back(case_vga_value[index]);
      if (case_vga_value[index] != (index == 0 ? (shadow_agc_ctrl & 127) : case_vga_value[index - 1])) begin
        vga_pending_end.push_back(base + case_vga_end[index]);
        vga_pending_value.push_back(case_vga_value[index]);
      end
    end

    case_changes(name, base);

    last_edge = base + case_adc.size() + 3 + 60000;
    wait_outputs(last_edge);
    wait_sample(base + case_adc.size() + 16);
    host_read(ADDRESS_STATUS, status);
    $display("case %s: STATUS %08h", name, status);
    stop_datapath();
    collect_outputs = 0;
    if (vga_expected_edge.size() > 0) fail($sformatf("case %s: %0d VGA windows not seen", name,
                                                     vga_expected_edge.size()));
    case_spread = check_segments();
    $display("case %s: %0d outputs listed, %0d dropped at restarts and stops, %0d compared, %0d mismatches", name,
             case_output.size(), case_output.size() - expected_output.size(), expected_output.size(), mismatch_count);
    if (has_untimed_write()) recheck_ctrl_delay(name);
  endtask

  // the bench's own profile 1 and input
  chain_reference reference = new();

  task automatic load_own_profile(input int profile, input bit with_coefficients = 1);
    int first[12] = '{300, 900, 1800, 2900, 3800, 4300, 4300, 3800, 2900, 1800, 900, 300};
    int second[3] = '{9000, 16000, 9000};
    int third[6] = '{-1200, 3000, 14000, 14000, 3000, -1200};
    int count;
    count = 0;
    for (int w = 0; w < 14; w++) begin
      int low;
      int high;
      low = w < 12 ? first[11 - w] : 0;
      high = w >= 2 ? first[11 - w + 2] : 0;
      host.set_entry(count, 1, coefficient_address(0, 128 * profile + w), {16'(high), 16'(low)});
      count++;
    end
    for (int w = 0; w < 4; w++) begin
      int low;
      int high;
      low = w < 3 ? second[2 - w] : 0;
      high = w >= 1 ? second[2 - w + 1] : 0;
      host.set_entry(count, 1, coefficient_address(1, 128 * profile + w), {16'(high), 16'(low)});
      count++;
    end
    for (int w = 0; w < 8; w++) begin
      int low;
      int high;
      low = w < 6 ? third[5 - w] : 0;
      high = w >= 2 ? third[5 - w + 2] : 0;
      host.set_entry(count, 1, coefficient_address(2, 128 * profile + w), {16'(high), 16'(low)});
      count++;
    end
    if (!with_coefficients) count = 0;
    host.set_entry(count++, 1, stage_cfg_address(profile, 0), 32'h000F_00C2);
    host.set_entry(count++, 1, stage_cfg_address(profile, 1), 32'h000F_0031);
    host.set_entry(count++, 1, stage_cfg_address(profile, 2), 32'h000F_0062);
    host.set_entry(count++, 1, profile_gain_address(profile), 20);
    host.set_entry(count++, 1, ADDRESS_NCO_FREQ, 32'h0C13_5A27);
    host.set_entry(count++, 1, ADDRESS_IQ_INIT, 32'h0100_3F00);
    for (int index = 0; index < count; index++) block_expected[index] = RESPONSE_OKAY;
    host_write_block(count);
  endtask

  function automatic void own_stream(input int length);
    stream_sample.delete();
    for (int index = 0; index < length; index++) begin
      real value;
      value = 1500.0 * $sin(2.0 * 3.14159265358979 * 0.0471 * index) + real'(random_below(401) - 200);
      stream_sample.push_back(value < 0.0 ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5));
    end
  endfunction

  function automatic void prepare_reference(input int profile);
    reference.load_profile(profile, shadow_stage_cfg, shadow_profile_gain, shadow_coefficient);
    reference.nco_frequency = shadow_nco;
    reference.iq_gain = sign_extend16(shadow_iq_init);
    reference.iq_phase = sign_extend16(shadow_iq_init >> 16);
  endfunction

  // Starts the own profile at a timed restart, with the reference's outputs
  // as the expected ones. Returns the restart sample.
  task automatic start_own_run(input string name, input int profile, input int length, input int ctrl_extra,
                               output longint base);
    longint newest[$];
    own_stream(length);
    prepare_reference(profile);
    reference.run(stream_sample);
    base = current_sample() + 150;
    stream_base = base;
    absolute_newest(base, reference.output_newest, newest);
    start_outputs(name, reference.output_word, newest);
    timed_change(base, CTRL_ENABLE | (profile << 8) | ctrl_extra);
  endtask

  task automatic finish_own_run(input longint base);
    wait_outputs(base + stream_sample.size() + 3 + 20000);
    stop_datapath();
    collect_outputs = 0;
    void'(check_segments());
    $display("case %s: %0d outputs compared, %0d mismatches", expected_name, expected_output.size(), mismatch_count);
  endtask

  // workload
  task automatic test_workload();
    int profile;
    real spacing;
    real products;
    real rate;
    run_case("workload");
    if (segment_output_count.size() == 0 || segment_output_count[0] < 2) begin
      fail("workload: no output rate measured");
      return;
    end
    profile = segment_profile[0];
    begin
      int first;
      int last;
      first = 0;
      while (first < output_edge.size() && output_edge[first] <= segment_start[0] + 3) first++;
      last = first + segment_output_count[0] - 1;
      spacing = real'(output_edge[last] - output_edge[first]) / real'(last - first);
    end
    rate = 8.0 / spacing;
    products = 0.0;
    for (int stage = 0; stage < 3; stage++) begin
      real stage_rate;
      stage_rate = rate;
      for (int later = stage + 1; later < 3; later++) stage_rate *= real'(shadow_stage_cfg[profile][later] & 15);
      products += real'((shadow_stage_cfg[profile][stage] & 15) + ((shadow_stage_cfg[profile][stage] >> 4) & 255)) *
                  stage_rate;
    end
    $display("workload: one output every %0.2f cycles", spacing);
    if (mismatch_count == 0 && output_value.size() >= expected_output.size() && error_count == 0) begin
      $display("FIGURE products_per_sample %0d", $rtoi(products + 0.5));
    end
  endtask

  // latency: impulses at every phase of the output period, for each profile
  task automatic impulse_run(input int value, inout int worst);
    int profile;
    int period;
    int tail;
    longint base;
    longint newest[$];
    string name;
    profile = ctrl_profile(value);
    name = $sformatf("latency profile %0d", profile);
    if ((value & (CTRL_IQ_TRACK | CTRL_NOTCH_ON | CTRL_DGAIN_LOOP)) != 0) begin
      fail($sformatf("latency: CTRL %08h leaves tracking on", value));
    end
    if (!shadow_profile_valid(profile)) fail($sformatf("latency: profile %0d is not valid", profile));
    prepare_reference(profile);
    period = reference.total_decimation();
    tail = 8 * (6 + 2 * (reference.length[0] + 2 * reference.decimation[0]) +
                2 * reference.decimation[0] * (reference.length[1] + 2 * reference.decimation[1]) +
                2 * reference.decimation[0] * reference.decimation[1] * (reference.length[2] +
                2 * reference.decimation[2]));
    stream_sample.delete();
    for (int sample = 0; sample < 37 * period + tail; sample++) stream_sample.push_back(0);
    for (int impulse = 0; impulse < period; impulse++) stream_sample[37 * impulse] = impulse % 2 ? -2048 : 2047;
    reference.run(stream_sample);
    base = current_sample() + 150;
    stream_base = base;
    absolute_newest(base, reference.output_newest, newest);
    start_outputs(name, reference.output_word, newest);
    timed_change(base, value);
    wait_outputs(base + stream_sample.size() + 3 + 60000);
    stop_datapath();
    collect_outputs = 0;
    void'(check_segments());
    if (segment_latency_max.size() > 0 && segment_latency_max[0] >= 0) begin
      $display("latency: profile %0d, output period %0d, %0d impulses, latency %0d to %0d cycles", profile, period,
               period, segment_latency_min[0], segment_latency_max[0]);
      if (segment_latency_max[0] - segment_latency_min[0] > worst) worst = segment_latency_max[0] -
                                                                            segment_latency_min[0];
    end else begin
      fail($sformatf("latency: no outputs for profile %0d", profile));
    end
    $display("case %s: %0d outputs compared, %0d mismatches", name, expected_output.size(), mismatch_count);
  endtask

  // every window at its limit of 128 words, lane b held for 128 cycles
  task automatic load_long_profile(input int profile);
    int decimation[3] = '{8, 1, 1};
    int length[3] = '{120, 127, 127};
    int shift[3] = '{14, 15, 15};
    int address[$];
    int data[$];
    int expected[$];
    for (int stage = 0; stage < 3; stage++) begin
      int taps[128];
      for (int tap = 0; tap < length[stage]; tap++) begin
        taps[tap] = 180 + (tap * 37 + 11 * stage) % 97 - (tap % 7 == 3 ? 260 : 0);
      end
      for (int w = 0; w < 128; w++) begin
        int low;
        int high;
        low = w < length[stage] ? taps[length[stage] - 1 - w] : 0;
        high = w >= decimation[stage] ? taps[length[stage] - 1 - w + decimation[stage]] : 0;
        address.push_back(coefficient_address(stage, 128 * profile + w));
        data.push_back({16'(high), 16'(low)});
        expected.push_back(RESPONSE_OKAY);
      end
      address.push_back(stage_cfg_address(profile, stage));
      data.push_back((shift[stage] << 16) | (length[stage] << 4) | decimation[stage]);
      expected.push_back(RESPONSE_OKAY);
    end
    host_write_list(address, data, expected);
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    $display("case latency");
    if (!load_case("latency")) return;
    stop_datapath();
    case_setup(0);
    foreach (case_event_value[index]) impulse_run(case_event_value[index] | CTRL_ENABLE, worst);
    if (case_event_value.size() < 4) fail("latency: fewer than four profiles");

    load_long_profile(0);
    impulse_run(CTRL_ENABLE, worst);
    if (error_count == 0) $display("FIGURE latency_spread_cycles %0d", worst);
  endtask

  // AGC: the case, then the fast loop closed over a VGA model
  task automatic closed_loop(input int start_code, input int target, input int expected_code);
    longint base;
    int window_code[$];
    int first_change;
    logic [6:0] seen;

    host_write(ADDRESS_AGC_CTRL, start_code);
    prepare_reference(1);
    loop_model_record.delete();
    stream_sample.delete();
    base = current_sample() + 150;
    loop_model_base = base;
    stream_base = base;
    start_outputs($sformatf("closed loop from %0d", start_code), '{}, '{});
    loop_model_on = 1;
    timed_change(base, CTRL_ENABLE | CTRL_FAST_AGC | (1 << 8));

    first_change = 0;
    seen = 7'(start_code);
    for (int window = 0; window < 80; window++) begin
      wait_sample(base + 64 * (window + 1) - 1 + VGA_LATENCY + 1);
      window_code.push_back(vga_gain);
      if (first_change == 0 && vga_gain != seen) first_change = int'(vga_gain) - int'(seen);
    end
    loop_model_on = 0;
    stop_datapath();
    collect_outputs = 0;
    void'(check_segments());

    $display("closed loop from %0d: codes %p", start_code, window_code[0:15]);
    $display("closed loop from %0d: last codes %p", start_code, window_code[72:79]);
    if (start_code > expected_code && first_change >= 0) begin
      fail($sformatf("closed loop from %0d: the first step (%0d) does not lower the gain", start_code, first_change));
    end
    if (start_code < expected_code && first_change <= 0) begin
      fail($sformatf("closed loop from %0d: the first step (%0d) does not raise the gain", start_code, first_change));
    end
    for (int window = 60; window < 80; window++) begin
      if (window_code[window] < expected_code - 2 || window_code[window] > expected_code + 2) begin
        fail($sformatf("closed loop from %0d: code %0d after window %0d, the loop settles at %0d", start_code,
                       window_code[window], window, expected_code));
      end
    end

    reference.run(loop_model_record);
    expected_output = reference.output_word;
    mismatch_count = 0;
    for (int index = 0; index < output_value.size() && index < expected_output.size(); index++) begin
      if (output_value[index] !== expected_output[index]) begin
        mismatch_count++;
        fail($sformatf("closed loop from %0d output %0d: expected %08h got %08h", start_code, index,
                       expected_output[index], output_value[index]));
      end
    end
    if (output_value.size() < 100) fail($sformatf("closed loop from %0d: only %0d outputs", start_code,
                                                  output_value.size()));
    $display("closed loop from %0d: %0d outputs compared, %0d mismatches", start_code, output_value.size(),
             mismatch_count);
  endtask

  task automatic test_agc();
    int target;
    int expected_code;
    int best;

    run_case("agc_fast");
    if (agc_latency_worst < 0) fail("agc: no VGA step measured");
    else if (agc_latency_worst > 8) fail($sformatf("agc: VGA step %0d cycles after its window, limit 8",
                                                  agc_latency_worst));
    else if (error_count == 0) $display("FIGURE agc_latency_cycles %0d", agc_latency_worst);
    check_sticky_bit("agc_fast", 32'h8);

    // the loop's own equilibrium: 0.5 dB per code, 600 full-scale-relative at code 80
    for (int code = 0; code < 128; code++) loop_model_scale[code] = 600.0 * $pow(10.0, real'(code - 80) / 40.0);
    for (int index = 0; index < 64; index++) loop_model_tone[index] = $sin(2.0 * 3.14159265358979 * 5.0 * index / 64.0);
    target = 0;
    best = 1 << 30;
    expected_code = 80;
    begin
      longint sum;
      sum = 0;
      for (int index = 0; index < 64; index++) begin
        real value;
        int rounded;
        value = loop_model_scale[80] * loop_model_tone[index];
        rounded = value < 0.0 ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
        sum += rounded * rounded;
      end
      target = log_power(sum) - 8 * 6;
    end
    $display("closed loop: target %0d, equilibrium code %0d", target, expected_code);

    load_own_profile(1);
    host_write(ADDRESS_AGC_FAST, 32'h0000_0026 | ((target & 1023) << 16));
    closed_loop(127, target, expected_code);
    closed_loop(0, target, expected_code);
  endtask

  // test cases compared bit for bit
  // a sticky STATUS bit raises irq through its mask and clears alone
  task automatic check_sticky_bit(input string name, input int bit_mask);
    logic [31:0] status;
    host_read(ADDRESS_STATUS, status);
    if ((status & bit_mask) == 0) fail($sformatf("%s: STATUS %08h, expected bit %08h set", name, status, bit_mask));
    host_write(ADDRESS_IRQ_MASK, bit_mask);
    wait_irq(1, 12);
    host_write(ADDRESS_STATUS, bit_mask);
    wait_irq(0, 12);
    host_check(ADDRESS_STATUS, status & ~bit_mask, 32'h3F);
    host_write(ADDRESS_IRQ_MASK, 0);
  endtask

  task automatic test_case(input string name);
    run_case(name);
    if (name == "saturation") begin
      for (int index = 0; index < 3; index++) check_sticky_bit(name, 1 << index);
    end
    // only the notch clips in this case, so of the saturation and rail bits only notch_sat is set
    if (name == "notch_rails") host_check(ADDRESS_STATUS, 32'h4, 32'hF);
  endtask

  logic [15:0] register_address[$];
  int register_reset[$];
  int register_mask[$];

  function automatic void add_register(input logic [15:0] address, input int reset_value, input int mask);
    register_address.push_back(address);
    register_reset.push_back(reset_value);
    register_mask.push_back(mask);
  endfunction

  // SAMPLE_COUNT and STATUS are checked on their own
  function automatic void build_register_list();
    register_address.delete();
    register_reset.delete();
    register_mask.delete();
    add_register(ADDRESS_ID, ID_VALUE, 0);
    add_register(ADDRESS_CTRL, 0, CTRL_MASK & ~CTRL_ENABLE);
    add_register(ADDRESS_EVENT_TIME, 0, 32'hFFFF_FFFF);
    add_register(ADDRESS_EVENT_CTRL, 0, CTRL_MASK & ~CTRL_ENABLE);
    add_register(ADDRESS_RUN_STAMP, 0, 0);
    add_register(ADDRESS_IRQ_MASK, 0, 32'h3F);
    add_register(ADDRESS_NCO_FREQ, 0, 32'hFFFF_FFFF);
    add_register(ADDRESS_IQ_INIT, 32'h4000, 32'hFFFF_FFFF);
    add_register(ADDRESS_IQ_CFG, 0, 32'hF7);
    add_register(ADDRESS_IQ_STATE, 32'h4000, 0);
    add_register(ADDRESS_NOTCH_CFG, 0, 32'hF);
    add_register(ADDRESS_AGC_FAST, 0, 32'h03FF_00FF);
    add_register(ADDRESS_AGC_SLOW, 0, 32'h03FF_00FF);
    add_register(ADDRESS_AGC_DGAIN, 0, 32'h03FF_00FF);
    add_register(ADDRESS_AGC_CTRL, 32'h40, 32'h17F);
    add_register(ADDRESS_AGC_STATE, 32'h1000, 0);
    for (int profile = 0; profile < 4; profile++) begin
      for (int stage = 0; stage < 3; stage++) add_register(stage_cfg_address(profile, stage), 32'h11, 32'h001F_0FFF);
      add_register(profile_gain_address(profile), 32'h10, 32'h3F);
    end
    for (int index = 0; index < 4; index++) add_register(ADDRESS_NOTCH_FREQ + 16'(4 * index), 0, 0);
  endfunction

  task automatic check_reset_values(input bit skip_nco);
    build_register_list();
    foreach (register_address[index]) begin
      if (skip_nco && register_address[index] == ADDRESS_NCO_FREQ) continue;
      host_check(register_address[index], register_reset[index]);
    end
    host_check(ADDRESS_STATUS, 0);
    check_sample_count();
  endtask

  task automatic read_back_registers(input int expected[$]);
    foreach (register_address[index]) host_check(register_address[index], expected[index]);
  endtask

  // Reads program entries 0 to count - 1 back to back; expected data in block_data.
  int block_data[64];

  task automatic host_read_block(input int count);
    host.run_program(count);
    for (int index = 0; index < count; index++) begin
      if (host.result_response[index] != RESPONSE_OKAY) begin
        fail($sformatf("read of %04h answered %0d", host.program_address[index], host.result_response[index]));
      end else if (host.result_data[index] !== block_data[index]) begin
        fail($sformatf("read of %04h gave %08h, expected %08h", host.program_address[index],
                       host.result_data[index], block_data[index]));
      end
    end
  endtask

  function automatic int memory_pattern(input int address, input int round);
    int value;
    value = address * 32'h9E37_79B1 + round * 32'h7F4A_7C15 + seed;
    return value ^ (value >>> 13);
  endfunction

  // every word of the spur table and the coefficient banks
  task automatic check_memories(input int round);
    int address[$];
    int data[$];
    int expected[$];
    for (int word = 0; word < 256; word++) address.push_back(spur_address(word));
    for (int bank = 0; bank < 3; bank++) for (int word = 0; word < 512; word++) address.push_back(coefficient_address(bank, word));
    foreach (address[index]) begin
      data.push_back(memory_pattern(address[index], round));
      expected.push_back(RESPONSE_OKAY);
    end
    host_write_list(address, data, expected);
    for (int done = 0; done < address.size(); done += 64) begin
      for (int index = 0; index < 64; index++) begin
        host.set_entry(index, 0, 16'(address[done + index]), 0, 3'd2, random_below(4) == 0 ? 1 : 0);
        block_data[index] = data[done + index];
      end
      host_read_block(64);
    end
  endtask

  int response_holder;

  task automatic check_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                                input int expected, input int waits);
    logic [31:0] unused;
    host.transfer(write, address, random_word(), unused, response_holder, size);
    if (response_holder != expected) begin
      fail($sformatf("%s of %04h with size %0d answered %0d, expected %0d", write ? "write" : "read", address, size,
                     response_holder, expected));
    end
    if (waits >= 0 && host.result_waits[0] != waits) begin
      fail($sformatf("%s of %04h with size %0d: %0d wait cycles, expected %0d", write ? "write" : "read", address,
                     size, host.result_waits[0], waits));
    end
  endtask

  task automatic wait_irq(input logic level, input int limit);
    int cycles;
    cycles = 0;
    while (irq !== level && cycles < limit) begin
      @(posedge hclk);
      cycles++;
    end
    if (irq !== level) begin
      fail($sformatf("irq not %b within %0d hclk cycles", level, limit));
      return;
    end
    repeat (4) begin
      @(posedge hclk);
      if (irq !== level) fail($sformatf("irq left %b", level));
    end
  endtask

  task automatic check_refused(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] previous;
    host_read(address, previous);
    host_write(ADDRESS_STATUS, STATUS_REFUSED);
    host_write(address, data, RESPONSE_ERROR);
    host_check(address, previous);
    host_check(ADDRESS_STATUS, STATUS_REFUSED, STATUS_REFUSED);
    host_write(ADDRESS_STATUS, STATUS_REFUSED);
    host_check(ADDRESS_STATUS, 0, STATUS_REFUSED);
  endtask

  task automatic test_host();
    int expected[$];
    int round_value[$];
    logic [31:0] status;
    logic [31:0] nco_value;
    longint base;
    logic [15:0] unmapped[16] = '{16'h0034, 16'h0038, 16'h003C, 16'h0054, 16'h0058, 16'h007C, 16'h00D0, 16'h00FC,
                                  16'h0100, 16'h1FFC, 16'h2400, 16'h3FFC, 16'h5800, 16'h6000, 16'h8000, 16'hFFFC};
    int bad_stage_cfg[5] = '{32'h19, 32'h1F, 32'h10, 32'h01, 32'h798};

    // reset values
    check_reset_values(0);

    // write and read back, two rounds of patterns
    for (int round = 0; round < 2; round++) begin
      expected.delete();
      round_value.delete();
      foreach (register_address[index]) begin
        int value;
        value = random_word();
        if (round == 1) value = ~register_reset[index];
        if (register_address[index] == ADDRESS_EVENT_TIME) value = int'(current_sample()) + 32'h4000_0000 + round;
        if (register_address[index] == ADDRESS_CTRL || register_address[index] == ADDRESS_EVENT_CTRL) begin
          value &= ~CTRL_ENABLE;
        end
        host_write(register_address[index], value);
        round_value.push_back(value);
        expected.push_back(register_mask[index] == 0 ? register_reset[index] : value & register_mask[index]);
      end
      read_back_registers(expected);
      check_sample_count();
    end

    // STATUS is write-one-to-clear and event_pending is read-only
    host_read(ADDRESS_STATUS, status);
    if ((status & STATUS_EVENT_PENDING) == 0) fail($sformatf("STATUS %08h with an event armed", status));
    host_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    host_check(ADDRESS_STATUS, STATUS_EVENT_PENDING);

    // back to reset values
    foreach (register_address[index]) begin
      if (register_mask[index] != 0 && register_address[index] != ADDRESS_EVENT_TIME &&
          register_address[index] != ADDRESS_EVENT_CTRL) begin
        host_write(register_address[index], register_reset[index]);
      end
    end
    shadow_reset_registers();

    // unmapped addresses and refused transfer shapes
    host_write(ADDRESS_NCO_FREQ, 32'h5A5A_C3C3);
    foreach (unmapped[index]) begin
      check_transfer(1, unmapped[index], 3'd2, RESPONSE_ERROR, -1);
      check_transfer(0, unmapped[index], 3'd2, RESPONSE_ERROR, -1);
    end
    for (int size = 0; size < 2; size++) begin
      check_transfer(1, ADDRESS_NCO_FREQ, 3'(size), RESPONSE_ERROR, 1);
      check_transfer(0, ADDRESS_NCO_FREQ, 3'(size), RESPONSE_ERROR, 1);
      check_transfer(1, coefficient_address(1, 7), 3'(size), RESPONSE_ERROR, 1);
    end
    for (int offset = 1; offset < 4; offset++) begin
      check_transfer(1, ADDRESS_NCO_FREQ + 16'(offset), 3'd2, RESPONSE_ERROR, 1);
      check_transfer(0, ADDRESS_NCO_FREQ + 16'(offset), 3'd2, RESPONSE_ERROR, 1);
      check_transfer(1, ADDRESS_NCO_FREQ + 16'(offset), 3'd0, RESPONSE_ERROR, 1);
      check_transfer(1, spur_address(3) + 16'(offset), 3'd2, RESPONSE_ERROR, 1);
    end
    host_check(ADDRESS_NCO_FREQ, 32'h5A5A_C3C3);
    host_check(ADDRESS_STATUS, 0, 32'h3F);

    // memories
    check_memories(0);
    check_memories(1);

    // back-to-back transfers, idle and busy cycles, another slave's stalls
    host.set_entry(0, 1, ADDRESS_NCO_FREQ, 32'h1357_9BDF);
    host.set_entry(1, 0, ADDRESS_NCO_FREQ, 0);
    host.set_entry(2, 1, 16'h0040, 32'hFFFF_FFFF, 3'd2, 0, TRANS_NONSEQ, 0);
    host.set_entry(3, 1, ADDRESS_IRQ_MASK, 32'h15, 3'd2, 0, TRANS_SEQ);
    host.set_entry(4, 0, 16'h0100, 0);
    host.set_entry(5, 0, ADDRESS_IRQ_MASK, 0, 3'd2, 2);
    host.set_entry(6, 1, ADDRESS_NCO_FREQ, 32'h0BAD_F00D, 3'd0);
    host.set_entry(7, 1, ADDRESS_NCO_FREQ, 32'h0BAD_F00D, 3'd2, 0, TRANS_BUSY);
    host.set_entry(8, 0, ADDRESS_NCO_FREQ, 0, 3'd2, 0, TRANS_SEQ);
    host.set_entry(9, 0, 16'h0000, 0, 3'd2, 0, TRANS_NONSEQ, 0);
    host.set_entry(10, 0, ADDRESS_ID, 0);
    host.set_entry(11, 1, ADDRESS_IRQ_MASK, 0, 3'd2, 1);
    host.set_entry(12, 0, coefficient_address(2, 511), 0);
    host.set_entry(13, 0, ADDRESS_IRQ_MASK, 0);
    host.other_wait_limit = 3;
    host.run_program(14);
    host.other_wait_limit = 2;
    begin
      int response[14] = '{0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0};
      bit read_checked[14] = '{0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 0, 1, 1};
      logic [31:0] data[14] = '{0, 32'h1357_9BDF, 0, 0, 0, 32'h15, 0, 0, 32'h1357_9BDF, 0, ID_VALUE, 0, 0, 0};
      // assigned apart, because the simulator gave zero for a call in the initializer
      data[12] = memory_pattern(coefficient_address(2, 511), 1);
      for (int index = 0; index < 14; index++) begin
        if (host.program_trans[index] == TRANS_BUSY) continue;
        if (host.result_response[index] != response[index]) begin
          fail($sformatf("back-to-back transfer %0d answered %0d, expected %0d", index, host.result_response[index],
                         response[index]));
        end else if (read_checked[index] && host.result_data[index] !== data[index]) begin
          fail($sformatf("back-to-back transfer %0d read %08h, expected %08h", index, host.result_data[index],
                         data[index]));
        end
      end
    end
    host_check(ADDRESS_NCO_FREQ, 32'h1357_9BDF);
    shadow_nco = 32'h1357_9BDF;

    // refused writes while profile 1 runs with plan 2 and the notches on
    load_own_profile(1);
    host_write(stage_cfg_address(2, 0), 32'h0000_0141);
    for (int word = 16; word < 24; word++) host_write(spur_address(word), 32'h000A_1230 + word);
    host_write(ADDRESS_STATUS, 32'h3F);
    start_own_run("refusals", 1, 9000, CTRL_NOTCH_ON | (2 << 16), base);
    for (int stage = 0; stage < 3; stage++) check_refused(stage_cfg_address(1, stage), 32'h0000_0011);
    check_refused(profile_gain_address(1), 32'h0000_0001);
    for (int bank = 0; bank < 3; bank++) begin
      check_refused(coefficient_address(bank, 128), 32'h7FFF_7FFF);
      check_refused(coefficient_address(bank, 128 + 13), 32'h7FFF_8000);
      check_refused(coefficient_address(bank, 255), 32'h0001_0001);
      host_write(coefficient_address(bank, 127), 32'h1111_2222);
      host_write(coefficient_address(bank, 256), 32'h3333_4444);
      host_check(coefficient_address(bank, 127), 32'h1111_2222);
      host_check(coefficient_address(bank, 256), 32'h3333_4444);
    end
    check_refused(spur_address(16), 32'h8000_0001);
    check_refused(spur_address(23), 32'h8000_0001);
    host_write(spur_address(15), 32'h8001_0203);
    host_write(spur_address(24), 32'h8004_0506);
    host_write(stage_cfg_address(0, 2), 32'h0000_0021);
    host_check(stage_cfg_address(0, 2), 32'h0000_0021);
    check_refused(ADDRESS_CTRL, CTRL_ENABLE | (2 << 8));
    check_refused(ADDRESS_EVENT_CTRL, CTRL_ENABLE | (2 << 8));
    host_check(ADDRESS_CTRL, CTRL_ENABLE | CTRL_NOTCH_ON | (1 << 8) | (2 << 16));
    host_check(ADDRESS_STATUS, 0, 32'h7);
    finish_own_run(base);

    // stopped: the invalid profile is refused only with enable set
    check_refused(ADDRESS_CTRL, CTRL_ENABLE | (2 << 8));
    host_write(ADDRESS_CTRL, 2 << 8);
    host_check(ADDRESS_CTRL, 2 << 8);
    host_write(ADDRESS_CTRL, 0);
    host_write(spur_address(16), 32'h0000_0777);
    host_check(spur_address(16), 32'h0000_0777);
    host_write(stage_cfg_address(1, 0), 32'h000F_00C2);

    // D outside 1 to 8, N of 0 or a window of 129, each alone breaking the rule
    foreach (bad_stage_cfg[index]) begin
      for (int stage = 0; stage < 3; stage++) begin
        host_write(stage_cfg_address(3, stage), bad_stage_cfg[index]);
        host_check(stage_cfg_address(3, stage), bad_stage_cfg[index]);
        check_refused(ADDRESS_CTRL, CTRL_ENABLE | (3 << 8));
        check_refused(ADDRESS_EVENT_CTRL, CTRL_ENABLE | (3 << 8));
        host_write(stage_cfg_address(3, stage), 32'h0000_0011);
      end
    end
    timed_change(current_sample() + 100, CTRL_ENABLE | (3 << 8));
    stop_datapath();

    // with the notches off the active plan may be written
    base = current_sample() + 100;
    timed_change(base, CTRL_ENABLE | (1 << 8) | (2 << 16));
    host_write(spur_address(17), 32'h0000_0555);
    host_check(spur_address(17), 32'h0000_0555);
    stop_datapath();

    // irq follows the masked STATUS bits
    host_write(ADDRESS_IRQ_MASK, 0);
    host_write(ADDRESS_STATUS, 32'h3F);
    host_write(ADDRESS_CTRL, CTRL_ENABLE | (2 << 8), RESPONSE_ERROR);
    host_check(ADDRESS_STATUS, STATUS_REFUSED, 32'h3F);
    wait_irq(0, 12);
    host_write(ADDRESS_IRQ_MASK, 32'h2F);
    wait_irq(0, 12);
    host_write(ADDRESS_IRQ_MASK, STATUS_REFUSED);
    wait_irq(1, 12);
    host_write(ADDRESS_STATUS, STATUS_REFUSED);
    wait_irq(0, 12);
    host_write(ADDRESS_IRQ_MASK, STATUS_EVENT_DONE);
    base = current_sample() + 100;
    host_write(ADDRESS_EVENT_TIME, 32'(base));
    host_write(ADDRESS_EVENT_CTRL, 3 << 16);
    wait_irq(0, 4);
    wait_sample(base + 2);
    wait_irq(1, 12);
    host_check(ADDRESS_CTRL, 3 << 16);
    host_check(ADDRESS_STATUS, STATUS_EVENT_DONE, 32'h13F);
    host_write(ADDRESS_STATUS, STATUS_EVENT_DONE);
    wait_irq(0, 12);
    host_write(ADDRESS_IRQ_MASK, 0);
    host_write(ADDRESS_CTRL, 0);

    // both resets, then the memories loaded at once and the engine enabled
    host.next_cycle();
    hresetn = 0;
    #(1.7);
    rst_core_n = 0;
    #(100.0);
    host.next_cycle();
    hresetn = 1;
    #(1.3);
    rst_core_n = 1;
    shadow_reset_registers();
    run_case("asym", 1);
  endtask

  // reset tests
  // A run's outputs depend on NCO_FREQ, so transfers during a run use
  // EVENT_TIME, which nothing reads while no change is armed.
  logic [15:0] scratch_address = ADDRESS_EVENT_TIME;
  int core_reset_count = 0;
  int fabric_reset_count = 0;
  real core_release_time = 0.0;
  int scratch_possible[$];
  int next_scratch_value = 1;

  function automatic int distinct_value();
    next_scratch_value++;
    return (seed << 24) ^ (next_scratch_value * 32'h0001_0003);
  endfunction

  function automatic bit scratch_allowed(input int value);
    foreach (scratch_possible[index]) if (scratch_possible[index] == value) return 1;
    return 0;
  endfunction

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 0;
    core_reset_count++;
    #(length_ns);
    rst_core_n = 1;
    core_release_time = $realtime;
  endtask

  // hresetn is asserted and released in step with hclk
  task automatic fabric_reset_pulse(input int cycles);
    host.next_cycle();
    hresetn = 0;
    fabric_reset_count++;
    repeat (cycles) host.next_cycle();
    hresetn = 1;
  endtask

  // Random transfers until last_edge: scratch writes of distinct values and
  // reads checked against what may have taken effect, coefficient reads
  // against the image, ID reads.
  task automatic traffic(input longint last_edge);
    int core_seen;
    core_seen = core_reset_count;
    while (edge_count < last_edge) begin
      int operation;
      int value;
      int core_before;
      int fabric_before;
      bit reset_before;
      bit overlapped;
      logic [15:0] address;
      logic [31:0] data;
      int response;

      if (core_reset_count != core_seen) begin
        scratch_possible = '{0};
        core_seen = core_reset_count;
      end
      // memory contents are unknown until written, so only written words are read
      operation = random_below(4);
      if (operation == 2 && coefficient_list.size() == 0) operation = 3;
      value = distinct_value();
      address = operation == 2 ? 16'(coefficient_list[random_below(coefficient_list.size())]) :
                operation == 3 ? ADDRESS_ID : scratch_address;
      core_before = core_reset_count;
      fabric_before = fabric_reset_count;
      reset_before = !rst_core_n || $realtime < core_release_time + 8.0 * host_period_ns;
      host.transfer(operation == 0, address, value, data, response);
      overlapped = core_reset_count != core_before || reset_before || !rst_core_n;

      if (overlapped) begin
        scratch_possible = '{0};
        if (operation == 0) scratch_possible.push_back(value);
        core_seen = core_reset_count;
      end else if (response == RESPONSE_NONE || fabric_reset_count != fabric_before) begin
        if (operation == 0) scratch_possible.push_back(value);
      end else if (response != RESPONSE_OKAY) begin
        fail($sformatf("transfer to %04h answered ERROR with no reset", address));
      end else if (operation == 0) begin
        scratch_possible = '{value};
      end else if (operation == 1) begin
        if (!scratch_allowed(data)) begin
          fail($sformatf("%04h read %08h, possible values %p", scratch_address, data, scratch_possible));
        end
        scratch_possible = '{data};
      end else if (operation == 2) begin
        if (data !== shadow_coefficient[(address - ADDRESS_COEFFICIENT) >> 11][((address - ADDRESS_COEFFICIENT) >> 2)
                                                                             & 511]) begin
          fail($sformatf("coefficient read at %04h gave %08h", address, data));
        end
      end else if (data !== ID_VALUE) begin
        fail($sformatf("ID read %08h", data));
      end
      if (random_below(3) == 0) wait_host_cycles(random_below(6));
    end
  endtask

  task automatic check_scratch(input string where);
    logic [31:0] data;
    host_read(scratch_address, data);
    if (!scratch_allowed(data)) begin
      fail($sformatf("%s: %04h read %08h, possible values %p", where, scratch_address, data, scratch_possible));
    end
    scratch_possible = '{data};
  endtask

  // a read, repeated until the hclk side has seen the core out of reset
  task automatic first_read_after_reset(input logic [15:0] address, output logic [31:0] data);
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      host.transfer(0, address, 0, data, response);
      if (response == RESPONSE_OKAY) return;
    end
    fail($sformatf("read of %04h still refused long after the reset", address));
  endtask

  // A core reset in a run, with transfers in flight: outputs up to the reset
  // as the reference's, none after it, registers at reset values and the
  // memories kept, shown by the next run.
  task automatic core_reset_in_run(input bit with_fabric);
    longint base;
    longint reset_sample;
    logic [31:0] data;

    load_own_profile(1, 0);
    start_own_run(with_fabric ? "both resets in a run" : "core reset in a run", 1, 6000, 0, base);
    scratch_possible = '{int'(base)};
    reset_sample = base + 1000 + random_below(2000);
    fork
      traffic(reset_sample + 400);
      begin
        wait_sample(reset_sample);
        #(real'(random_below(12000)) / 1000.0);
        if (with_fabric) begin
          fork
            core_reset_pulse(100.0 + real'(random_below(200)));
            fabric_reset_pulse(2 + random_below(4));
          join
        end else begin
          core_reset_pulse(100.0 + real'(random_below(200)));
        end
        shadow_reset_registers();
      end
    join
    collect_outputs = 0;
    if (output_value.size() == 0) fail("no outputs before the core reset");
    $display("case %s: %0d outputs before the reset compared, %0d mismatches", expected_name, output_value.size(),
             mismatch_count);
    wait_core_ready();
    check_scratch("after the core reset");
    host_write(scratch_address, 0);
    scratch_possible = '{0};
    check_reset_values(0);

    load_own_profile(1, 0);
    start_own_run(with_fabric ? "run after both resets" : "run after the core reset", 1, 3000, 0, base);
    finish_own_run(base);
  endtask

  // A fabric reset in a run: the core keeps running, every output arrives.
  task automatic fabric_reset_in_run();
    longint base;
    load_own_profile(1);
    start_own_run("fabric reset in a run", 1, 6000, 0, base);
    scratch_possible = '{int'(base)};
    fork
      traffic(base + 4500);
      begin
        wait_sample(base + 1000 + random_below(2500));
        fabric_reset_pulse(2 + random_below(4));
      end
    join
    finish_own_run(base);
    check_scratch("after the fabric reset");
  endtask

  // A core reset of minimum length asserted in every clk_core cycle of a
  // write, and transfers in the first cycle after it ends.
  task automatic sweep_core_reset();
    int answered[3];
    int taken;
    answered = '{default: 0};
    taken = 0;
    for (int offset = 0; offset < 22; offset++) begin
      int value;
      int response;
      int written;
      real assert_time;
      real response_time;
      logic [31:0] data;

      value = distinct_value();
      fork
        begin
          host.transfer(1, ADDRESS_NCO_FREQ, value, data, response);
          response_time = $realtime;
        end
        begin
          @(posedge hclk);
          #(real'(offset) * core_period_ns + real'(random_below(12000)) / 1000.0);
          assert_time = $realtime;
          core_reset_pulse(100.0);
        end
      join
      shadow_reset_registers();

      if (assert_time + 6.0 * host_period_ns < response_time && response != RESPONSE_ERROR) begin
        fail($sformatf("write in flight %0.1f ns into a core reset answered %0d", response_time - assert_time,
                       response));
      end
      scratch_possible = '{0};
      if (response == RESPONSE_ERROR) scratch_possible.push_back(value);
      answered[response]++;

      if (offset % 2 == 0) begin
        first_read_after_reset(ADDRESS_NCO_FREQ, data);
        if (!scratch_allowed(data)) begin
          fail($sformatf("core reset %0d cycles into a write: NCO_FREQ read %08h, possible values %p", offset, data,
                         scratch_possible));
        end
        if (data === value) taken++;
      end
      written = distinct_value();
      first_write_after_reset(ADDRESS_NCO_FREQ, written);
      host_check(ADDRESS_NCO_FREQ, written);
      wait_host_cycles(20);
      host_check(ADDRESS_NCO_FREQ, written);
      host_check(ADDRESS_CTRL, 0);
    end
    $display("core reset sweep: 22 writes, %0d answered OKAY, %0d refused, %0d cut off; %0d of 11 read back took effect",
             answered[RESPONSE_OKAY], answered[RESPONSE_ERROR], answered[RESPONSE_NONE], taken);
  endtask

  // A core reset of minimum length asserted in each of the last clk_core
  // cycles of a memory read. The read edge cannot be seen from the pins, so
  // the cycles are counted back from the response of an undisturbed read.
  // That read takes 22 cycles with its read edge at the 12th, and the 14
  // cycles swept begin 3 cycles before the read edge.
  localparam int READ_SWEEP_CYCLES = 14;

  task automatic sweep_core_reset_read(input bit spur);
    logic [15:0] address[3];
    logic [15:0] neighbour[3];
    int expected[3];
    int neighbour_expected[3];
    int answered[3];
    int response;
    int read_cycles;
    bit read_done;
    logic [31:0] data;
    string name;

    name = spur ? "spur table" : "coefficient banks";
    answered = '{default: 0};
    for (int index = 0; index < 3; index++) begin
      address[index] = spur ? spur_address(40 + 2 * index) : coefficient_address(index, 300 + 2 * index);
      neighbour[index] = address[index] + 16'd4;
      expected[index] = distinct_value();
      neighbour_expected[index] = distinct_value();
      host_write(address[index], expected[index]);
      host_write(neighbour[index], neighbour_expected[index]);
    end

    // undisturbed read
    read_done = 0;
    read_cycles = 0;
    fork
      begin
        host.transfer(0, address[0], 0, data, response);
        read_done = 1;
      end
      begin
        @(posedge hclk);
        forever begin
          @(posedge clk_core);
          if (read_done) break;
          read_cycles++;
        end
      end
    join
    if (response != RESPONSE_OKAY || data !== expected[0]) begin
      fail($sformatf("%s read of %04h without a reset answered %0d with %08h", name, address[0], response, data));
    end
    if (read_cycles < READ_SWEEP_CYCLES) begin
      fail($sformatf("%s read of %0d cycles is shorter than the reset sweep", name, read_cycles));
      return;
    end

    for (int offset = read_cycles - READ_SWEEP_CYCLES; offset < read_cycles; offset++) begin
      int index;
      real assert_time;
      real response_time;

      index = offset % 3;
      fork
        begin
          host.transfer(0, address[index], 0, data, response);
          response_time = $realtime;
        end
        begin
          @(posedge hclk);
          repeat (offset + 1) @(posedge clk_core);
          #(0.5 + real'(random_below(11000)) / 1000.0);
          assert_time = $realtime;
          core_reset_pulse(100.0);
        end
      join
      shadow_reset_registers();
      answered[response]++;

      if (response == RESPONSE_OKAY && data !== expected[index]) begin
        fail($sformatf("%s read of %04h, core reset %0d cycles in: read %08h, expected %08h", name, address[index],
                       offset, data, expected[index]));
      end
      if (assert_time + 6.0 * host_period_ns < response_time && response != RESPONSE_ERROR) begin
        fail($sformatf("%s read in flight %0.1f ns into a core reset answered %0d", name, response_time - assert_time,
                       response));
      end

      // the first transfer after the release gets its own data, and the word is kept
      first_read_after_reset(neighbour[index], data);
      if (data !== neighbour_expected[index]) begin
        fail($sformatf("%s read of %04h, core reset %0d cycles in: the next read, of %04h, gave %08h, expected %08h",
                       name, address[index], offset, neighbour[index], data, neighbour_expected[index]));
      end
      host_check(address[index], expected[index]);
    end

    $display("core reset read sweep, %s: resets in the last %0d of %0d cycles, %0d answered OKAY, %0d ERROR", name,
             READ_SWEEP_CYCLES, read_cycles, answered[RESPONSE_OKAY], answered[RESPONSE_ERROR]);
    if (answered[RESPONSE_OKAY] == 0 || answered[RESPONSE_ERROR] == 0 || answered[RESPONSE_NONE] != 0) begin
      fail($sformatf("core reset read sweep, %s: answers %p do not span the read", name, answered));
    end
  endtask

  // A fabric reset of 2 hclk cycles asserted in every cycle of a write, and a
  // write and a read in the very first cycle after hresetn rises.
  task automatic sweep_fabric_reset();
    logic [31:0] data;
    int answered[3];
    answered = '{default: 0};
    host_read(ADDRESS_NCO_FREQ, data);
    for (int offset = 0; offset < 12; offset++) begin
      int previous;
      int value;
      int written;
      int response;

      previous = data;
      value = distinct_value();
      written = distinct_value();
      fork
        host.transfer(1, ADDRESS_NCO_FREQ, value, data, response);
        begin
          host.next_cycle();
          repeat (offset) host.next_cycle();
          hresetn = 0;
          fabric_reset_count++;
          repeat (2) host.next_cycle();
        end
      join
      if (response == RESPONSE_ERROR) fail($sformatf("write before a fabric reset answered ERROR"));
      answered[response]++;
      hresetn = 1;
      if (offset % 2 == 0) begin
        host.set_entry(0, 1, ADDRESS_NCO_FREQ, written);
        host.set_entry(1, 0, ADDRESS_NCO_FREQ, 0);
      end else begin
        host.set_entry(0, 0, ADDRESS_NCO_FREQ, 0);
        host.set_entry(1, 1, ADDRESS_NCO_FREQ, written);
      end
      host.run_program(2, 1);
      for (int index = 0; index < 2; index++) begin
        if (host.result_response[index] != RESPONSE_OKAY) begin
          fail($sformatf("fabric reset %0d cycles into a write: transfer %0d in the first cycles after it answered %0d",
                         offset, index, host.result_response[index]));
        end
      end
      data = host.result_data[offset % 2 == 0 ? 1 : 0];
      if (offset % 2 == 0 && data !== written) begin
        fail($sformatf("fabric reset %0d cycles into a write: read %08h after writing %08h", offset, data, written));
      end
      if (offset % 2 == 1 && data !== value && !(data === previous && response == RESPONSE_NONE)) begin
        fail($sformatf("fabric reset %0d cycles into a write of %08h: read %08h, before it %08h", offset, value, data,
                       previous));
      end
      wait_host_cycles(20);
      host_check(ADDRESS_NCO_FREQ, written);
      data = written;
    end
    shadow_nco = data;
    $display("fabric reset sweep: 12 writes, %0d answered OKAY, %0d cut off; 24 transfers right after the release",
             answered[RESPONSE_OKAY], answered[RESPONSE_NONE]);
  endtask

  // both resets at their minimum lengths, in every hclk cycle of a write
  task automatic sweep_both_resets();
    for (int offset = 0; offset < 8; offset++) begin
      int value;
      int written;
      int response;
      logic [31:0] data;

      value = distinct_value();
      written = distinct_value();
      fork
        host.transfer(1, ADDRESS_NCO_FREQ, value, data, response);
        begin
          host.next_cycle();
          repeat (offset) host.next_cycle();
          hresetn = 0;
          #(real'(random_below(3000)) / 1000.0);
          core_reset_pulse(100.0);
        end
      join
      host.next_cycle();
      hresetn = 1;
      shadow_reset_registers();
      scratch_possible = '{0, value};
      first_read_after_reset(ADDRESS_NCO_FREQ, data);
      if (!scratch_allowed(data)) begin
        fail($sformatf("both resets %0d cycles into a write: NCO_FREQ read %08h, possible values %p", offset, data,
                       scratch_possible));
      end
      first_write_after_reset(ADDRESS_NCO_FREQ, written);
      host_check(ADDRESS_NCO_FREQ, written);
    end
    $display("both resets sweep: 8 writes, each followed by a read and a write right after the release");
  endtask

  // A spur-table read that waits for a plan change's seeding is cut off by a
  // fabric reset, and a write follows in the first cycle after the release.
  // The write must be served on its own and not take the read's answer.
  task automatic sweep_fabric_reset_seeding();
    int address[$];
    int data[$];
    int expected[$];
    int answered[3];
    answered = '{default: 0};
    for (int word = 16; word < 32; word++) begin
      address.push_back(spur_address(word));
      data.push_back(32'h0003_1000 + word);
      expected.push_back(RESPONSE_OKAY);
    end
    host_write_list(address, data, expected);
    load_own_profile(1, 0);
    own_stream(6000);
    stream_base = current_sample() + 100;
    timed_change(stream_base, CTRL_ENABLE | CTRL_NOTCH_TRACK | (1 << 8) | (2 << 16));

    // The write after the release waits for the cut-off read, which waits for
    // up to three notch rounds and the seed reads, so the usual limit is raised.
    host.wait_limit = 40;
    for (int attempt = 0; attempt < 16; attempt++) begin
      longint change;
      int value;
      int written;
      int response;
      int word;
      logic [31:0] read_data;

      value = CTRL_ENABLE | CTRL_NOTCH_TRACK | (1 << 8) | ((attempt % 2 == 0 ? 3 : 2) << 16);
      change = current_sample() + 100;
      host_write(ADDRESS_EVENT_TIME, 32'(change));
      host_write(ADDRESS_EVENT_CTRL, value);
      schedule_change(change, value);
      wait_sample(change - attempt % 4);

      word = 16 + random_below(16);
      written = distinct_value();
      fork
        host.transfer(0, spur_address(word), 0, read_data, response);
        begin
          repeat (5 + attempt % 2) host.next_cycle();
          hresetn = 0;
          fabric_reset_count++;
          repeat (2) host.next_cycle();
        end
      join
      hresetn = 1;
      answered[response]++;
      if (response == RESPONSE_ERROR) fail("spur read before a fabric reset answered ERROR");
      if (response == RESPONSE_OKAY && read_data !== 32'h0003_1000 + word) begin
        fail($sformatf("spur word %0d read %08h", word, read_data));
      end

      host.set_entry(0, 1, ADDRESS_NCO_FREQ, written);
      host.set_entry(1, 0, ADDRESS_NCO_FREQ, 0);
      host.run_program(2, 1);
      for (int index = 0; index < 2; index++) begin
        if (host.result_response[index] != RESPONSE_OKAY) begin
          fail($sformatf("fabric reset in seeding %0d: transfer %0d after it answered %0d", attempt, index,
                         host.result_response[index]));
        end
      end
      if (host.result_data[1] !== written) begin
        fail($sformatf("fabric reset in seeding %0d: NCO_FREQ read %08h after writing %08h", attempt,
                       host.result_data[1], written));
      end
      wait_sample(change + 2);
      host_write(ADDRESS_STATUS, STATUS_EVENT_DONE);

      // with notch_on clear the notches keep the new plan's seeds, also while tracking
      for (int index = 0; index < 4; index++) begin
        int plan;
        plan = ctrl_plan(value);
        host_check(ADDRESS_NOTCH_FREQ + 16'(4 * index), {16'h1000 + 16'(8 * plan + 2 * index + 1),
                                                         16'h1000 + 16'(8 * plan + 2 * index)});
      end
    end
    host.wait_limit = host.WAIT_LIMIT;

    // a stop that also changes the plan leaves no seeding behind
    stop_datapath(1 << 8);
    host_check(spur_address(16), 32'h0003_1010);
    shadow_nco = 0;
    host_write(ADDRESS_NCO_FREQ, 0);
    $display("fabric reset in seeding: 16 spur reads, %0d answered OKAY, %0d cut off", answered[RESPONSE_OKAY],
             answered[RESPONSE_NONE]);
  endtask

  // A core reset released with scan_mode high bypasses the synchronizer, so
  // sample n stands at edge n + 1. The bench counts edges from 2 for it, and
  // the run that follows shows whether the numbering holds.
  task automatic core_reset_in_scan_mode();
    longint base;
    wait_core_cycles(2);
    scan_mode = 1;
    rst_core_n = 0;
    core_reset_count++;
    #(100.0);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_core_cycles(4);
    scan_mode = 0;
    shadow_reset_registers();
    wait_core_ready();
    load_own_profile(1, 0);
    start_own_run("run after a release in scan mode", 1, 3000, 0, base);
    finish_own_run(base);
  endtask

  task automatic test_resets();
    scratch_address = ADDRESS_EVENT_TIME;
    fabric_reset_in_run();
    core_reset_in_run(0);
    core_reset_in_run(1);
    scratch_address = ADDRESS_NCO_FREQ;
    sweep_core_reset();
    sweep_core_reset_read(0);
    sweep_core_reset_read(1);
    sweep_fabric_reset();
    sweep_both_resets();
    sweep_fabric_reset_seeding();
    core_reset_in_scan_mode();

    // everything still works
    load_own_profile(1, 0);
    begin
      longint base;
      start_own_run("run after the sweeps", 1, 3000, 0, base);
      finish_own_run(base);
    end
  endtask

  // One process for each test keeps the simulator's code for each small
  // enough to compile in reasonable time. A run may name several tests,
  // separated by commas, which follow one another from a core reset each.
  bit test_started = 0;
  bit test_finished = 0;

  initial forever begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "agc") begin
      test_agc();
      test_finished = 1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "host") begin
      test_host();
      test_finished = 1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name inside {"plan_change", "plan_pairs", "valid_bits", "profile_change", "saturation", "notch_rails",
                          "loops"}) begin
      test_case(test_name);
      test_finished = 1;
    end
    wait (!test_started);
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 20_000_000;
    #(limit_ns * 1ns);
    $display("BENCH FAIL: watchdog at %0d ns", limit_ns);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(random_below(2));
    host_period_ns = 25.0 + 0.0013 * real'(1 + seed % 5);
    host_phase_ns = 0.7 + real'((seed * 7919) % 23000) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.4f ns, hclk %0.4f ns from %0.3f ns", test_name, seed, core_period_ns,
             host_period_ns, host_phase_ns);

    begin
      int from;
      from = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          test_list.push_back(test_name.substr(from, index - 1));
          from = index + 1;
        end
      end
    end

    clk_core = 0;
    hclk = 0;
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(host_phase_ns);
        forever begin
          real shift;
          shift = host_shift_ns;
          host_shift_ns = 0.0;
          #(host_period_ns / 2.0 + shift);
          hclk = ~hclk;
        end
      end
    join_none

    bring_up();
    foreach (test_list[index]) begin
      test_name = test_list[index];
      if (!(test_name inside {"workload", "latency", "agc", "host", "resets", "plan_change", "plan_pairs", "valid_bits",
                              "profile_change", "saturation", "notch_rails", "loops"})) begin
        fail($sformatf("unknown test '%s'", test_name));
        break;
      end
      if (index > 0) begin
        core_reset_pulse(100.0);
        shadow_reset_registers();
        wait_core_ready();
      end
      test_finished = 0;
      test_started = 1;
      wait (test_finished);
      test_started = 0;
    end
    wait_core_cycles(20);

    error_count += host.error_count;
`ifdef PORT0_READ_CHECK
    port0_check.finish();
    error_count += port0_check.error_count;
`endif
    $display("host port: longest data phase %0d wait cycles", host.longest_wait);
    $display("simulated %0.3f us", $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
