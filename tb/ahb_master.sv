`timescale 1ns / 1ps

module ahb_master
  import chador_dif_tb_pkg::*;
#(
  parameter int PROGRAM_SIZE = 64,
  parameter int WAIT_LIMIT = 24,
  parameter real HOLD_NS = 1.0
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // transfer program
  logic        program_select[PROGRAM_SIZE];
  logic [1:0]  program_trans[PROGRAM_SIZE];
  logic        program_write[PROGRAM_SIZE];
  logic [15:0] program_address[PROGRAM_SIZE];
  logic [2:0]  program_size[PROGRAM_SIZE];
  logic [31:0] program_data[PROGRAM_SIZE];
  int          program_gap[PROGRAM_SIZE];

  int          result_response[PROGRAM_SIZE];
  logic [31:0] result_data[PROGRAM_SIZE];
  int          result_waits[PROGRAM_SIZE];
  longint      result_accept_cycle[PROGRAM_SIZE];

  // idle cycles carry random attributes, so that the slave must ignore them
  bit          random_idle = 1;
  int          error_count = 0;
  longint      cycle = 0;
  int          longest_wait = 0;
  int          wait_limit = WAIT_LIMIT;

  // another slave on the same bus, which stalls its own data phases
  logic        other_owner = 0;
  int          other_countdown = 0;
  int          other_wait_limit = 2;

  assign hready = other_owner ? (other_countdown == 0) : hreadyout;

  wire         bus_hresp = other_owner ? 1'b0 : hresp;
  wire  [31:0] bus_hrdata = other_owner ? 32'h0 : hrdata;

  // Inputs change HOLD_NS after the edge and the program reads what the edge
  // captured, so neither depends on the simulator's order within a time step.
  logic        sampled_ready = 1;
  logic        sampled_resp = 0;
  logic [31:0] sampled_rdata = 0;
  logic        sampled_reset_n = 0;

  always @(posedge hclk) begin
    sampled_ready <= hready;
    sampled_resp <= bus_hresp;
    sampled_rdata <= bus_hrdata;
    sampled_reset_n <= hresetn;
  end

  task automatic next_cycle();
    @(posedge hclk);
    #(HOLD_NS);
  endtask

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  always @(posedge hclk) begin
    cycle <= cycle + 1;
    if (!hresetn) begin
      other_owner <= 0;
      other_countdown <= 0;
    end else if (hready) begin
      other_owner <= !hsel && htrans[1];
      other_countdown <= other_wait_limit > 0 ? $urandom_range(other_wait_limit) : 0;
    end else if (other_owner && other_countdown > 0) begin
      other_countdown <= other_countdown - 1;
    end
  end

  // slave response monitor
  logic        slave_data_phase = 0;
  logic        previous_error_first = 0;
  int          slave_waits = 0;
  logic        previous_reset = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (previous_reset && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        $display("ERROR: %0.3f ns: AHB slave drives HREADYOUT=%b HRESP=%b during fabric reset", $realtime, hreadyout,
                 hresp);
        error_count++;
      end
      slave_data_phase <= 0;
      previous_error_first <= 0;
      slave_waits <= 0;
    end else begin
      if (!slave_data_phase) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          $display("ERROR: %0.3f ns: AHB slave drives HREADYOUT=%b HRESP=%b outside a data phase", $realtime, hreadyout,
                   hresp);
          error_count++;
        end
      end else begin
        if (hreadyout === 1'b1 && hresp === 1'b1 && !previous_error_first) begin
          $display("ERROR: %0.3f ns: AHB ERROR response without its first cycle", $realtime);
          error_count++;
        end
        if (previous_error_first && !(hreadyout === 1'b1 && hresp === 1'b1)) begin
          $display("ERROR: %0.3f ns: AHB ERROR response not completed in its second cycle (HREADYOUT=%b HRESP=%b)",
                   $realtime, hreadyout, hresp);
          error_count++;
        end
        if (hreadyout !== 1'b0 && hreadyout !== 1'b1 || hresp !== 1'b0 && hresp !== 1'b1) begin
          $display("ERROR: %0.3f ns: AHB response is unknown", $realtime);
          error_count++;
        end
        if (slave_waits > wait_limit) begin
          $display("ERROR: %0.3f ns: AHB data phase longer than %0d cycles", $realtime, wait_limit);
          error_count++;
        end
      end
      previous_error_first <= slave_data_phase && hreadyout === 1'b0 && hresp === 1'b1;
      if (slave_data_phase && hreadyout === 1'b0) begin
        slave_waits <= slave_waits + 1;
      end else begin
        slave_waits <= 0;
      end
      if (slave_data_phase && hreadyout === 1'b0 && slave_waits + 1 > longest_wait) begin
        longest_wait <= slave_waits + 1;
      end
      if (hready) begin
        slave_data_phase <= hsel && htrans[1];
      end
    end
    previous_reset <= !hresetn;
  end

  task automatic drive_idle();
    if (random_idle) begin
      hsel = 1'($urandom);
      htrans = 1'($urandom) ? TRANS_BUSY : TRANS_IDLE;
      haddr = 16'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end else begin
      hsel = 0;
      htrans = TRANS_IDLE;
    end
  endtask

  // Runs program entries 0 to count - 1, pipelined as AHB-Lite allows. With
  // at_edge set the caller has just returned from next_cycle, and the first
  // address phase goes out in the cycle that follows that edge.
  task automatic execute_program(input int count, input bit at_edge);
    int issue;
    int in_data;
    int done;
    int gap;
    bit presenting;

    issue = 0;
    in_data = -1;
    done = 0;
    gap = program_gap[0];
    for (int index = 0; index < count; index++) begin
      result_response[index] = RESPONSE_NONE;
      result_data[index] = 'x;
      result_waits[index] = 0;
      result_accept_cycle[index] = -1;
    end
    if (!at_edge) next_cycle();

    while (done < count) begin
      presenting = issue < count && gap == 0 && hresetn;
      if (presenting) begin
        hsel = program_select[issue];
        htrans = program_trans[issue];
        haddr = program_address[issue];
        hwrite = program_write[issue];
        hsize = program_size[issue];
      end else begin
        drive_idle();
      end
      if (in_data >= 0) begin
        hwdata = program_data[in_data];
      end else if (random_idle) begin
        hwdata = $urandom;
      end

      next_cycle();

      if (!sampled_reset_n) begin
        done = count;
        break;
      end
      if (sampled_ready) begin
        if (in_data >= 0) begin
          result_response[in_data] = sampled_resp ? RESPONSE_ERROR : RESPONSE_OKAY;
          result_data[in_data] = sampled_rdata;
          done++;
          in_data = -1;
        end
        if (presenting) begin
          result_accept_cycle[issue] = cycle;
          if (program_trans[issue][1]) begin
            in_data = issue;
          end else begin
            done++;
          end
          issue++;
          gap = issue < count ? program_gap[issue] : 0;
        end else if (gap > 0) begin
          gap--;
        end
      end else if (in_data >= 0) begin
        result_waits[in_data]++;
      end
    end

    hsel = 0;
    htrans = TRANS_IDLE;
  endtask

  // Callers hand the program to one process, so that its code is built once
  // and not copied into every caller.
  int request_count = 0;
  bit request_at_edge = 0;
  int request_serial = 0;
  int done_serial = 0;

  initial forever begin
    wait (request_serial != done_serial);
    execute_program(request_count, request_at_edge);
    done_serial = request_serial;
  end

  task automatic run_program(input int count, input bit at_edge = 0);
    request_count = count;
    request_at_edge = at_edge;
    request_serial++;
    wait (done_serial == request_serial);
  endtask

  task automatic set_entry(input int index, input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [2:0] size = 3'd2, input int gap = 0, input logic [1:0] trans = TRANS_NONSEQ,
                           input bit select = 1);
    program_select[index] = select;
    program_trans[index] = trans;
    program_write[index] = write;
    program_address[index] = address;
    program_size[index] = size;
    program_data[index] = data;
    program_gap[index] = gap;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output int response, input logic [2:0] size = 3'd2,
                          input bit at_edge = 0);
    set_entry(0, write, address, data, size);
    run_program(1, at_edge);
    read_data = result_data[0];
    response = result_response[0];
  endtask

endmodule
