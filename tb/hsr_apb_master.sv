module hsr_apb_master
  import hsr_tb_pkg::*;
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
  bit busy;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    completed = 0;
    last_waits = 0;
    busy = 1'b0;
  end

  // setup phase in the cycle after the call, unless the caller is already
  // just past a pclk edge and asks to start there
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, input bit start_now = 1'b0);
    if (busy)
      bench_fail("two APB accesses overlap in the bench");
    busy = 1'b1;
    if (!start_now) begin
      @(posedge pclk);
      #1ns;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;

    @(posedge pclk);
    #1ns;
    penable = 1'b1;

    last_waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      last_waits++;
      if (last_waits > WAIT_LIMIT)
        bench_fail($sformatf("APB %s of %03h: apb_pready stayed low for %0d cycles", write ? "write" : "read",
                             address, WAIT_LIMIT));
      @(posedge pclk);
    end

    @(posedge pclk);
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
    completed++;
    busy = 1'b0;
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
