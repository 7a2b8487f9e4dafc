module notch_seeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        restart,
  input  logic        sample_accept,
  input  logic [4:0]  plan,
  input  logic        plan_change,
  input  logic [2:0]  plan_round,
  input  logic        spur_request,
  input  logic        spur_write,
  input  logic [7:0]  spur_address,
  input  logic [31:0] spur_write_data,
  output logic        spur_done,
  output logic [31:0] spur_read_data,
  output logic        host_select,
  output logic        host_write,
  output logic [7:0]  host_address,
  output logic [31:0] host_write_data,
  input  logic [31:0] host_read_data,
  output logic        seed_select,
  output logic [7:0]  seed_address,
  input  logic [31:0] seed_read_data,
  output logic        seed_write,
  output logic        seed_ready,
  output logic [2:0]  seed_notch,
  output logic        seed_valid,
  output logic [3:0]  seed_pole_shift,
  output logic [15:0] seed_omega
);

  // rounds since the restart
  logic [2:0] round_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_index <= 3'd0;
    end else if (restart) begin
      round_index <= 3'd0;
    end else if (sample_accept) begin
      round_index <= round_index + 3'd1;
    end
  end

  // pending plan changes, one slot per round
  logic [7:0] pending_slot;
  logic [4:0] pending_plan [8];
  logic       pending;
  logic [2:0] due_slot;
  logic       reseed_due;

  // A change names a round up to six rounds ahead of this count and waits until the round before it, so
  // the low three bits of the round pick a slot that no other pending change holds. A later change for the
  // same round replaces the plan in its slot. The reads start with the sample of the round before, because
  // notch 7 takes its seed first, four cycles before the sample of the seeding round arrives.
  assign pending = |pending_slot;
  assign due_slot = round_index + 3'd1;
  assign reseed_due = pending_slot[due_slot] && sample_accept;

  // synchronous reset, since the seeding and host-access state reaches the port registers' enables
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      pending_slot <= 8'd0;
    end else if (flush) begin
      pending_slot <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (plan_change && plan_round == 3'(slot)) begin
          pending_slot[slot] <= 1'b1;
        end else if (reseed_due && due_slot == 3'(slot)) begin
          pending_slot[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (plan_change && plan_round == 3'(slot)) begin
        pending_plan[slot] <= plan;
      end
    end
  end

  logic       reseed_start;
  logic [4:0] reseed_plan;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      reseed_start <= 1'b0;
    end else begin
      reseed_start <= reseed_due;
    end
  end

  always_ff @(posedge clk) begin
    if (reseed_due) begin
      reseed_plan <= pending_plan[due_slot];
    end
  end

  // eight reads, notch 7 first
  logic       burst_first;
  logic       burst_active;
  logic       burst_reseed;
  logic       launch;
  logic       launch_reseed;
  logic [7:0] launch_address;

  assign burst_first = restart || reseed_start;
  assign launch = burst_first || burst_active;
  assign launch_reseed = burst_first ? !restart : burst_reseed;

  always_comb begin
    if (restart) begin
      launch_address = {plan, 3'd7};
    end else if (reseed_start) begin
      launch_address = {reseed_plan, 3'd7};
    end else begin
      launch_address = {seed_address[7:3], seed_address[2:0] - 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      burst_active <= 1'b0;
      burst_reseed <= 1'b0;
    end else begin
      burst_active <= burst_first || (burst_active && seed_address[2:0] != 3'd1);
      burst_reseed <= launch_reseed;
    end
  end

  // read port
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      seed_select <= 1'b0;
      seed_address <= 8'd0;
    end else begin
      seed_select <= launch;
      if (launch) begin
        seed_address <= launch_address;
      end
    end
  end

  // read tracking up to the capture
  logic       read_reseed_1;
  logic       read_valid_2;
  logic       read_reseed_2;
  logic [2:0] read_notch_2;
  logic       read_valid_3;
  logic       read_reseed_3;
  logic [2:0] read_notch_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reseed_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_reseed_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      read_reseed_3 <= 1'b0;
    end else begin
      read_reseed_1 <= launch && launch_reseed;
      read_valid_2 <= seed_select;
      read_reseed_2 <= read_reseed_1;
      read_valid_3 <= read_valid_2;
      read_reseed_3 <= read_reseed_2;
    end
  end

  always_ff @(posedge clk) begin
    read_notch_2 <= seed_address[2:0];
    read_notch_3 <= read_notch_2;
  end

  // seed capture
  logic seed_clk;
  logic unused_seed_bits;

  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (read_valid_2),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_valid <= seed_read_data[31];
    seed_pole_shift <= seed_read_data[19:16];
    seed_omega <= seed_read_data[15:0];
  end

  assign unused_seed_bits = ^seed_read_data[30:20];

  // A seed read at a restart goes straight into the state; one for a plan
  // change also replaces the state at the input of stage 1.
  assign seed_write = read_valid_3;
  assign seed_ready = read_reseed_3;
  assign seed_notch = read_notch_3;

  // host access, held off while seeds are due or being read
  logic       busy;
  logic       host_launch;
  logic [2:0] host_phase;

  assign busy = restart || plan_change || pending || reseed_start || burst_active;
  assign host_launch = spur_request && host_phase == 3'd0 && !busy;

  // Phase 1 selects the macro, 2 waits with the select low, 3 enables the capture and 4 is done. The read
  // data get two cycles to the capture register, which sits too far from the pins for one. A write skips
  // phase 3.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      host_phase <= 3'd0;
    end else if (host_launch) begin
      host_phase <= 3'd1;
    end else if (host_phase == 3'd2 && host_write) begin
      host_phase <= 3'd4;
    end else if (host_phase == 3'd4) begin
      host_phase <= 3'd0;
    end else if (host_phase != 3'd0) begin
      host_phase <= host_phase + 3'd1;
    end
  end

  // Address, write enable and data hold until the next launch, so that port 0 does not move before a read
  // is captured.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      host_select <= 1'b0;
      host_write <= 1'b0;
      host_address <= 8'd0;
      host_write_data <= 32'd0;
    end else begin
      host_select <= host_launch;
      if (host_launch) begin
        host_write <= spur_write;
        host_address <= spur_address;
        host_write_data <= spur_write_data;
      end
    end
  end

  // host read capture
  logic host_clk;

  clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_phase == 3'd3),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk) begin
    spur_read_data <= host_read_data;
  end

  assign spur_done = host_phase == 3'd4;

endmodule
