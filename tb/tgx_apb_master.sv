module tgx_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [16:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import tgx_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 4000;   // apb cycles

  // REQUEST FROM THE CALLER
  bit          request = 1'b0;
  bit          request_align;      // start at the next clock edge, not at once
  bit          request_write;
  logic [16:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit          response_error;
  bit          response_completed;
  int          accesses;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    accesses = 0;
  end

  // One access at a time. Its setup phase is driven from the moment of the request,
  // so an access can be placed in the first cycle after a reset. An APB reset ends
  // the access without a response, as the master itself would be reset.
  always begin
    wait (request);
    if (request_align)
      @(posedge clk);
    response_data = '0;
    response_error = 1'b0;
    response_completed = 1'b0;
    accesses++;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= request_write;
    paddr <= request_address;
    pwdata <= request_data;

    @(posedge clk);
    if (rst_n) begin
      penable <= 1'b1;
      for (int waits = 0; waits < WAIT_LIMIT; waits++) begin
        @(posedge clk);
        if (!rst_n)
          break;
        if (pready) begin
          response_data = prdata;
          response_error = pslverr;
          response_completed = 1'b1;
          break;
        end
        if (waits == WAIT_LIMIT - 1)
          fail($sformatf("APB access to %05h without PREADY", request_address));
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;

    // PWDATA may change once the transfer has ended
    pwdata <= ~request_data;
    request = 1'b0;
  end

  task automatic run(input bit align, input bit write, input logic [16:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit completed);
    request_align = align;
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    wait (!request);
    read_data = response_data;
    error = response_error;
    completed = response_completed;
  endtask

  // Accesses with no idle cycle between them: each setup phase follows the
  // previous access phase at once, as APB3 allows.
  task automatic transfer_chain(input bit write [], input logic [16:0] address [], input logic [31:0] data [],
                                output logic [31:0] read_data [], output bit error [], output bit completed []);
    read_data = new[address.size()];
    error = new[address.size()];
    completed = new[address.size()];
    @(posedge clk);
    foreach (address[k]) begin
      read_data[k] = '0;
      error[k] = 1'b0;
      completed[k] = 1'b0;
      accesses++;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= write[k];
      paddr <= address[k];
      pwdata <= data[k];
      @(posedge clk);
      penable <= 1'b1;
      for (int waits = 0; waits < WAIT_LIMIT; waits++) begin
        @(posedge clk);
        if (pready) begin
          read_data[k] = prdata;
          error[k] = pslverr;
          completed[k] = 1'b1;
          break;
        end
      end
      if (!completed[k])
        fail($sformatf("APB access to %05h without PREADY", address[k]));
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwdata <= ~data[data.size() - 1];
  endtask

  task automatic transfer_pair(input bit write [2], input logic [16:0] address [2], input logic [31:0] data [2],
                               output logic [31:0] read_data [2], output bit error [2], output bit completed [2]);
    logic [31:0] values [];
    bit          errors [];
    bit          completions [];
    transfer_chain('{write[0], write[1]}, '{address[0], address[1]}, '{data[0], data[1]}, values, errors, completions);
    for (int k = 0; k < 2; k++) begin
      read_data[k] = values[k];
      error[k] = errors[k];
      completed[k] = completions[k];
    end
  endtask

  task automatic transfer(input bit write, input logic [16:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit completed);
    run(1'b1, write, address, data, read_data, error, completed);
  endtask

  task automatic transfer_now(input bit write, input logic [16:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    run(1'b0, write, address, data, read_data, error, completed);
  endtask

endmodule
