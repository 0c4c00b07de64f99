// Clock selection on one kit AND-OR cell: the first clock under its enable or the
// second under its own, so that synthesis keeps one cell on the clock path.
module clock_select (
  input  logic clk_a,
  input  logic enable_a,
  input  logic clk_b,
  input  logic enable_b,
  output logic clk_out
);

  sky130_fd_sc_hd__a22o_1 u_cell (
    .A1 (clk_a),
    .A2 (enable_a),
    .B1 (clk_b),
    .B2 (enable_b),
    .X  (clk_out)
  );

endmodule
