// The Liberty gives the kit's clock gates as a state table, which Yosys does
// not read. These models follow that table: the latch is open while CLK is low.

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  sky130_fd_sc_hd__sdlclkp_1 cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  sky130_fd_sc_hd__sdlclkp_1 cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule
