`timescale 1ns/1ps

module sky130_fd_sc_hd__mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = (A0 & !S) | (A1 & S);

endmodule
