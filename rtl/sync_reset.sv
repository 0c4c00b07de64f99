// Reset synchronizer whose output asserts and releases on the second edge, bypassed in test mode.
module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test bypass
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
