module manatee_hsr (clk, span_valid, run_valid);
  input clk;
  input span_valid;
  output run_valid;
  wire clk_root;
  wire span_q;
  wire lane_run0;
  wire lane_run1;
  wire lane_run2;
  wire lane_run3;
  wire run_q0;
  wire run_q1;
  wire run_q2;
  wire run_q3;
  wire run_all;

  sky130_fd_sc_hd__clkbuf_16 root_buffer (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__dfxtp_1 span_reg (.CLK(clk_root), .D(span_valid), .Q(span_q));
  hsr_lane u_lane0 (.clk(clk_root), .span_valid(span_q), .run_valid(lane_run0));
  hsr_lane u_lane1 (.clk(clk_root), .span_valid(span_q), .run_valid(lane_run1));
  hsr_lane u_lane2 (.clk(clk_root), .span_valid(span_q), .run_valid(lane_run2));
  hsr_lane u_lane3 (.clk(clk_root), .span_valid(span_q), .run_valid(lane_run3));
  sky130_fd_sc_hd__dfxtp_1 run_reg0 (.CLK(clk_root), .D(lane_run0), .Q(run_q0));
  sky130_fd_sc_hd__dfxtp_1 run_reg1 (.CLK(clk_root), .D(lane_run1), .Q(run_q1));
  sky130_fd_sc_hd__dfxtp_1 run_reg2 (.CLK(clk_root), .D(lane_run2), .Q(run_q2));
  sky130_fd_sc_hd__dfxtp_1 run_reg3 (.CLK(clk_root), .D(lane_run3), .Q(run_q3));
  sky130_fd_sc_hd__and4_1 run_gate (.A(run_q0), .B(run_q1), .C(run_q2), .D(run_q3), .X(run_all));
  sky130_fd_sc_hd__dfxtp_1 run_out_reg (.CLK(clk_root), .D(run_all), .Q(run_valid));
endmodule
