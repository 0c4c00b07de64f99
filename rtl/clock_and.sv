// Select term of a clock controller on one kit AND cell, so that each controller keeps its own beside its AND-OR.
module clock_and (
  input  logic a,
  input  logic b,
  output logic y
);

  sky130_fd_sc_hd__and2_1 u_cell (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule
