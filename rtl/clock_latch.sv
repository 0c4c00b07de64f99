// Clock enable latch on the kit's dlxtn cell: transparent while the clock is low,
// so that its output changes only in the low phase of that clock.
module clock_latch (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  sky130_fd_sc_hd__dlxtn_1 u_cell (
    .D      (data_in),
    .GATE_N (clk),
    .Q      (data_out)
  );

endmodule
