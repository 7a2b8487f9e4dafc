module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter ADDRESS_WIDTH = 8;
  parameter DEPTH = 1 << ADDRESS_WIDTH;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [ADDRESS_WIDTH-1:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [ADDRESS_WIDTH-1:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] memory [0:DEPTH-1];

  reg csb0_latched;
  reg web0_latched;
  reg [3:0] wmask0_latched;
  reg [ADDRESS_WIDTH-1:0] addr0_latched;
  reg [31:0] din0_latched;
  reg csb1_latched;
  reg [ADDRESS_WIDTH-1:0] addr1_latched;

  // input registers
  always @(posedge clk0) begin
    csb0_latched <= csb0;
    web0_latched <= web0;
    wmask0_latched <= wmask0;
    addr0_latched <= addr0;
    din0_latched <= din0;
  end

  always @(posedge clk1) begin
    csb1_latched <= csb1;
    addr1_latched <= addr1;
  end

  // port 0 write or read
  always @(negedge clk0) begin
    if (!csb0_latched && !web0_latched) begin
      if (wmask0_latched[0]) begin
        memory[addr0_latched][7:0] <= din0_latched[7:0];
      end
      if (wmask0_latched[1]) begin
        memory[addr0_latched][15:8] <= din0_latched[15:8];
      end
      if (wmask0_latched[2]) begin
        memory[addr0_latched][23:16] <= din0_latched[23:16];
      end
      if (wmask0_latched[3]) begin
        memory[addr0_latched][31:24] <= din0_latched[31:24];
      end
    end
    if (!csb0_latched && web0_latched) begin
      dout0 <= memory[addr0_latched];
    end
  end

  // port 1 read
  always @(negedge clk1) begin
    if (!csb0_latched && !web0_latched && !csb1_latched && addr0_latched == addr1_latched) begin
      $error("%m: write and read of address %0d in the same cycle", addr1_latched);
    end
    if (!csb1_latched) begin
      dout1 <= memory[addr1_latched];
    end
  end

endmodule
