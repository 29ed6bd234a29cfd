module hsr_tb_apb_master
  import hsr_bench_pkg::*;
(
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;

  int unsigned completed;
  int unsigned last_waits;

  // one request at a time, served by the process below
  bit request_pending;
  bit request_write;
  bit request_now;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit response_error;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    completed = 0;
    last_waits = 0;
    request_pending = 1'b0;
    request_write = 1'b0;
    request_now = 1'b0;
    request_address = '0;
    request_data = '0;
    response_data = '0;
    response_error = 1'b0;
  end

  // setup phase in the next pclk cycle, or in this one when the caller is
  // just past a pclk edge and asks for it
  always begin
    wait (request_pending);
    if (!request_now) begin
      @(posedge pclk);
      #1ns;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_data;

    @(posedge pclk);
    #1ns;
    penable = 1'b1;

    last_waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        response_data = prdata;
        response_error = pslverr;
        break;
      end
      last_waits++;
      if (last_waits > WAIT_LIMIT)
        bench_fail($sformatf("APB %s of %03h: apb_pready stayed low for %0d cycles", request_write ? "write" : "read",
                             request_address, WAIT_LIMIT));
      @(posedge pclk);
    end

    @(posedge pclk);
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
    completed++;
    request_pending = 1'b0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, input bit start_now = 1'b0);
    if (request_pending)
      bench_fail("two APB accesses overlap in the bench");
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_now = start_now;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, 32'h0, data, error);
    if (error)
      bench_fail($sformatf("APB read of %03h: unexpected apb_pslverr", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    access(1'b1, address, data, unused, error);
    if (error)
      bench_fail($sformatf("APB write of %03h: unexpected apb_pslverr", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== value)
      bench_fail($sformatf("APB read of %s (%03h): expected %08h, got %08h", name, address, value, data));
  endtask

endmodule
