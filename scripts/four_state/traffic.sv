module four_state_traffic #(
  parameter int CYCLE_LIMIT = 20000
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        start,
  output logic        done,

  output logic        span_valid,
  input  logic        span_ready,
  output logic [63:0] span_data,
  output logic        run_ready,
  input  logic        run_valid,
  input  logic [31:0] run_data,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int SPAN_WORDS = 1 << 16;
  localparam int REGISTERS = 18;
  localparam int SETTLE_PCLK = 64;

  // case beats, each {idle cycles, beat}
  logic [79:0] beats [SPAN_WORDS];
  string path;
  integer file;
  int total;
  int expected_runs;
  int accepted;
  int received;
  int cycles;
  bit spans_done;
  bit traffic_done;

  initial begin
    for (int i = 0; i < SPAN_WORDS; i++) beats[i] = {80{1'b1}};
    if (!$value$plusargs("spans=%s", path) || !$value$plusargs("runs=%d", expected_runs)) begin
      $display("four_state_traffic: +spans and +runs are required");
      $finish;
    end
    $readmemh(path, beats);
    total = 0;
    while (total < SPAN_WORDS && beats[total] !== {80{1'b1}}) total++;
    file = $fopen("traffic.txt", "w");
  end

  // spans, sampled before the edge and driven after it
  initial begin
    bit taken;
    span_valid = 1'b0;
    span_data = '0;
    accepted = 0;
    spans_done = 1'b0;
    wait (start);
    @(posedge clk);
    #1;
    for (int index = 0; index < total && !traffic_done; index++) begin
      repeat (int'(beats[index][79:64])) begin
        @(posedge clk);
        #1;
      end
      span_valid = 1'b1;
      span_data = beats[index][63:0];
      do begin
        @(negedge clk);
        taken = span_ready === 1'b1;
        @(posedge clk);
        #1;
      end while (!taken && !traffic_done);
      span_valid = 1'b0;
      if (taken) accepted++;
    end
    spans_done = 1'b1;
  end

  // runs, taken every cycle
  assign run_ready = 1'b1;

  initial begin
    received = 0;
    cycles = 0;
    traffic_done = 1'b0;
    wait (start);
    while (!traffic_done) begin
      @(negedge clk);
      if (run_valid === 1'b1) begin
        $fdisplay(file, "run %h", run_data);
        received++;
      end
      cycles++;
      traffic_done = (spans_done && received >= expected_runs) || cycles >= CYCLE_LIMIT;
    end
    $fdisplay(file, "spans %0d of %0d, runs %0d of %0d, %0d cycles", accepted, total, received, expected_runs, cycles);
  end

  // registers read during the traffic and once it has settled
  function automatic logic [11:0] register(int index);
    return index < 6 ? 12'(4 * index) : 12'h020 + 12'(16 * ((index - 6) / 3)) + 12'(4 * ((index - 6) % 3));
  endfunction

  task automatic apb_read(input logic [11:0] address, input string phase);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) break;
      @(posedge pclk);
      #1;
    end
    $fdisplay(file, "read %s %h %b %b %b", phase, address, apb_prdata, apb_pslverr, apb_pready);
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    done = 1'b0;
    wait (start);
    for (int index = 0; !traffic_done; index = (index + 1) % REGISTERS)
      apb_read(register(index), "traffic");
    repeat (SETTLE_PCLK) @(posedge pclk);
    for (int index = 0; index < REGISTERS; index++)
      apb_read(register(index), "final");
    $fclose(file);
    done = 1'b1;
  end

endmodule
