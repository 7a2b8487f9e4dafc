`timescale 1ns/1ps

module scan_shift_tb;

  reg        tester_clock = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [6:0] vga_gain;
  wire [15:0] bb_i;
  wire [15:0] bb_q;
  wire       bb_valid;
  wire [31:0] ahb_hrdata;
  wire       ahb_hreadyout;
  wire       ahb_hresp;
  wire       irq;
  integer    cycles;
  integer    cycle;
  integer    seed;
  integer    trace;
  reg [1023:0] trace_name;

  // both clocks from the tester, in phase, at 20 MHz
  always #25 tester_clock = ~tester_clock;

  chador_dif dut (
    .clk_core      (tester_clock),
    .rst_core_n    (1'b1),
    .adc_data      (12'd0),
    .vga_gain      (vga_gain),
    .bb_i          (bb_i),
    .bb_q          (bb_q),
    .bb_valid      (bb_valid),
    .hclk          (tester_clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one line per shift cycle: the bits going in, then the bits coming out before the same edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "scan_trace.txt";
    trace = $fopen(trace_name, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge tester_clock);
      scan_in = $random(seed);
      #20 $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $display("SCAN_SHIFT SIMULATED %0d cycles", cycles);
    $finish;
  end

endmodule
