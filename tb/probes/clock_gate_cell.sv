module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = GATE || SCE;
  end

  assign GCLK = CLK && open_latch;

endmodule
