module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;

  // no reset, so that after a reset of this domain the other side's true level is seen
  always_ff @(posedge clk) begin
    capture <= d;
    q <= capture;
  end

endmodule
