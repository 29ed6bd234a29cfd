module manatee_hsr (clk, rst_n, pclk, presetn, scan_en, test_mode, scan_in, scan_out, span_valid, span_ready,
    run_valid, apb_psel, apb_pready, apb_pslverr);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input span_valid;
  output span_ready;
  output run_valid;
  input apb_psel;
  output apb_pready;
  output apb_pslverr;
  wire one;
  wire zero;
  wire first_stage;
  wire second_stage;
  wire core_rst_n;
  wire lane_credit;
  wire lane_run_valid;
  wire lane_scan_in0;
  wire lane_scan_in1;
  wire lane_scan_out0;
  wire lane_scan_out1;
  wire apb_to_core;

  sky130_fd_sc_hd__conb_1 tie (.HI(one), .LO(zero));

  sky130_fd_sc_hd__sdfrtp_1 first_stage_reg (.CLK(clk), .D(one), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(first_stage));
  sky130_fd_sc_hd__sdfrtp_1 second_stage_reg (.CLK(clk), .D(first_stage), .SCD(first_stage), .SCE(scan_en), .RESET_B(rst_n), .Q(second_stage));
  sky130_fd_sc_hd__mux2_1 reset_bypass (.A0(second_stage), .A1(rst_n), .S(test_mode), .X(core_rst_n));
  sky130_fd_sc_hd__sdfrtp_1 span_ready_reg (.CLK(clk), .D(lane_credit), .SCD(second_stage), .SCE(scan_en), .RESET_B(core_rst_n), .Q(span_ready));
  sky130_fd_sc_hd__dlxtn_1 lockup0 (.D(span_ready), .GATE_N(clk), .Q(lane_scan_in0));
  sky130_fd_sc_hd__buf_2 scan_out0_buffer (.A(lane_scan_out0), .X(scan_out[0]));

  sky130_fd_sc_hd__sdfrtp_1 pready_reg (.CLK(pclk), .D(apb_psel), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(presetn), .Q(apb_pready));
  sky130_fd_sc_hd__sdfrtp_1 pslverr_reg (.CLK(pclk), .D(zero), .SCD(apb_pready), .SCE(scan_en), .RESET_B(presetn), .Q(apb_pslverr));
  sky130_fd_sc_hd__sdfrtp_1 run_valid_reg (.CLK(clk), .D(lane_run_valid), .SCD(apb_pslverr), .SCE(scan_en), .RESET_B(core_rst_n), .Q(run_valid));
  sky130_fd_sc_hd__dlxtn_1 lockup2 (.D(run_valid), .GATE_N(clk), .Q(lane_scan_in1));
  sky130_fd_sc_hd__buf_2 scan_out1_buffer (.A(lane_scan_out1), .X(scan_out[1]));

  hsr_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({lane_scan_in1, lane_scan_in0}),
    .scan_out({lane_scan_out1, lane_scan_out0}),
    .span_valid(span_valid),
    .span_credit(lane_credit),
    .rd_valid(),
    .p0_valid(),
    .p0_write(),
    .alloc_request(),
    .run_valid(lane_run_valid),
    .run_data(),
    .step(),
    .busy()
  );
endmodule
