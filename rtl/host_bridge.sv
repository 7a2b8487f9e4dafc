module host_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [15:0] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic        bridge_error,
  output logic [31:0] bridge_read_data,

  output logic        host_valid,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_read_data
);

  logic request;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (bridge_request),
    .q   (request)
  );

  // handshake
  logic draining;
  logic busy;
  logic withdrawn;
  logic take;

  assign take = request && !draining && !busy && !bridge_acknowledge;

  // After a core reset a request may still stand from before it, so a new
  // request is taken only once the request has been seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b1;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      host_valid <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      host_valid <= take;

      if (!request) begin
        draining <= 1'b0;
      end

      if (take) begin
        busy <= 1'b1;
        withdrawn <= 1'b0;
      end else if (busy && host_done) begin
        busy <= 1'b0;
      end else if (busy && !request) begin
        withdrawn <= 1'b1;
      end

      // a request withdrawn by a fabric reset completes here but is not acknowledged
      if (busy && host_done) begin
        bridge_acknowledge <= request && !withdrawn;
      end else if (!request) begin
        bridge_acknowledge <= 1'b0;
      end
    end
  end

  // holding registers
  always_ff @(posedge clk) begin
    if (take) begin
      host_write <= bridge_write;
      host_address <= bridge_address;
      host_write_data <= bridge_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && host_done) begin
      bridge_error <= host_error;
      bridge_read_data <= host_read_data;
    end
  end

endmodule
