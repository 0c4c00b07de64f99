// Runs two synchronizers, the design's and a changed copy, on the same input, clock and reset.
module sync_miter (
  input logic clk,
  input logic rst_n,
  input logic data_in
);

  logic original_out;
  logic mutant_out;

  sync_cell original (.clk (clk), .rst_n (rst_n), .data_in (data_in), .data_out (original_out));
  sync_cell_mutant #(.STAGE1_RESET (1'b0)) mutant (.clk (clk), .rst_n (rst_n), .data_in (data_in), .data_out (mutant_out));

  // RULES
  // The reset is the clk_nand half's synchronized reset of a channel, which ends only at a clock
  // edge. The input, the core half's release toggle, is low in the step before that edge, which the
  // proof release_toggle_reset shows.
  logic        first_step;
  logic [31:0] previous;
  logic        clk_previous;
  logic        rst_previous;
  logic        data_previous;

  step_history u_history (.now ({29'd0, data_in, clk, rst_n}), .previous (previous), .first_step (first_step));

  assign clk_previous = previous[1];
  assign rst_previous = previous[0];
  assign data_previous = previous[2];

  always @* begin
    if (!first_step && rst_n && !rst_previous) begin
      assume (clk && !clk_previous && !data_previous);
    end
  end

  // PROPERTIES
  // The copies start in one arbitrary state with the reset asserted.
  always @* begin
    if (first_step) begin
      assume (!rst_n);
      assume (clk_previous == clk && !rst_previous);
    end else begin
      first_stage: assert (original.stage1 == mutant.stage1 || !rst_n);
      second_stage: assert (original.stage2 == mutant.stage2);
      outputs: assert (original_out == mutant_out);
    end
  end

endmodule
