module wqm_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_sel,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_sel),
    .X  (clk_out)
  );

endmodule
