module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic capture;
  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_n <= capture;
    end
  end

  // scan mode hands the reset to the tester
  assign rst_out_n = scan_mode ? rst_in_n : release_n;

endmodule
