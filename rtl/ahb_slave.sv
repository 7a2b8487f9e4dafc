module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data,
  input  logic        core_reset_n,
  input  logic        core_irq
);

  localparam logic [1:0] NONSEQUENTIAL = 2'b10;
  localparam logic [1:0] SEQUENTIAL = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;

  // synchronizers
  logic acknowledge;
  logic core_running;

  sync_bit u_acknowledge_sync (
    .clk (hclk),
    .d   (bridge_acknowledge),
    .q   (acknowledge)
  );

  sync_bit u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  sync_bit u_irq_sync (
    .clk (hclk),
    .d   (core_irq),
    .q   (irq)
  );

  // address phase
  logic ready;
  logic transfer;
  logic word_transfer;

  assign ready = state == IDLE || state == DONE || state == ERROR_LAST;
  assign transfer = ready && ahb_hsel && ahb_hready && (ahb_htrans == NONSEQUENTIAL || ahb_htrans == SEQUENTIAL);
  assign word_transfer = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  // handshake and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        IDLE, DONE, ERROR_LAST: begin
          if (!transfer) begin
            state <= IDLE;
          end else if (word_transfer && core_running) begin
            state <= START;
          end else begin
            state <= ERROR_FIRST;
          end
        end

        // a new request waits for the acknowledge of the previous one to fall
        START: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge) begin
            state <= WAIT;
            bridge_request <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            bridge_request <= 1'b0;
          end else if (acknowledge) begin
            state <= bridge_error ? ERROR_FIRST : DONE;
            bridge_request <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // holding registers
  always_ff @(posedge hclk) begin
    if (transfer && word_transfer && core_running) begin
      bridge_write <= ahb_hwrite;
      bridge_address <= ahb_haddr;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == START && !acknowledge) begin
      bridge_write_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && acknowledge) begin
      ahb_hrdata <= bridge_read_data;
    end
  end

  assign ahb_hreadyout = !(state == START || state == WAIT || state == ERROR_FIRST);
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

endmodule
