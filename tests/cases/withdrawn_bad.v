module wqm_table_bank (
  input         clk,
  input         write_en,
  input  [8:0]  write_addr,
  input  [31:0] write_data,
  input         read_en,
  input  [8:0]  read_addr,
  output [31:0] read_data
);

  wire write_off;
  wire read_off;

  sky130_fd_sc_hd__inv_2 u_write_off (
    .A (write_en),
    .Y (write_off)
  );

  sky130_fd_sc_hd__inv_2 u_read_off (
    .A (read_en),
    .Y (read_off)
  );

  (* hdlname = "u_table u_macro" *)
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_table.u_macro  (
    .clk0   (clk),
    .csb0   (write_off),
    .web0   (write_off),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_off),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
