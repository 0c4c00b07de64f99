// Runs two channel ports, the design's and a changed copy, on the same clocks, resets and inputs.
module channel_miter (
  input logic        clk_core,
  input logic        clk_nand,
  input logic        rst_core_n,
  input logic        rst_nand_n,
  input logic        channel_reset,
  input logic [31:0] tx_word,
  input logic        tx_last,
  input logic        tx_valid,
  input logic        rx_ready,
  input logic        rx_page_release,
  input logic        ch_tx_ready,
  input logic [15:0] ch_rx_data,
  input logic        ch_rx_valid,
  input logic        ch_rx_last
);

  localparam int OUTPUT_BITS = 1 + 4 + 5 + 32 + 1 + 1 + 16 + 1 + 1 + 1;

  logic [OUTPUT_BITS-1:0] original_out;
  logic [OUTPUT_BITS-1:0] mutant_out;

  // UNITS
  `define CHANNEL_PORTS(OUT) \
    .clk_core (clk_core), .clk_nand (clk_nand), .rst_core_n (rst_core_n), .rst_nand_n (rst_nand_n), \
    .channel_reset (channel_reset), .test_mode (1'b0), .scan_en (1'b0), .tx_word (tx_word), .tx_last (tx_last), \
    .tx_valid (tx_valid), .tx_ready (OUT[0]), .tx_free_count (OUT[4:1]), .tx_sent_count (OUT[9:5]), \
    .rx_word (OUT[41:10]), .rx_last (OUT[42]), .rx_valid (OUT[43]), .rx_ready (rx_ready), \
    .rx_page_release (rx_page_release), .ch_tx_data (OUT[59:44]), .ch_tx_valid (OUT[60]), .ch_tx_last (OUT[61]), \
    .ch_tx_ready (ch_tx_ready), .ch_rx_data (ch_rx_data), .ch_rx_valid (ch_rx_valid), .ch_rx_last (ch_rx_last), \
    .ch_rx_ready (OUT[62])

  channel_port original (`CHANNEL_PORTS(original_out));
  channel_port_mutant #(.NAND_STAGE1_RESET (1'b0)) mutant (`CHANNEL_PORTS(mutant_out));

  // EDGES SINCE THE RESET
  // The nand half leaves reset through its own synchronizer when the later of the two pins rises.
  // An edge counts only where the reset was already high in the step before, as a flop ignores an
  // edge that comes with the release of its reset.
  logic        first_step;
  logic [31:0] previous;
  logic        core_rst_n;
  logic        core_rst_previous;
  logic        either_reset_n;
  logic        either_previous;
  logic        nand_pin_previous;
  logic        channel_reset_previous;
  logic        clk_core_previous;
  logic        clk_nand_previous;
  logic        core_rise;
  logic        nand_rise;
  logic [1:0]  nand_edges;
  logic [1:0]  nand_edges_previous;
  logic [2:0]  nand_low_edges;          // clk_core edges that took rst_nand_n low
  logic [2:0]  nand_low_previous;
  logic [1:0]  nand_high_edges;         // clk_core edges that took rst_nand_n high after the core reset
  logic [1:0]  nand_high_previous;
  logic        nand_seen;               // clk_nand has risen since the last clk_core edge
  logic        nand_seen_previous;

  step_history u_history (
    .now        ({19'd0, nand_high_edges, nand_low_edges, channel_reset, rst_nand_n, core_rst_n, nand_seen, nand_edges,
                  either_reset_n, clk_core, clk_nand}),
    .previous   (previous),
    .first_step (first_step)
  );

  assign clk_nand_previous = previous[0];
  assign clk_core_previous = previous[1];
  assign either_previous = previous[2];
  assign nand_edges_previous = previous[4:3];
  assign nand_seen_previous = previous[5];
  assign core_rst_previous = previous[6];
  assign nand_pin_previous = previous[7];
  assign channel_reset_previous = previous[8];
  assign nand_low_previous = previous[11:9];
  assign nand_high_previous = previous[13:12];

  assign core_rst_n = original.core_rst_n;
  assign either_reset_n = rst_core_n && rst_nand_n;
  assign core_rise = clk_core && !clk_core_previous;
  assign nand_rise = clk_nand && !clk_nand_previous;
  assign nand_seen = nand_rise || (nand_seen_previous && !core_rise);

  always_comb begin
    nand_edges = nand_edges_previous;
    nand_low_edges = nand_low_previous;
    nand_high_edges = nand_high_previous;
    if (!either_reset_n) begin
      nand_edges = 2'd0;
    end else if (nand_rise && either_previous && nand_edges != 2'd3) begin
      nand_edges = nand_edges + 2'd1;
    end
    if (rst_nand_n) begin
      nand_low_edges = 3'd0;
    end else if (core_rise && !nand_pin_previous && nand_low_edges != 3'd4) begin
      nand_low_edges = nand_low_edges + 3'd1;
    end
    if (!rst_nand_n || !core_rst_n) begin
      nand_high_edges = 2'd0;
    end else if (core_rise && nand_pin_previous && core_rst_previous && nand_high_edges != 2'd3) begin
      nand_high_edges = nand_high_edges + 2'd1;
    end
  end

  // CLOCK RULE
  // clk_nand runs at 10 ns (7.5 ns at grade 2) and clk_core at 13.333 ns, so clk_nand rises at
  // least once between two clk_core edges.
  always @* begin
    if (!first_step && core_rise) begin
      assume (nand_seen_previous);
    end
  end

  // CHANNEL RESET RULE
  // The channel reset is the clk_core view of rst_nand_n from a two-flop synchronizer that the
  // core reset clears. It is high while the core half is in reset, rises two or three edges after
  // the pin falls and falls no earlier than two edges after the pin rises. The minimum reset
  // length of 8 clk_core periods covers four edges.
  always @* begin
    if (!core_rst_n) begin
      assume (channel_reset);
    end
    if (nand_low_edges >= 3'd3) begin
      assume (channel_reset);
    end
    if (!first_step && core_rst_n && !core_rise) begin
      assume (channel_reset == channel_reset_previous);
    end
    if (!first_step && channel_reset && !channel_reset_previous) begin
      assume (!core_rst_n || nand_low_edges >= 3'd2);
    end
    if (!first_step && !channel_reset && channel_reset_previous) begin
      assume (nand_high_edges >= 2'd2);
    end
    if (!first_step && rst_nand_n && !nand_pin_previous) begin
      assume (nand_low_previous == 3'd4);
    end
  end

  // STATE RELATION
  `define SAME(NAME) (original.NAME == mutant.NAME)
  `define SYNC_SAME(NAME) (`SAME(NAME.stage1) && `SAME(NAME.stage2))
  `define GATE_SAME(NAME) `SAME(NAME.u_cell.enable_latched)

  logic storage_same;
  logic gates_same;
  logic syncs_same;
  logic state_same;

  always_comb begin
    storage_same = 1'b1;
    for (int w = 0; w < 8; w++) begin
      storage_same = storage_same && `SAME(u_tx_fifo.memory[w]);
    end
    for (int w = 0; w < 4; w++) begin
      storage_same = storage_same && `SAME(u_rx_fifo.memory[w]);
    end
    for (int w = 0; w < 3; w++) begin
      storage_same = storage_same && `SAME(tx_buffer_word[w]);
    end
  end

  assign gates_same = `GATE_SAME(u_tx_fifo.g_word[0].u_word_gate) && `GATE_SAME(u_tx_fifo.g_word[1].u_word_gate)
                   && `GATE_SAME(u_tx_fifo.g_word[2].u_word_gate) && `GATE_SAME(u_tx_fifo.g_word[3].u_word_gate)
                   && `GATE_SAME(u_tx_fifo.g_word[4].u_word_gate) && `GATE_SAME(u_tx_fifo.g_word[5].u_word_gate)
                   && `GATE_SAME(u_tx_fifo.g_word[6].u_word_gate) && `GATE_SAME(u_tx_fifo.g_word[7].u_word_gate)
                   && `GATE_SAME(u_rx_fifo.g_word[0].u_word_gate) && `GATE_SAME(u_rx_fifo.g_word[1].u_word_gate)
                   && `GATE_SAME(u_rx_fifo.g_word[2].u_word_gate) && `GATE_SAME(u_rx_fifo.g_word[3].u_word_gate)
                   && `GATE_SAME(g_tx_entry[0].u_gate) && `GATE_SAME(g_tx_entry[1].u_gate)
                   && `GATE_SAME(g_tx_entry[2].u_gate) && `GATE_SAME(u_tx_beat_gate) && `GATE_SAME(u_rx_word_gate);

  assign syncs_same = `SYNC_SAME(u_tx_fifo.g_release_sync[0].u_sync) && `SYNC_SAME(u_tx_fifo.g_release_sync[1].u_sync)
                   && `SYNC_SAME(u_tx_fifo.g_release_sync[2].u_sync) && `SYNC_SAME(u_tx_fifo.g_release_sync[3].u_sync)
                   && `SYNC_SAME(u_tx_fifo.g_write_sync[0].u_sync) && `SYNC_SAME(u_tx_fifo.g_write_sync[1].u_sync)
                   && `SYNC_SAME(u_tx_fifo.g_write_sync[2].u_sync) && `SYNC_SAME(u_tx_fifo.g_write_sync[3].u_sync)
                   && `SYNC_SAME(u_rx_fifo.g_release_sync[0].u_sync) && `SYNC_SAME(u_rx_fifo.g_release_sync[1].u_sync)
                   && `SYNC_SAME(u_rx_fifo.g_release_sync[2].u_sync)
                   && `SYNC_SAME(u_rx_fifo.g_write_sync[0].u_sync) && `SYNC_SAME(u_rx_fifo.g_write_sync[1].u_sync)
                   && `SYNC_SAME(u_rx_fifo.g_write_sync[2].u_sync)
                   && `SYNC_SAME(g_sent_sync[0].u_sync) && `SYNC_SAME(g_sent_sync[1].u_sync)
                   && `SYNC_SAME(g_sent_sync[2].u_sync) && `SYNC_SAME(g_sent_sync[3].u_sync)
                   && `SYNC_SAME(g_sent_sync[4].u_sync)
                   && `SYNC_SAME(u_release_sync) && `SYNC_SAME(u_core_ready_sync);

  // every register but the nand half's reset synchronizer and the room flag
  assign state_same = `SYNC_SAME(u_core_side_reset)
                   && `SAME(u_tx_fifo.write_pointer) && `SAME(u_tx_fifo.write_gray)
                   && `SAME(u_tx_fifo.fetch_pointer) && `SAME(u_tx_fifo.release_gray)
                   && `SAME(tx_credits) && `SAME(tx_read_valid) && `SAME(tx_read_word)
                   && `SAME(tx_buffer_write) && `SAME(tx_buffer_write_wrap)
                   && `SAME(tx_buffer_read) && `SAME(tx_buffer_read_wrap)
                   && `SAME(ch_tx_valid) && `SAME(tx_beat_high) && `SAME(tx_credit_return)
                   && `SAME(ch_tx_data) && `SAME(ch_tx_last)
                   && `SAME(tx_high_taken) && `SAME(tx_sent) && `SAME(tx_sent_gray)
                   && `SAME(tx_free_count) && `SAME(tx_sent_count)
                   && `SAME(rx_beat_valid) && `SAME(rx_beat_data) && `SAME(rx_beat_last)
                   && `SAME(rx_low_valid) && `SAME(rx_low_half)
                   && `SAME(rx_release_toggle) && `SAME(rx_page_toggle) && `SAME(ch_rx_ready)
                   && `SAME(u_rx_fifo.write_pointer) && `SAME(u_rx_fifo.write_gray)
                   && `SAME(u_rx_fifo.fetch_pointer) && `SAME(u_rx_fifo.release_gray)
                   && `SAME(rx_valid) && `SAME(rx_word_held)
                   && storage_same && gates_same && syncs_same;

  // The original's nand synchronizer follows the edges since the reset ended. The copy's first
  // stage is set by every edge, also in reset, so its second stage can lead by one edge, and its
  // nand half then takes one step ahead, in which only the room flag moves.
  logic original_nand_stage1;
  logic original_nand_stage2;
  logic mutant_nand_stage1;
  logic mutant_nand_stage2;
  logic nand_related;
  logic room_related;

  assign original_nand_stage1 = original.u_nand_side_reset.stage1;
  assign original_nand_stage2 = original.u_nand_side_reset.stage2;
  assign mutant_nand_stage1 = mutant.u_nand_side_reset.stage1;
  assign mutant_nand_stage2 = mutant.u_nand_side_reset.stage2;

  always_comb begin
    case (nand_edges)
      2'd0: nand_related = !original_nand_stage1 && !original_nand_stage2 && !mutant_nand_stage2;
      2'd1: nand_related = original_nand_stage1 && !original_nand_stage2 && mutant_nand_stage1;
      default: nand_related = original_nand_stage1 && original_nand_stage2 && mutant_nand_stage1 && mutant_nand_stage2;
    endcase
  end

  assign room_related = `SAME(rx_room)
                     || (nand_edges == 2'd2 && !original.rx_room && mutant.rx_room && !original.u_core_ready_sync.stage2);

  // While the pins are high and the original's nand half is still in reset, the channel reset must
  // still be high and the core half must hold every register that the nand half samples at its
  // reset value, so that the copy's extra step sees what the original's first step will see.
  logic core_quiet;
  logic clocks_related;

  assign core_quiet = channel_reset && !original.rx_release_toggle
                   && original.u_tx_fifo.write_gray == 4'd0 && original.u_rx_fifo.release_gray == 3'd0;
  assign clocks_related = !either_reset_n || nand_edges >= 2'd2 || core_quiet;

  // An entry past the three of the output buffer reads as unknown, which each copy may see differently.
  logic buffer_in_range;

  assign buffer_in_range = original.tx_buffer_write != 2'd3 && original.tx_buffer_read != 2'd3;

  // PROPERTIES
  // The copies start in one arbitrary state with a reset asserted.
  always @* begin
    if (first_step) begin
      assume (!either_reset_n);
      assume (clk_core_previous == clk_core && clk_nand_previous == clk_nand);
      assume (core_rst_previous == core_rst_n && nand_pin_previous == rst_nand_n);
      assume (nand_low_previous == 3'd0 && nand_high_previous == 2'd0);
      assume (state_same && `SAME(rx_room));
    end else begin
      related: assert (state_same && nand_related && room_related && clocks_related && buffer_in_range);
    end
    outputs: assert (original_out == mutant_out);
  end

endmodule
