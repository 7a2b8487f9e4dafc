module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        restart,
  input  logic        mixer_start,
  input  logic [15:0] mixer_i,
  input  logic [15:0] mixer_q,
  output logic        cic_valid,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q
);

  localparam int STAGES = 5;

  // integrators
  // The start marker clears the chain in the cycle that sample 0 enters, which
  // gives the zero state of the impulse-response definition.
  logic [30:0] integrator_i [STAGES];
  logic [30:0] integrator_q [STAGES];

  always_ff @(posedge clk) begin
    integrator_i[0] <= (mixer_start ? 31'd0 : integrator_i[0]) + 31'($signed(mixer_i));
    integrator_q[0] <= (mixer_start ? 31'd0 : integrator_q[0]) + 31'($signed(mixer_q));
    for (int stage = 1; stage < STAGES; stage++) begin
      integrator_i[stage] <= mixer_start ? 31'd0 : integrator_i[stage] + integrator_i[stage-1];
      integrator_q[stage] <= mixer_start ? 31'd0 : integrator_q[stage] + integrator_q[stage-1];
    end
  end

  // decimation beat
  // Beat 0 falls on the cycle in which the last integrator holds relative
  // samples up to 8k + 7; the combs then take beats 0 to 4 and the output beat 5.
  // The two comb passes that start before output 0 read zero delays and are not
  // emitted; the second of them leaves all comb delays at zero.
  logic [2:0] beat;
  logic [1:0] warmup;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat <= '0;
      warmup <= 2'd2;
    end else begin
      beat <= mixer_start ? 3'd5 : beat + 3'd1;
      if (restart || mixer_start)
        warmup <= 2'd2;
      else if (beat == 3'd5 && warmup != 2'd0)
        warmup <= warmup - 2'd1;
    end

  // combs, one stage per beat
  logic        comb_load;
  logic        comb_clk;
  logic [30:0] comb_in_i;
  logic [30:0] comb_in_q;
  logic [30:0] comb_i;
  logic [30:0] comb_q;
  logic [30:0] selected_i [STAGES];
  logic [30:0] selected_q [STAGES];
  logic [30:0] subtrahend_i;
  logic [30:0] subtrahend_q;

  assign comb_load = beat < 3'd5;
  assign comb_in_i = beat == 3'd0 ? integrator_i[STAGES-1] : comb_i;
  assign comb_in_q = beat == 3'd0 ? integrator_q[STAGES-1] : comb_q;

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_delay
    logic        delay_load;
    logic        delay_clk;
    logic [30:0] delay_i;
    logic [30:0] delay_q;

    assign delay_load = beat == 3'(stage);

    clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (delay_load),
      .scan_en   (scan_en),
      .gated_clk (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_i <= comb_in_i;
      delay_q <= comb_in_q;
    end

    assign selected_i[stage] = delay_load ? delay_i : '0;
    assign selected_q[stage] = delay_load ? delay_q : '0;
  end

  always_comb begin
    subtrahend_i = '0;
    subtrahend_q = '0;
    if (warmup == 2'd0)
      for (int stage = 0; stage < STAGES; stage++) begin
        subtrahend_i = subtrahend_i | selected_i[stage];
        subtrahend_q = subtrahend_q | selected_q[stage];
      end
  end

  clock_gate u_comb_gate (
    .clk       (clk),
    .enable    (comb_load),
    .scan_en   (scan_en),
    .gated_clk (comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    comb_i <= comb_in_i - subtrahend_i;
    comb_q <= comb_in_q - subtrahend_q;
  end

  // round and scale on beat 5
  logic output_load;
  logic output_clk;

  assign output_load = beat == 3'd5;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cic_i <= 16'((comb_i[30:14] + 17'd1) >> 1);
    cic_q <= 16'((comb_q[30:14] + 17'd1) >> 1);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cic_valid <= 1'b0;
    else
      cic_valid <= output_load && warmup == 2'd0 && run && !restart;

endmodule
