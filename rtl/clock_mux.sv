// Static clock select on a kit mux cell, so that synthesis keeps one cell on the clock path.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
