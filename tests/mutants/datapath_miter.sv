// Runs two line datapaths, the design's and a changed copy, on the same inputs and reset.
module datapath_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [143:0] dfi_rddata,
  input logic         dfi_rddata_valid,
  input logic         read_tag_push,
  input logic [1:0]   read_tag,
  input logic         write_beat_request,
  input logic [1:0]   write_beat_tag,
  input logic [511:0] write_beat_data,
  input logic [3:0]   write_beat_poison
);

  localparam int OUTPUT_BITS = 144 + 18 + 1 + 1 + 128 + 2 + 2 + 1 + 2;

  logic [OUTPUT_BITS-1:0] original_out;
  logic [OUTPUT_BITS-1:0] mutant_out;
  logic [1:0]             original_uncorrectable;
  logic [1:0]             mutant_uncorrectable;

  // UNITS
  `define DATAPATH_PORTS(OUT, UNCORRECTABLE) \
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .dfi_rddata (dfi_rddata), .dfi_rddata_valid (dfi_rddata_valid), \
    .dfi_wrdata (OUT[143:0]), .dfi_wrdata_mask (OUT[161:144]), .read_tag_push (read_tag_push), .read_tag (read_tag), \
    .read_busy (OUT[162]), .line_beat_valid (OUT[163]), .line_beat_data (OUT[291:164]), \
    .line_beat_index (OUT[293:292]), .line_beat_tag (OUT[295:294]), .line_beat_uncorrectable (OUT[296]), \
    .corrected_count_inc (OUT[298:297]), .uncorrectable_count_inc (UNCORRECTABLE), \
    .write_beat_request (write_beat_request), .write_beat_tag (write_beat_tag), \
    .write_beat_data (write_beat_data), .write_beat_poison (write_beat_poison)

  line_datapath original (`DATAPATH_PORTS(original_out, original_uncorrectable));
  line_datapath_mutant mutant (`DATAPATH_PORTS(mutant_out, mutant_uncorrectable));

  // RESET RULE
  // The unit's reset is the synchronized clk_core reset. The pin is held low for at least 8 clk_core
  // periods and the synchronizer adds two edges, so the unit sees at least two edges in every reset.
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

  logic reset_acted;

  assign reset_acted = rst_n || reset_edges >= 2'd2;

  always @* begin
    if (!first_step && rst_n && !rst_previous) begin
      assume (reset_edges >= 2'd2);
    end
  end

  // STATE RELATION
  `define SAME(NAME) (original.NAME == mutant.NAME)

  logic tags_same;
  logic state_same;

  always_comb begin
    tags_same = 1'b1;
    for (int entry = 0; entry < 8; entry++) begin
      tags_same = tags_same && original.tag_entry[entry] == mutant.tag_entry[entry];
    end
  end

  assign state_same = `SAME(port_valid) && `SAME(port_data) && tags_same && `SAME(tag_head) && `SAME(tag_tail)
                   && `SAME(tag_count) && `SAME(beat_count) && `SAME(syndrome_valid) && `SAME(syndrome_data)
                   && `SAME(syndrome_low) && `SAME(syndrome_high) && `SAME(syndrome_index) && `SAME(syndrome_tag)
                   && `SAME(u_relay.out_valid) && `SAME(u_relay.out_data) && `SAME(corrected_count_inc)
                   && `SAME(read_busy) && `SAME(request_seen) && `SAME(request_tag) && `SAME(select_valid)
                   && `SAME(select_data) && `SAME(select_poison) && `SAME(dfi_wrdata)
                   && `SAME(u_syndrome_gate.u_cell.enable_latched) && `SAME(u_relay.u_data_gate.u_cell.enable_latched)
                   && `SAME(u_select_gate.u_cell.enable_latched) && `SAME(u_port_gate.u_cell.enable_latched);

  // PROPERTIES
  // The copies start in one arbitrary state with the reset asserted. The changed count may differ
  // only before the reset has seen two edges, while every reader of it is held in the same reset.
  always @* begin
    if (first_step) begin
      assume (!rst_n);
      assume (reset_edges == 2'd0 && clk_previous == clk && !rst_previous);
      assume (state_same);
    end else begin
      related: assert (state_same);
      outputs: assert (original_out == mutant_out);
      count: assert (!reset_acted || original_uncorrectable == mutant_uncorrectable);
    end
  end

endmodule
