module hsr_node_port_probe
  import hsr_bench_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       free_valid,
  input logic [8:0] free_head,
  input logic [8:0] free_tail,
  input logic       free_read_grant,
  input logic       free_read_pending,
  input logic       free_returned,
  input logic       free_last,
  input logic       append_push,
  input logic       append_write_grant,
  input logic       append_direct
);

  // lane number from the instance path
  int lane;

  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 11 < path.len(); i++)
      if (path.substr(i, i + 10) == "u_node_port")
        lane = int'(path.getc(i + 11)) - int'("0");
    if (lane < 0 || lane > 3)
      bench_fail($sformatf("node port probe at %s belongs to no lane", path));
    free_list_lanes[lane] = 1'b1;
  end

  logic one_node;
  int   read_age;
  int   phase;

  assign one_node = free_valid && free_head == free_tail;
  assign phase = free_read_grant ? 1 : (free_read_pending ? read_age + 1 : 0);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_age <= 0;
    end else begin
      if (free_read_grant)
        read_age <= 1;
      else if (free_read_pending)
        read_age <= read_age + 1;

      if (one_node)
        free_list[lane].one_node++;
      if (free_returned && free_last)
        free_list[lane].last_reads++;
      if (append_push && one_node && phase < MEET_PHASES)
        free_list[lane].meets[phase]++;
      if (append_write_grant && one_node)
        free_list[lane].appends_behind_one++;
      if (append_direct)
        free_list[lane].appends_to_empty++;
    end
  end

endmodule

bind hsr_node_port hsr_node_port_probe u_free_list (
  .clk(clk),
  .rst_n(rst_n),
  .free_valid(free_valid),
  .free_head(free_head),
  .free_tail(free_tail),
  .free_read_grant(free_read_grant),
  .free_read_pending(free_read_pending),
  .free_returned(free_returned),
  .free_last(free_last),
  .append_push(append_push),
  .append_write_grant(append_write_grant),
  .append_direct(append_direct)
);
