`timescale 1ns / 1ps

package chador_dif_tb_pkg;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_EVENT_CTRL = 16'h0008;
  localparam logic [15:0] ADDRESS_EVENT_TIME = 16'h000C;
  localparam logic [15:0] ADDRESS_SAMPLE_COUNT = 16'h0010;
  localparam logic [15:0] ADDRESS_RUN_STAMP = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0018;
  localparam logic [15:0] ADDRESS_IRQ_MASK = 16'h001C;
  localparam logic [15:0] ADDRESS_NCO_FREQ = 16'h0020;
  localparam logic [15:0] ADDRESS_IQ_INIT = 16'h0024;
  localparam logic [15:0] ADDRESS_IQ_CFG = 16'h0028;
  localparam logic [15:0] ADDRESS_IQ_STATE = 16'h002C;
  localparam logic [15:0] ADDRESS_NOTCH_CFG = 16'h0030;
  localparam logic [15:0] ADDRESS_AGC_FAST = 16'h0040;
  localparam logic [15:0] ADDRESS_AGC_SLOW = 16'h0044;
  localparam logic [15:0] ADDRESS_AGC_DGAIN = 16'h0048;
  localparam logic [15:0] ADDRESS_AGC_CTRL = 16'h004C;
  localparam logic [15:0] ADDRESS_AGC_STATE = 16'h0050;
  localparam logic [15:0] ADDRESS_STAGE_CFG = 16'h0080;
  localparam logic [15:0] ADDRESS_NOTCH_FREQ = 16'h00C0;
  localparam logic [15:0] ADDRESS_SPUR = 16'h2000;
  localparam logic [15:0] ADDRESS_COEFFICIENT = 16'h4000;

  localparam int ID_VALUE = 32'h4344_0100;

  // CTRL fields
  localparam int CTRL_ENABLE = 32'h0000_0001;
  localparam int CTRL_IQ_TRACK = 32'h0000_0002;
  localparam int CTRL_NOTCH_ON = 32'h0000_0004;
  localparam int CTRL_NOTCH_TRACK = 32'h0000_0008;
  localparam int CTRL_FAST_AGC = 32'h0000_0010;
  localparam int CTRL_SLOW_AGC = 32'h0000_0020;
  localparam int CTRL_DGAIN_LOOP = 32'h0000_0040;
  localparam int CTRL_MASK = 32'h001F_037F;

  // event index of an untimed write in a case file
  localparam int EVENT_UNTIMED = 32'h8000_0000;

  // STATUS fields
  localparam int STATUS_REFUSED = 32'h0000_0010;
  localparam int STATUS_EVENT_DONE = 32'h0000_0020;
  localparam int STATUS_EVENT_PENDING = 32'h0000_0100;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_NONE = 2;

  function automatic logic [15:0] stage_cfg_address(input int profile, input int stage);
    return ADDRESS_STAGE_CFG + 16'(16 * profile + 4 * stage);
  endfunction

  function automatic logic [15:0] profile_gain_address(input int profile);
    return 16'h008C + 16'(16 * profile);
  endfunction

  function automatic logic [15:0] coefficient_address(input int bank, input int word);
    return ADDRESS_COEFFICIENT + 16'(16'h0800 * bank + 4 * word);
  endfunction

  function automatic logic [15:0] spur_address(input int word);
    return ADDRESS_SPUR + 16'(4 * word);
  endfunction

  function automatic int ctrl_profile(input int value);
    return (value >> 8) & 3;
  endfunction

  function automatic int ctrl_plan(input int value);
    return (value >> 16) & 31;
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sign_extend16(input int value);
    return int'(signed'(value[15:0]));
  endfunction

  // mixer table: Q[k] = round(8191 sin(2 pi (k + 0.5) / 1024))
  function automatic int quarter_sine(input int index);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0;
    return $rtoi(8191.0 * $sin(angle) + 0.5);
  endfunction

  function automatic int table_sine(input int phase);
    int index;
    index = phase & 255;
    case ((phase >> 8) & 3)
      0: return quarter_sine(index);
      1: return quarter_sine(255 - index);
      2: return -quarter_sine(index);
      default: return -quarter_sine(255 - index);
    endcase
  endfunction

  // AGC power format in eighths of an octave
  function automatic int log_power(input longint unsigned sum);
    int exponent;
    if (sum == 0) return 0;
    exponent = 63;
    while (((sum >> exponent) & 1) == 0) exponent--;
    return 8 * exponent + int'((sum << 3) >> exponent) - 8;
  endfunction

  function automatic bit profile_valid(input int decimation[3], input int length[3]);
    int period;
    period = 8;
    for (int stage = 0; stage < 3; stage++) begin
      int pair_period;
      int limit;
      pair_period = 2 * decimation[stage] * period;
      limit = pair_period < 128 ? pair_period : 128;
      if (decimation[stage] < 1 || decimation[stage] > 8) return 0;
      if (length[stage] < 1 || length[stage] + decimation[stage] > limit) return 0;
      period = period * decimation[stage];
    end
    return 1;
  endfunction

  // Reference of the chain for a fixed configuration: mixer, CIC, IQ
  // corrector with its initial values, notches bypassed, three FIR stages and
  // a fixed digital gain. It serves the bench's own runs, in which tracking
  // and the loops that shape the output are off.
  class chain_reference;
    int nco_frequency;
    int iq_gain;
    int iq_phase;
    int decimation[3];
    int length[3];
    int shift[3];
    int words[3][128];
    int digital_gain;

    int output_word[$];
    int output_newest[$];

    protected int quarter[256];
    protected int cic_response[36];

    function new();
      int stage_response[36];
      for (int index = 0; index < 256; index++) quarter[index] = quarter_sine(index);
      cic_response = '{default: 0};
      cic_response[0] = 1;
      for (int stage = 0; stage < 5; stage++) begin
        stage_response = '{default: 0};
        for (int index = 0; index < 36; index++)
          for (int tap = 0; tap < 8; tap++)
            if (index + tap < 36) stage_response[index + tap] += cic_response[index];
        cic_response = stage_response;
      end
      iq_gain = 16384;
      iq_phase = 0;
      digital_gain = 16;
    endfunction

    protected function int sine(input int phase);
      int index;
      index = phase & 255;
      case ((phase >> 8) & 3)
        0: return quarter[index];
        1: return quarter[255 - index];
        2: return -quarter[index];
        default: return -quarter[255 - index];
      endcase
    endfunction

    function int total_decimation();
      return 8 * decimation[0] * decimation[1] * decimation[2];
    endfunction

    function int first_pair(input int stage);
      int excess;
      excess = length[stage] - decimation[stage];
      if (excess <= 0) return 0;
      return (excess + 2 * decimation[stage] - 1) / (2 * decimation[stage]);
    endfunction

    // load profile from register and memory images
    function void load_profile(input int profile, input int stage_cfg[4][3], input int profile_gain[4],
                               input int coefficient[3][512]);
      for (int stage = 0; stage < 3; stage++) begin
        decimation[stage] = stage_cfg[profile][stage] & 15;
        length[stage] = (stage_cfg[profile][stage] >> 4) & 255;
        shift[stage] = (stage_cfg[profile][stage] >> 16) & 31;
        for (int word = 0; word < 128; word++) words[stage][word] = coefficient[stage][128 * profile + word];
      end
      digital_gain = profile_gain[profile] & 63;
    endfunction

    // samples are relative to the restart; outputs are {q, i} in order
    function void run(input int samples[$]);
      int mixed_i[$];
      int mixed_q[$];
      int stage_i[$];
      int stage_q[$];
      int stage_newest[$];
      int next_i[$];
      int next_q[$];
      int next_newest[$];
      int multipliers[8] = '{4096, 4467, 4871, 5312, 5793, 6317, 6889, 7512};

      output_word.delete();
      output_newest.delete();

      // mixer
      for (int index = 0; index < samples.size(); index++) begin
        int phase;
        int x;
        longint product;
        phase = int'((longint'(index) * longint'(unsigned'(nco_frequency))) >> 22) & 1023;
        x = samples[index];
        product = longint'(x) * sine((phase + 256) & 1023) + 512;
        mixed_i.push_back(int'(product >>> 10));
        product = -longint'(x) * sine(phase) + 512;
        mixed_q.push_back(int'(product >>> 10));
      end

      // CIC and IQ corrector
      for (int group = 0; 8 * group + 7 < samples.size(); group++) begin
        longint sum_i;
        longint sum_q;
        int x_i;
        int x_q;
        sum_i = 0;
        sum_q = 0;
        for (int tap = 0; tap < 36; tap++) begin
          int index;
          index = 8 * group + 7 - tap;
          if (index >= 0) begin
            sum_i += longint'(cic_response[tap]) * mixed_i[index];
            sum_q += longint'(cic_response[tap]) * mixed_q[index];
          end
        end
        x_i = int'((sum_i + 16384) >>> 15);
        x_q = int'((sum_q + 16384) >>> 15);
        stage_i.push_back(x_i);
        stage_q.push_back(sat16((longint'(iq_gain) * x_q + longint'(iq_phase) * x_i + 8192) >>> 14));
        stage_newest.push_back(8 * group + 7);
      end

      // FIR stages
      for (int stage = 0; stage < 3; stage++) begin
        int d;
        int n;
        next_i.delete();
        next_q.delete();
        next_newest.delete();
        d = decimation[stage];
        n = length[stage];
        for (int pair = first_pair(stage); 2 * d * (pair + 1) - 1 < stage_i.size(); pair++) begin
          longint sum_a_i;
          longint sum_a_q;
          longint sum_b_i;
          longint sum_b_q;
          int start;
          start = 2 * d * (pair + 1) - n - d;
          sum_a_i = 0;
          sum_a_q = 0;
          sum_b_i = 0;
          sum_b_q = 0;
          for (int w = 0; w < n + d; w++) begin
            int lane_a;
            int lane_b;
            lane_a = sign_extend16(words[stage][w]);
            lane_b = sign_extend16(words[stage][w] >> 16);
            sum_a_i += longint'(lane_a) * stage_i[start + w];
            sum_a_q += longint'(lane_a) * stage_q[start + w];
            sum_b_i += longint'(lane_b) * stage_i[start + w];
            sum_b_q += longint'(lane_b) * stage_q[start + w];
          end
          next_i.push_back(round_stage(sum_a_i, shift[stage]));
          next_q.push_back(round_stage(sum_a_q, shift[stage]));
          next_newest.push_back(stage_newest[d * (2 * pair + 1) - 1]);
          next_i.push_back(round_stage(sum_b_i, shift[stage]));
          next_q.push_back(round_stage(sum_b_q, shift[stage]));
          next_newest.push_back(stage_newest[d * (2 * pair + 2) - 1]);
        end
        stage_i = next_i;
        stage_q = next_q;
        stage_newest = next_newest;
      end

      // digital gain
      for (int index = 0; index < stage_i.size(); index++) begin
        longint scale;
        int out_i;
        int out_q;
        scale = longint'(multipliers[digital_gain % 8]) << (digital_gain / 8);
        out_i = sat16((stage_i[index] * scale + 8192) >>> 14);
        out_q = sat16((stage_q[index] * scale + 8192) >>> 14);
        output_word.push_back({out_q[15:0], out_i[15:0]});
        output_newest.push_back(stage_newest[index]);
      end
    endfunction

    protected function int round_stage(input longint sum, input int amount);
      if (amount == 0) return sat16(sum);
      return sat16((sum + (longint'(1) << (amount - 1))) >>> amount);
    endfunction
  endclass

endpackage
