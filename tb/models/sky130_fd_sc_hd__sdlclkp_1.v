`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg m0;

  // latch open while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      m0 = GATE | SCE;
  end

  assign GCLK = CLK & m0;

endmodule
