module hsr_lane (clk, span_valid, run_valid);
  input clk;
  input span_valid;
  output run_valid;
  wire clk_root;
  wire captured;
  wire returned;

  sky130_fd_sc_hd__clkbuf_16 clkbuf_0_clk (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__dfxtp_1 capture_reg (.CLK(clk_root), .D(span_valid), .Q(captured));
  sky130_fd_sc_hd__dfxtp_1 launch_reg (.CLK(clk_root), .D(captured), .Q(returned));
  sky130_fd_sc_hd__buf_2 output_buffer (.A(returned), .X(run_valid));
endmodule
