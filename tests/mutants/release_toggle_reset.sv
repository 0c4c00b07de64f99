// Checks that a channel's page release toggle stays low while the clk_nand half is in reset.
module release_toggle_reset (
  input logic        clk_core,
  input logic        clk_nand,
  input logic        rst_core_n,
  input logic        rst_nand_n,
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
  logic core_side_reset;

  channel_port u_channel (
    .clk_core (clk_core), .clk_nand (clk_nand), .rst_core_n (rst_core_n), .rst_nand_n (rst_nand_n),
    .test_mode (1'b0), .scan_en (1'b0), .tx_word (tx_word), .tx_last (tx_last), .tx_valid (tx_valid),
    .tx_ready (), .tx_free_count (), .tx_sent_count (), .rx_word (), .rx_last (rx_last), .rx_valid (rx_valid),
    .rx_ready (rx_ready), .rx_page_release (rx_page_release), .core_side_reset (core_side_reset), .ch_tx_data (),
    .ch_tx_valid (), .ch_tx_last (), .ch_tx_ready (ch_tx_ready), .ch_rx_data (ch_rx_data), .ch_rx_valid (ch_rx_valid),
    .ch_rx_last (ch_rx_last), .ch_rx_ready ()
  );

  // FRAMER RULE
  // The framer releases a page only after it has taken the page's last word, and its channel
  // reset returns it to receiving, so no release comes before a last word taken since that reset.
  logic last_taken;

  always_ff @(posedge clk_core or posedge core_side_reset) begin
    if (core_side_reset) begin
      last_taken <= 1'b0;
    end else if (rx_valid && rx_ready && rx_last) begin
      last_taken <= 1'b1;
    end
  end

  always @* begin
    assume (!rx_page_release || last_taken);
  end

  // PROPERTIES
  // The block starts with its resets asserted.
  logic first_step;
  logic nand_reset;
  logic write_seen;

  step_history u_history (.now (32'd0), .previous (), .first_step (first_step));

  assign nand_reset = !u_channel.nand_rst_n;
  assign write_seen = u_channel.u_rx_fifo.g_write_sync[0].u_sync.stage1 || u_channel.u_rx_fifo.g_write_sync[0].u_sync.stage2
                   || u_channel.u_rx_fifo.g_write_sync[1].u_sync.stage1 || u_channel.u_rx_fifo.g_write_sync[1].u_sync.stage2
                   || u_channel.u_rx_fifo.g_write_sync[2].u_sync.stage1 || u_channel.u_rx_fifo.g_write_sync[2].u_sync.stage2;

  always @* begin
    if (first_step) begin
      assume (!rst_core_n && !rst_nand_n);
    end else begin
      synchronizer_order: assert ((!u_channel.u_nand_side_reset.stage2 || u_channel.u_nand_side_reset.stage1)
                                  && (!u_channel.u_core_side_reset.stage2 || u_channel.u_core_side_reset.stage1));
      receive_empty: assert (!nand_reset || (!write_seen && u_channel.u_rx_fifo.fetch_pointer == 3'd0 && !u_channel.rx_valid
                                             && !last_taken));
      toggle_low: assert (!nand_reset || !u_channel.rx_release_toggle);
    end
  end

endmodule
