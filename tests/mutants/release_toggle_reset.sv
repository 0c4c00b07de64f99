// Checks that a channel's page release toggle is low when the clk_nand half leaves reset.
module release_toggle_reset (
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

  logic rx_valid;
  logic rx_last;

  channel_port u_channel (
    .clk_core (clk_core), .clk_nand (clk_nand), .rst_core_n (rst_core_n), .rst_nand_n (rst_nand_n),
    .channel_reset (channel_reset), .test_mode (1'b0), .scan_en (1'b0), .tx_word (tx_word), .tx_last (tx_last),
    .tx_valid (tx_valid), .tx_ready (), .tx_free_count (), .tx_sent_count (), .rx_word (), .rx_last (rx_last),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_page_release (rx_page_release), .ch_tx_data (),
    .ch_tx_valid (), .ch_tx_last (), .ch_tx_ready (ch_tx_ready), .ch_rx_data (ch_rx_data), .ch_rx_valid (ch_rx_valid),
    .ch_rx_last (ch_rx_last), .ch_rx_ready ()
  );

  // HISTORY
  logic        first_step;
  logic [31:0] previous;
  logic        core_rst_n;
  logic        core_rst_previous;
  logic        clk_core_previous;
  logic        clk_nand_previous;
  logic        nand_pin_previous;
  logic        channel_reset_previous;
  logic        core_rise;
  logic        nand_rise;
  logic [2:0]  nand_low_edges;          // clk_core edges that took rst_nand_n low
  logic [2:0]  nand_low_previous;
  logic [1:0]  nand_high_edges;         // clk_core edges that took rst_nand_n high after the core reset
  logic [1:0]  nand_high_previous;
  logic [1:0]  reset_edges;             // clk_core edges in this reset of the nand half
  logic [1:0]  reset_edges_previous;
  logic        nand_reset;
  logic        nand_reset_previous;
  logic        cleared;                 // the core half has taken this clk_nand reset
  logic        cleared_previous;

  step_history u_history (
    .now        ({17'd0, reset_edges, cleared, nand_reset, nand_high_edges, nand_low_edges, channel_reset, rst_nand_n,
                  core_rst_n, clk_nand, clk_core}),
    .previous   (previous),
    .first_step (first_step)
  );

  assign clk_core_previous = previous[0];
  assign clk_nand_previous = previous[1];
  assign core_rst_previous = previous[2];
  assign nand_pin_previous = previous[3];
  assign channel_reset_previous = previous[4];
  assign nand_low_previous = previous[7:5];
  assign nand_high_previous = previous[9:8];
  assign nand_reset_previous = previous[10];
  assign cleared_previous = previous[11];
  assign reset_edges_previous = previous[13:12];

  assign core_rst_n = u_channel.core_rst_n;
  assign nand_reset = !u_channel.nand_rst_n;
  assign core_rise = clk_core && !clk_core_previous;
  assign nand_rise = clk_nand && !clk_nand_previous;

  always_comb begin
    nand_low_edges = nand_low_previous;
    nand_high_edges = nand_high_previous;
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

  // The core reset clears the core half's synchronizers, which then count as having seen the
  // nand half in reset.
  always_comb begin
    reset_edges = reset_edges_previous;
    if (!nand_reset) begin
      reset_edges = 2'd0;
    end else if (!core_rst_n) begin
      reset_edges = 2'd2;
    end else if (core_rise && nand_reset_previous && reset_edges != 2'd2) begin
      reset_edges = reset_edges + 2'd1;
    end
  end

  assign cleared = nand_reset && reset_edges == 2'd2
                && (cleared_previous || !core_rst_n || (core_rise && channel_reset_previous));

  // CHANNEL RESET RULE
  // The channel reset is the clk_core view of rst_nand_n from a two-flop synchronizer that the
  // core reset clears. It is high while the core half is in reset, rises two or three edges after
  // the pin falls and falls no earlier than two edges after the pin rises.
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
  end

  // RESET LENGTH
  // A clk_nand reset lasts at least 8 clk_core periods, which covers the four edges in which the
  // channel reset rises and clears the core half.
  always @* begin
    if (!first_step && rst_nand_n && !nand_pin_previous) begin
      assume (nand_low_previous == 3'd4);
    end
  end

  // FRAMER RULE
  // The framer releases a page only after it has taken the page's last word, and its channel
  // reset returns it to receiving, so no release comes before a last word taken since that reset.
  logic last_taken;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_taken <= 1'b0;
    end else if (channel_reset) begin
      last_taken <= 1'b0;
    end else if (rx_valid && rx_ready && rx_last) begin
      last_taken <= 1'b1;
    end
  end

  always @* begin
    assume (!rx_page_release || last_taken);
  end

  // PROPERTIES
  // The block starts with its resets asserted. The release toggle must be low in the last step
  // before the nand half leaves reset, when its synchronizer holds the first stage alone.
  logic write_first;
  logic write_seen;
  logic nand_leaving;

  assign write_first = u_channel.u_rx_fifo.g_write_sync[0].u_sync.stage1 || u_channel.u_rx_fifo.g_write_sync[1].u_sync.stage1
                    || u_channel.u_rx_fifo.g_write_sync[2].u_sync.stage1;
  assign write_seen = write_first || u_channel.u_rx_fifo.g_write_sync[0].u_sync.stage2
                   || u_channel.u_rx_fifo.g_write_sync[1].u_sync.stage2 || u_channel.u_rx_fifo.g_write_sync[2].u_sync.stage2;
  assign nand_leaving = u_channel.u_nand_side_reset.stage1 && !u_channel.u_nand_side_reset.stage2;

  always @* begin
    if (first_step) begin
      assume (!rst_core_n && !rst_nand_n);
      assume (clk_core_previous == clk_core && clk_nand_previous == clk_nand);
      assume (core_rst_previous == core_rst_n && nand_pin_previous == rst_nand_n);
      assume (nand_low_previous == 3'd0 && nand_high_previous == 2'd0 && reset_edges_previous == 2'd0
              && !cleared_previous);
    end else begin
      synchronizer_order: assert ((!u_channel.u_nand_side_reset.stage2 || u_channel.u_nand_side_reset.stage1)
                                  && (!u_channel.u_core_side_reset.stage2 || u_channel.u_core_side_reset.stage1));
      release_at_edge: assert (!(nand_reset_previous && !nand_reset) || nand_rise);
      counts_in_range: assert (reset_edges != 2'd3 && nand_low_edges <= 3'd4);
      edges_counted: assert (rst_nand_n || reset_edges == 2'd2 || {1'b0, reset_edges} >= nand_low_edges);
      write_settled: assert ((!(nand_reset && reset_edges != 2'd0) || !write_first)
                             && (!(nand_reset && reset_edges == 2'd2) || !write_seen));
      cleared_first: assert (!(nand_reset && ((rst_core_n && rst_nand_n) || nand_low_edges == 3'd4)) || cleared);
      receive_empty: assert (!cleared || (u_channel.u_rx_fifo.fetch_pointer == 3'd0 && !rx_valid && !last_taken));
      toggle_low: assert (!cleared || !u_channel.rx_release_toggle);
      toggle_low_leaving: assert (!nand_leaving || !u_channel.rx_release_toggle);
    end
  end

endmodule
