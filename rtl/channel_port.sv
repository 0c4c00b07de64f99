// Carries 32-bit words between clk_core and the 16-bit valid/ready streams of one flash channel.
module channel_port (
  input  logic        clk_core,
  input  logic        clk_nand,
  input  logic        rst_core_n,
  input  logic        rst_nand_n,
  input  logic        channel_reset,
  input  logic        test_mode,
  input  logic        scan_en,

  // CORE SIDE
  input  logic [31:0] tx_word,
  input  logic        tx_last,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic [3:0]  tx_free_count,
  output logic [4:0]  tx_sent_count,
  output logic [31:0] rx_word,
  output logic        rx_last,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic        rx_page_release,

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
  // Either pin clears both halves, so the pointers of the two FIFOs never go out of step. The
  // clk_nand half takes both pins at once. The clk_core half takes rst_core_n at once and
  // rst_nand_n as channel_reset, its synchronized view, which clears the half at a clk_core edge.
  // Its outputs then move at the edge at which the framer sees the reset, never before.
  assign either_reset_n = rst_core_n & rst_nand_n;

  reset_sync u_core_side_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_nand_side_reset (
    .clk       (clk_nand),
    .rst_in_n  (either_reset_n),
    .test_mode (test_mode),
    .rst_out_n (nand_rst_n)
  );

  // TX FIFO
  // The read side stands beside the storage, on clk_nand. A word leaves the
  // storage when it enters the read register, and its place is free for the
  // core side from then on.
  logic [3:0]  tx_fifo_write_count;
  logic [3:0]  tx_fifo_free_count;
  logic        tx_fifo_fetch;
  logic        tx_fifo_empty;
  logic [32:0] tx_fifo_word;

  assign tx_ready = tx_fifo_write_count - tx_free_count != 4'd8;

  async_fifo #(
    .WIDTH            (33),
    .SEPARATE_RELEASE (1'b0)
  ) u_tx_fifo (
    .scan_en             (scan_en),
    .write_clk           (clk_core),
    .write_rst_n         (core_rst_n),
    .write_clear         (channel_reset),
    .write_enable        (tx_valid && tx_ready),
    .write_data          ({tx_last, tx_word}),
    .write_count         (tx_fifo_write_count),
    .write_release_count (tx_fifo_free_count),
    .read_clk            (clk_nand),
    .read_rst_n          (nand_rst_n),
    .read_clear          (1'b0),
    .read_fetch          (tx_fifo_fetch),
    .read_release        (tx_fifo_fetch),
    .read_empty          (tx_fifo_empty),
    .read_data           (tx_fifo_word)
  );

  // TX READ STAGE
  // A word is fetched only against a free entry of the output buffer. The
  // read register drives the hop to the buffer by the pins, and each freed
  // entry comes back as a registered credit.
  localparam int TX_BUFFER_DEPTH = 3;

  logic [1:0]  tx_credits;
  logic        tx_credit_return;
  logic        tx_read_valid;
  logic [32:0] tx_read_word;

  assign tx_fifo_fetch = !tx_fifo_empty && tx_credits != 2'd0;

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_credits <= 2'(TX_BUFFER_DEPTH);
      tx_read_valid <= 1'b0;
    end else begin
      tx_credits <= tx_credits - {1'b0, tx_fifo_fetch} + {1'b0, tx_credit_return};
      tx_read_valid <= tx_fifo_fetch;
    end
  end

  // The read stage hangs on plain clock leaves, without a clock gate, to
  // keep its stage of the clk_nand tree short.
  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_read_word <= 33'd0;
    end else if (tx_fifo_fetch) begin
      tx_read_word <= tx_fifo_word;
    end
  end

  // TX OUTPUT BUFFER
  logic [1:0]  tx_buffer_write;
  logic        tx_buffer_write_wrap;
  logic [1:0]  tx_buffer_read;
  logic        tx_buffer_read_wrap;
  logic        tx_buffer_empty;
  logic [32:0] tx_buffer_word [TX_BUFFER_DEPTH];

  assign tx_buffer_empty = tx_buffer_write == tx_buffer_read && tx_buffer_write_wrap == tx_buffer_read_wrap;

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_buffer_write <= 2'd0;
      tx_buffer_write_wrap <= 1'b0;
    end else if (tx_read_valid) begin
      tx_buffer_write <= tx_buffer_write == 2'(TX_BUFFER_DEPTH - 1) ? 2'd0 : tx_buffer_write + 2'd1;
      tx_buffer_write_wrap <= tx_buffer_write_wrap ^ (tx_buffer_write == 2'(TX_BUFFER_DEPTH - 1));
    end
  end

  for (genvar i = 0; i < TX_BUFFER_DEPTH; i++) begin : g_tx_entry
    logic        entry_clk;
    logic [32:0] entry_word;

    clock_gate u_gate (
      .clk         (clk_nand),
      .enable      (tx_read_valid && tx_buffer_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= tx_read_word;
    end

    assign tx_buffer_word[i] = entry_word;
  end

  // TX BEATS
  // The pins' ready drives only the buffer's read side: the beat registers'
  // enables, the read pointer and the flops that report a freed entry and a
  // word sent. The beat data comes from flops alone. An entry is freed when
  // its high half enters the beat register.
  logic        tx_load;
  logic        tx_beat_high;
  logic        tx_low_shown;
  logic        tx_beat_waiting;
  logic        tx_entry_done;
  logic [32:0] tx_entry;
  logic        tx_beat_clk;

  // The read pointer never holds 3, so the mux names each entry.
  assign tx_entry = tx_buffer_read == 2'd2 ? tx_buffer_word[2] : tx_buffer_read == 2'd1 ? tx_buffer_word[1] : tx_buffer_word[0];
  assign tx_load = !ch_tx_valid || ch_tx_ready;
  assign tx_low_shown = ch_tx_valid && !tx_beat_high;
  assign tx_beat_waiting = tx_low_shown || !tx_buffer_empty;
  assign tx_entry_done = tx_load && tx_low_shown;

  // beat state
  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      ch_tx_valid <= 1'b0;
      tx_beat_high <= 1'b0;
    end else if (tx_load) begin
      ch_tx_valid <= tx_beat_waiting;
      tx_beat_high <= tx_low_shown;
    end
  end

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_buffer_read <= 2'd0;
      tx_buffer_read_wrap <= 1'b0;
    end else if (tx_entry_done) begin
      tx_buffer_read <= tx_buffer_read == 2'(TX_BUFFER_DEPTH - 1) ? 2'd0 : tx_buffer_read + 2'd1;
      tx_buffer_read_wrap <= tx_buffer_read_wrap ^ (tx_buffer_read == 2'(TX_BUFFER_DEPTH - 1));
    end
  end

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_credit_return <= 1'b0;
    end else begin
      tx_credit_return <= tx_entry_done;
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
      ch_tx_data <= tx_low_shown ? tx_entry[31:16] : tx_entry[15:0];
      ch_tx_last <= tx_low_shown && tx_entry[32];
    end
  end

  // TX SENT COUNT
  // The core side counts a word as sent once its high half has been taken
  // at the pins, so a clk_nand reset never drops a word that the core side
  // counts as sent. The count moves at most once in two clk_nand cycles and
  // crosses in Gray code.
  logic       tx_high_taken;
  logic [4:0] tx_sent;
  logic [4:0] tx_sent_next;
  logic [4:0] tx_sent_gray;
  logic [4:0] tx_sent_gray_synced;
  logic [4:0] tx_sent_synced;

  assign tx_sent_next = tx_sent + 5'd1;

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      tx_high_taken <= 1'b0;
      tx_sent <= 5'd0;
      tx_sent_gray <= 5'd0;
    end else begin
      tx_high_taken <= ch_tx_valid && ch_tx_ready && tx_beat_high;
      if (tx_high_taken) begin
        tx_sent <= tx_sent_next;
        tx_sent_gray <= tx_sent_next ^ (tx_sent_next >> 1);
      end
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_sent_sync
    sync_cell u_sync (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .data_in  (tx_sent_gray[b]),
      .data_out (tx_sent_gray_synced[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      tx_sent_synced[b] = ^(tx_sent_gray_synced >> b);
    end
  end

  // CORE SIDE COUNTS
  // A clk_nand reset takes the free and sent counts back to zero in one step, which the
  // synchronizers can pass a cycle ahead of channel_reset. Each count is registered and cleared
  // by channel_reset, so the framer never sees the jump before the reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_free_count <= 4'd0;
      tx_sent_count <= 5'd0;
    end else if (channel_reset) begin
      tx_free_count <= 4'd0;
      tx_sent_count <= 5'd0;
    end else begin
      tx_free_count <= tx_fifo_free_count;
      tx_sent_count <= tx_sent_synced;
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
    end else if (channel_reset) begin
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
  // Ready needs room for the words that beats already taken can still form.
  // The level term is registered a cycle ahead and the ready flop takes it
  // from there: with the bound of one word after the next write, at most
  // two more words can form before the term sees them, and the page gate
  // closes ready after a last beat. A taken last beat still closes the gate
  // from the pins.
  logic [2:0] rx_fifo_level_next;
  logic       rx_room;
  logic       rx_core_ready;
  logic       rx_core_ready_synced;

  assign rx_fifo_level_next = rx_fifo_write_count + {2'd0, rx_fifo_write} - rx_fifo_release_count;

  // The nand half opens the stream only once the core half has left reset.
  // In test mode the core half's reset comes straight from the pins, as
  // every reset does, so the hold follows it and no clk_core pulse is
  // needed before a clk_nand capture.
  sync_cell u_core_ready_sync (
    .clk      (clk_nand),
    .rst_n    (nand_rst_n),
    .data_in  (!channel_reset),
    .data_out (rx_core_ready_synced)
  );

  assign rx_core_ready = test_mode ? core_rst_n : rx_core_ready_synced;

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
      rx_page_toggle <= 1'b0;
      rx_room <= 1'b0;
      ch_rx_ready <= 1'b0;
    end else begin
      rx_page_toggle <= rx_page_toggle_next;
      rx_room <= rx_fifo_level_next <= 3'd1;
      ch_rx_ready <= rx_room && rx_core_ready && rx_page_toggle_next == rx_release_synced;
    end
  end

  // RX FIFO
  // The word register stands beside the framer and takes the word straight
  // from the FIFO's read mux, so the framer's CRC starts from a flop.
  logic        rx_fifo_fetch;
  logic        rx_fifo_empty;
  logic [32:0] rx_fifo_word;
  logic [32:0] rx_word_held;
  logic        rx_word_clk;

  assign rx_fifo_fetch = !rx_fifo_empty && (!rx_valid || rx_ready);
  assign rx_word = rx_word_held[31:0];
  assign rx_last = rx_word_held[32];

  // Four words are enough here, since restore has no throughput goal.
  async_fifo #(
    .WIDTH            (33),
    .ADDRESS_BITS     (2),
    .SEPARATE_RELEASE (1'b0)
  ) u_rx_fifo (
    .scan_en             (scan_en),
    .write_clk           (clk_nand),
    .write_rst_n         (nand_rst_n),
    .write_clear         (1'b0),
    .write_enable        (rx_fifo_write),
    .write_data          (rx_fifo_write_word),
    .write_count         (rx_fifo_write_count),
    .write_release_count (rx_fifo_release_count),
    .read_clk            (clk_core),
    .read_rst_n          (core_rst_n),
    .read_clear          (channel_reset),
    .read_fetch          (rx_fifo_fetch),
    .read_release        (rx_fifo_fetch),
    .read_empty          (rx_fifo_empty),
    .read_data           (rx_fifo_word)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_valid <= 1'b0;
    end else if (channel_reset) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= rx_fifo_fetch || (rx_valid && !rx_ready);
    end
  end

  clock_gate u_rx_word_gate (
    .clk         (clk_core),
    .enable      (rx_fifo_fetch),
    .test_enable (scan_en),
    .gated_clk   (rx_word_clk)
  );

  always_ff @(posedge rx_word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_word_held <= 33'd0;
    end else begin
      rx_word_held <= rx_fifo_word;
    end
  end

  // CHECKS
  // The empty reset branch keeps this block in the asynchronous-reset form that synthesis reads.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      tx_overflow: assert (!(tx_valid && !tx_ready));
    end
  end

  always_ff @(posedge clk_nand or negedge nand_rst_n) begin
    if (!nand_rst_n) begin
    end else begin
      tx_buffer_overrun: assert (!(tx_read_valid && tx_buffer_write == tx_buffer_read
                                   && tx_buffer_write_wrap != tx_buffer_read_wrap));
    end
  end

endmodule
