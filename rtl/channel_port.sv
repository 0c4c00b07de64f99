// Carries 32-bit words between clk_core and the 16-bit valid/ready streams of one flash channel.
module channel_port (
  input  logic        clk_core,
  input  logic        clk_nand,
  input  logic        rst_core_n,
  input  logic        rst_nand_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // CORE SIDE
  input  logic [31:0] tx_word,
  input  logic        tx_last,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic [3:0]  tx_read_count,
  output logic [31:0] rx_word,
  output logic        rx_last,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic        rx_page_release,
  output logic        core_side_reset,

  // STREAMS
  output logic [15:0] ch_tx_data,
  output logic        ch_tx_valid,
  output logic        ch_tx_last,
  input  logic        ch_tx_ready,
  input  logic [15:0] ch_rx_data,
  input  logic        ch_rx_valid,
  input  logic        ch_rx_last,
  output logic        ch_rx_ready
);

  logic either_reset_n;
  logic core_rst_n;
  logic nand_rst_n;

  // RESETS
  // Either pin clears both halves, so the pointers of the two FIFOs never go out of step.
  assign either_reset_n = rst_core_n & rst_nand_n;

  reset_sync u_core_side_reset (
    .clk       (clk_core),
    .rst_in_n  (either_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_nand_side_reset (
    .clk       (clk_nand),
    .rst_in_n  (either_reset_n),
    .test_mode (test_mode),
    .rst_out_n (nand_rst_n)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_side_reset <= 1'b1;
    end else begin
      core_side_reset <= 1'b0;
    end
  end

  // TX FIFO
  logic [3:0]  tx_fifo_write_count;
  logic        tx_fifo_fetch;
  logic        tx_fifo_release;
  logic        tx_fifo_empty;
  logic [32:0] tx_fifo_word;

  assign tx_ready = tx_fifo_write_count - tx_read_count != 4'd8;

  async_fifo #(
    .WIDTH (33)
  ) u_tx_fifo (
    .scan_en             (scan_en),
    .write_clk           (clk_core),
    .write_rst_n         (core_rst_n),
    .write_enable        (tx_valid && tx_ready),
    .write_data          ({tx_last, tx_word}),
    .write_count         (tx_fifo_write_count),
    .write_release_count (tx_read_count),
    .read_clk            (clk_nand),
    .read_rst_n          (nand_rst_n),
    .read_fetch          (tx_fifo_fetch),
    .read_release        (tx_fifo_release),
    .read_empty          (tx_fifo_empty),
    .read_data           (tx_fifo_word)
  );

  // TX BEATS
  // A word is fetched when its low half enters the output register, and released only when its
  // high half has moved, so the core side sees the word as sent only once the channel took it.
  // ch_tx_ready arrives late in the cycle, so the beat and half registers take it only through
  // their clock gates, and their data comes from flops alone.
  logic        tx_load;
  logic        tx_beat_high;
  logic        tx_high_pending;
  logic [16:0] tx_high_half;
  logic        tx_beat_waiting;
  logic        tx_beat_clk;
  logic        tx_half_clk;

  assign tx_load = !ch_tx_valid || ch_tx_ready;
  assign tx_beat_waiting = tx_high_pending || !tx_fifo_empty;
  assign tx_fifo_fetch = tx_load && !tx_high_pending && !tx_fifo_empty;
  assign tx_fifo_release = ch_tx_valid && ch_tx_ready && tx_beat_high;

  // beat state
  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      ch_tx_valid <= 1'b0;
      tx_beat_high <= 1'b0;
      tx_high_pending <= 1'b0;
    end else if (tx_load) begin
      ch_tx_valid <= tx_beat_waiting;
      tx_beat_high <= tx_high_pending;
      tx_high_pending <= !tx_high_pending && !tx_fifo_empty;
    end
  end

  clock_gate u_tx_beat_gate (
    .clk         (clk_nand),
    .enable      (tx_load && tx_beat_waiting),
    .test_enable (scan_en),
    .gated_clk   (tx_beat_clk)
  );

  // beat data
  always_ff @(posedge tx_beat_clk or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      ch_tx_data <= 16'd0;
      ch_tx_last <= 1'b0;
    end else begin
      ch_tx_data <= tx_high_pending ? tx_high_half[15:0] : tx_fifo_word[15:0];
      ch_tx_last <= tx_high_pending && tx_high_half[16];
    end
  end

  // high half
  clock_gate u_tx_half_gate (
    .clk         (clk_nand),
    .enable      (tx_fifo_fetch),
    .test_enable (scan_en),
    .gated_clk   (tx_half_clk)
  );

  always_ff @(posedge tx_half_clk or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_high_half <= 17'd0;
    end else begin
      tx_high_half <= tx_fifo_word[32:16];
    end
  end

  // RX BEATS
  logic        rx_beat_valid;
  logic [15:0] rx_beat_data;
  logic        rx_beat_last;
  logic        rx_low_valid;
  logic [15:0] rx_low_half;
  logic        rx_fifo_write;
  logic [32:0] rx_fifo_write_word;
  logic [2:0]  rx_fifo_write_count;
  logic [2:0]  rx_fifo_release_count;
  logic [2:0]  rx_fifo_level_next;
  logic        rx_take;

  assign rx_take = ch_rx_valid && ch_rx_ready;

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      rx_beat_valid <= 1'b0;
      rx_beat_data <= 16'd0;
      rx_beat_last <= 1'b0;
    end else begin
      rx_beat_valid <= rx_take;
      if (rx_take) begin
        rx_beat_data <= ch_rx_data;
        rx_beat_last <= ch_rx_last;
      end
    end
  end

  // A last beat in the low half closes its word with a zero high half.
  assign rx_fifo_write = rx_beat_valid && (rx_low_valid || rx_beat_last);
  assign rx_fifo_write_word = rx_low_valid ? {rx_beat_last, rx_beat_data, rx_low_half} : {rx_beat_last, 16'd0, rx_beat_data};

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      rx_low_valid <= 1'b0;
      rx_low_half <= 16'd0;
    end else if (rx_beat_valid) begin
      rx_low_valid <= !rx_low_valid && !rx_beat_last;
      if (!rx_low_valid) begin
        rx_low_half <= rx_beat_data;
      end
    end
  end

  // RX PAGE GATE
  // After a page's last beat the stream is held until the framer has written or dropped the page.
  logic rx_page_toggle;
  logic rx_page_toggle_next;
  logic rx_release_toggle;
  logic rx_release_synced;

  assign rx_page_toggle_next = rx_page_toggle ^ (rx_take && ch_rx_last);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_release_toggle <= 1'b0;
    end else if (rx_page_release) begin
      rx_release_toggle <= !rx_release_toggle;
    end
  end

  sync_cell u_release_sync (
    .clk      (clk_nand),
    .rst_n    (nand_rst_n),
    .data_in  (rx_release_toggle),
    .data_out (rx_release_synced)
  );

  // RX READY
  // Ready needs room for the two words that beats already taken can still form.
  assign rx_fifo_level_next = rx_fifo_write_count + {2'd0, rx_fifo_write} - rx_fifo_release_count;

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      rx_page_toggle <= 1'b0;
      ch_rx_ready <= 1'b0;
    end else begin
      rx_page_toggle <= rx_page_toggle_next;
      ch_rx_ready <= rx_fifo_level_next <= 3'd1 && rx_page_toggle_next == rx_release_synced;
    end
  end

  // RX FIFO
  // The framer takes each word straight from the FIFO's storage.
  logic        rx_fifo_fetch;
  logic        rx_fifo_empty;
  logic [32:0] rx_fifo_word;

  assign rx_valid = !rx_fifo_empty;
  assign rx_fifo_fetch = rx_valid && rx_ready;
  assign rx_word = rx_fifo_word[31:0];
  assign rx_last = rx_fifo_word[32];

  // Four words are enough here: restore has no throughput goal, and the depth keeps the clk_nand
  // flops within two scan chains.
  async_fifo #(
    .WIDTH            (33),
    .ADDRESS_BITS     (2),
    .SEPARATE_RELEASE (1'b0)
  ) u_rx_fifo (
    .scan_en             (scan_en),
    .write_clk           (clk_nand),
    .write_rst_n         (nand_rst_n),
    .write_enable        (rx_fifo_write),
    .write_data          (rx_fifo_write_word),
    .write_count         (rx_fifo_write_count),
    .write_release_count (rx_fifo_release_count),
    .read_clk            (clk_core),
    .read_rst_n          (core_rst_n),
    .read_fetch          (rx_fifo_fetch),
    .read_release        (rx_fifo_fetch),
    .read_empty          (rx_fifo_empty),
    .read_data           (rx_fifo_word)
  );

  // CHECKS
  // The empty reset branch keeps this block in the asynchronous-reset form that synthesis reads.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      tx_overflow: assert (!(tx_valid && !tx_ready));
    end
  end

endmodule
