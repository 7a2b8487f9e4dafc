`timescale 1ns/1ps

module reset_x_tb;

  reg         clk_core = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         hresetn = 1'b0;
  reg  [11:0] adc_data = 12'h123;
  reg         ahb_hsel = 1'b0;
  reg  [15:0] ahb_haddr = 16'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  wire [6:0]  vga_gain;
  wire [15:0] bb_i;
  wire [15:0] bb_q;
  wire        bb_valid;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;
  wire [7:0]  scan_out;
  reg         watching = 1'b0;
  reg  [31:0] read_data;
  reg         read_error;
  integer     failures = 0;
  integer     reads = 0;
  integer     index;
  integer     waits;

  always #6.25 clk_core = ~clk_core;
  always #12.5 hclk = ~hclk;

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
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // moving adc input
  always @(posedge clk_core) adc_data <= adc_data * 5 + 7;

  // control outputs
  // bb_i and bb_q are data while bb_valid is low and may be unknown then.
  always @(negedge clk_core) begin
    if (watching && (^{vga_gain, bb_valid, ahb_hreadyout, ahb_hresp, irq, scan_out} === 1'bx
                     || (bb_valid === 1'b1 && ^{bb_i, bb_q} === 1'bx))) begin
      if (failures < 10)
        $display("unknown output at %0t ns: vga_gain=%b bb_valid=%b hreadyout=%b hresp=%b irq=%b scan_out=%b",
                 $time, vga_gain, bb_valid, ahb_hreadyout, ahb_hresp, irq, scan_out);
      failures = failures + 1;
    end
  end

  task host_read;
    input [15:0] address;
    begin
      waits = 0;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1 && waits < 200) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      @(posedge hclk);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waits = 0;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1 && waits < 200) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      reads = reads + 1;
      $display("register 0x%h = %h", address, read_data);
      if (waits >= 200 || read_error !== 1'b0 || ^read_data === 1'bx) begin
        $display("read of 0x%h: data %h, response %b, %0d wait cycles", address, read_data, read_error, waits);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    // both resets held over their minimum length, outputs checked once they have acted
    repeat (4) @(posedge hclk);
    #1 watching = 1'b1;
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;

    repeat (200) @(posedge clk_core);

    // every mapped register
    for (index = 16'h000; index <= 16'h050; index = index + 4)
      if (index <= 16'h030 || index >= 16'h040)
        host_read(index);
    for (index = 16'h080; index <= 16'h0cc; index = index + 4)
      host_read(index);

    repeat (20) @(posedge clk_core);
    if (failures == 0)
      $display("RESET_X PASS: outputs known, %0d registers read", reads);
    else
      $display("RESET_X FAIL: %0d unknown outputs or reads", failures);
    $finish;
  end

endmodule
