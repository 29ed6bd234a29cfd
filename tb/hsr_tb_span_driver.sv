module hsr_tb_span_driver
  import hsr_bench_pkg::*;
(
  input  logic        clk,
  output logic        span_valid,
  input  logic        span_ready,
  output logic [63:0] span_data
);

  logic [79:0] pending[$];
  int unsigned accepted;
  int unsigned spans_accepted;
  int unsigned ends_accepted;
  int unsigned offered_cycles;
  bit paused;
  bit scramble_idle;
  bit chaos;
  bit abort_request;

  logic [63:0] random_state;
  bit offering;
  bit gap_loaded;
  int unsigned gap_left;
  bit transfer;

  initial begin
    int unsigned seed;
    span_valid = 1'b0;
    span_data = '0;
    accepted = 0;
    spans_accepted = 0;
    ends_accepted = 0;
    offered_cycles = 0;
    paused = 1'b0;
    scramble_idle = 1'b0;
    chaos = 1'b0;
    abort_request = 1'b0;
    offering = 1'b0;
    gap_loaded = 1'b0;
    gap_left = 0;
    transfer = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 1);
  end

  function automatic bit idle();
    return pending.size() == 0 && !offering;
  endfunction

  task automatic push(logic [79:0] beat);
    pending.push_back(beat);
  endtask

  task automatic abort();
    abort_request = 1'b1;
  endtask

  // sample before the edge, drive after it
  always begin
    @(negedge clk);
    transfer = span_valid && span_ready;
    @(posedge clk);
    #1ns;

    if (transfer && !chaos) begin
      accepted++;
      if (span_data[60])
        ends_accepted++;
      else
        spans_accepted++;
      void'(pending.pop_front());
      offering = 1'b0;
      gap_loaded = 1'b0;
    end

    if (abort_request) begin
      pending.delete();
      offering = 1'b0;
      gap_loaded = 1'b0;
      abort_request = 1'b0;
    end

    if (offering) begin
      offered_cycles++;
    end else if (pending.size() > 0 && !paused) begin
      if (!gap_loaded) begin
        gap_left = 32'(pending[0][79:64]);
        gap_loaded = 1'b1;
      end
      if (gap_left == 0) begin
        offering = 1'b1;
        span_data = pending[0][63:0];
      end else begin
        gap_left--;
      end
    end

    span_valid = offering;
    if (!offering && scramble_idle)
      span_data = {next_random(random_state), next_random(random_state)};

    // unchecked random traffic ahead of the first reset
    if (chaos) begin
      offering = 1'b0;
      span_valid = next_random(random_state) > 32'h8000_0000;
      span_data = {next_random(random_state), next_random(random_state)};
    end
  end

endmodule
