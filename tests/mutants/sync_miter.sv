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
  // The reset is the clk_nand half's synchronized reset of a channel. Its pin is held for at least
  // 8 clk_core periods, ten clk_nand periods, so the unit sees at least two edges in every reset.
  // The input, the core half's release toggle, is low whenever this reset is asserted, which the
  // proof release_toggle_reset shows.
  logic        first_step;
  logic [31:0] previous;
  logic        clk_previous;
  logic        rst_previous;
  logic [1:0]  reset_edges;
  logic [1:0]  reset_edges_next;

  step_history u_history (.now ({28'd0, reset_edges_next, clk, rst_n}), .previous (previous), .first_step (first_step));

  assign reset_edges = previous[3:2];
  assign clk_previous = previous[1];
  assign rst_previous = previous[0];

  always_comb begin
    reset_edges_next = reset_edges;
    if (rst_n) begin
      reset_edges_next = 2'd0;
    end else if (clk && !clk_previous && reset_edges != 2'd3) begin
      reset_edges_next = reset_edges + 2'd1;
    end
  end

  always @* begin
    if (!first_step && rst_n && !rst_previous) begin
      assume (reset_edges >= 2'd2);
    end
    if (!rst_n) begin
      assume (!data_in);
    end
  end

  // PROPERTIES
  // The copies start in one arbitrary state with the reset asserted.
  always @* begin
    if (first_step) begin
      assume (!rst_n);
      assume (reset_edges == 2'd0 && clk_previous == clk && !rst_previous);
    end else begin
      first_stage: assert (original.stage1 == mutant.stage1 || (!rst_n && reset_edges < 2'd2));
      second_stage: assert (original.stage2 == mutant.stage2);
      outputs: assert (original_out == mutant_out);
    end
  end

endmodule
