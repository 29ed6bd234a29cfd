module hsr_tb_run_monitor
  import hsr_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_valid,
  output logic        run_ready,
  input  logic [31:0] run_data
);

  logic [31:0] expected[$];
  ready_mode_t ready_mode;
  bit armed;
  int unsigned received;
  int unsigned ends_received;
  int unsigned beat_index;
  string label;

  logic [63:0] random_state;
  int unsigned stretch_left;
  bit stretch_low;
  bit held;
  logic [31:0] held_data;

  initial begin
    int unsigned seed;
    run_ready = 1'b0;
    ready_mode = READY_ALWAYS;
    armed = 1'b0;
    received = 0;
    ends_received = 0;
    beat_index = 0;
    label = "runs";
    stretch_left = 0;
    stretch_low = 1'b0;
    held = 1'b0;
    held_data = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 2);
  end

  function automatic bit idle();
    return expected.size() == 0;
  endfunction

  task automatic expect_beat(logic [31:0] beat);
    expected.push_back(beat);
  endtask

  // a core reset drops every run in flight
  task automatic flush(string new_label);
    expected.delete();
    beat_index = 0;
    label = new_label;
  endtask

  task automatic restart(string new_label);
    beat_index = 0;
    label = new_label;
  endtask

  function automatic bit next_ready();
    logic [31:0] draw;
    draw = next_random(random_state);
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_MOSTLY: return draw[4:0] != 0;
      READY_RANDOM: return draw[2:0] > 2;
      READY_LOW: return 1'b0;
      default: begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? 200 + draw[10:0] % 1300 : 100 + draw[9:0] % 600;
        end
        stretch_left--;
        if (stretch_low)
          return 1'b0;
        return draw[15];
      end
    endcase
  endfunction

  always begin
    @(negedge clk);

    if (armed && !rst_n && run_valid)
      bench_fail("run_valid is high while rst_n is asserted");

    // a stalled beat must stay offered and unchanged
    if (armed && rst_n && held) begin
      if (!run_valid)
        bench_fail($sformatf("%s beat %0d: run_valid fell before the beat %s was taken", label, beat_index,
                             describe_run(held_data)));
      if (run_data != held_data)
        bench_fail($sformatf("%s beat %0d: run_data changed from %s to %s while stalled", label, beat_index,
                             describe_run(held_data), describe_run(run_data)));
    end
    held = armed && rst_n && run_valid && !run_ready;
    held_data = run_data;

    if (armed && rst_n && run_valid && run_ready) begin
      if (expected.size() == 0)
        bench_fail($sformatf("%s beat %0d: unexpected run beat %s", label, beat_index, describe_run(run_data)));
      if (run_data !== expected[0])
        bench_fail($sformatf("%s beat %0d: expected %s, got %s", label, beat_index, describe_run(expected[0]),
                             describe_run(run_data)));
      void'(expected.pop_front());
      received++;
      beat_index++;
      if (run_data[28])
        ends_received++;
    end

    @(posedge clk);
    #1ns;
    run_ready = next_ready();
  end

endmodule
