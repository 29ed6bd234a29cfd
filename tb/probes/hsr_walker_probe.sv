module hsr_walker_probe
  import hsr_bench_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       filling,
  input logic [5:1] stage_valid,
  input logic       walk_accept,
  input logic       resources,
  input logic       held,
  input logic       held_here,
  input logic       held_back,
  input logic [4:0] table_fits,
  input logic [2:0] decide_writes,
  input logic [3:0] hand_fits,
  input logic [1:0] decide_allocations,
  input logic       step,
  input logic       busy
);

  // lane number from the instance path
  int lane;

  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane")
        lane = int'(path.getc(i + 6)) - int'("0");
    if (lane < 0 || lane > 3)
      bench_fail($sformatf("walker probe at %s is in no lane", path));
    breakdown_lanes[lane] = 1'b1;
  end

  // ring position of the turn under decision, and the positions that have
  // carried a walk since the filling tile began
  logic [2:0] position;
  logic [4:0] carried;
  logic       filling_seen;
  logic       held_for_table;

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      carried <= '0;
    end else begin
      position <= position == 3'd4 ? 3'd0 : position + 3'd1;
      if (filling != filling_seen)
        carried <= '0;
      else if (stage_valid[5])
        carried[position] <= 1'b1;
    end
    filling_seen <= filling;

    // what the held step waits for, as the walker holds it
    if (stage_valid[5] && !resources && (!held || held_here))
      held_for_table <= !table_fits[decide_writes];
  end

  // cause of a turn that decides no step
  breakdown_cause_t cause;
  breakdown_cause_t decided_cause;

  always_comb begin
    if (!stage_valid[5])
      cause = carried[position] ? CAUSE_IDLE_TURN : CAUSE_TILE_START;
    else if (walk_accept)
      cause = CAUSE_OTHER;
    else if (held_back)
      cause = held_for_table ? CAUSE_PORT0 : CAUSE_ADDRESS;
    else if (!table_fits[decide_writes])
      cause = CAUSE_PORT0;
    else if (!hand_fits[decide_allocations])
      cause = CAUSE_ADDRESS;
    else
      cause = CAUSE_OTHER;
  end

  // the strobes are registered, so the cause is taken one cycle behind them
  always @(posedge clk) begin
    if (!rst_n) begin
      breakdown[lane] = '{default: 0};
    end else if (busy) begin
      breakdown[lane].busy++;
      if (step)
        breakdown[lane].steps++;
      else
        breakdown[lane].causes[decided_cause]++;
    end
    decided_cause <= cause;
  end

endmodule

bind hsr_walker hsr_walker_probe u_breakdown (
  .clk(clk),
  .rst_n(rst_n),
  .filling(filling),
  .stage_valid(stage_valid),
  .walk_accept(walk_accept),
  .resources(resources),
  .held(held),
  .held_here(held_here),
  .held_back(held_back),
  .table_fits(table_fits),
  .decide_writes(decide_writes),
  .hand_fits(hand_fits),
  .decide_allocations(decide_allocations),
  .step(step),
  .busy(busy)
);
