module vault_channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_nand,
  input  logic        sample_clk,
  input  logic        checks_on,
  input  logic        rst_core_n,
  input  logic        rst_nand_n,
  input  logic [15:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_last,
  output logic        tx_ready,
  output logic [15:0] rx_data,
  output logic        rx_valid,
  output logic        rx_last,
  input  logic        rx_ready
);
  import vault_model_pkg::*;
  import vault_tb_pkg::*;

  // RESET TRACKING
  // Both pins clear both halves of the channel, and the clk_nand half leaves reset on the
  // second clk_nand edge after the later pin rises.
  int edges_since_release;
  bit in_reset;

  always @(posedge clk_nand) begin
    if (!(rst_core_n && rst_nand_n))
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;
  end

  // SINK STATE
  vault_page building;
  int beat_index;
  bit page_is_data;
  bit holding;
  logic [15:0] held_data;
  logic held_last;

  // SOURCE STATE
  int rx_beat;
  bit presenting;
  bit source_was_reset;

  initial begin
    edges_since_release = 0;
    in_reset = 1'b1;
    building = new();
    beat_index = 0;
    page_is_data = 1'b0;
    holding = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    rx_beat = 0;
    presenting = 1'b0;
    source_was_reset = 1'b0;
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_last = 1'b0;
    rx_data = '0;
  end

  function automatic void complain(string message);
    bench_fail($sformatf("channel %0d: %s", CHANNEL, message));
  endfunction

  function automatic bit choose_ready();
    if ($realtime < ready_low_until[CHANNEL])
      return 1'b0;
    if (ready_percent[CHANNEL] >= 100)
      return 1'b1;
    return $urandom_range(99, 0) < ready_percent[CHANNEL];
  endfunction

  // TX SINK
  // A beat taken at a sample moves at the next clk_nand edge, 70% of a period later.
  function automatic real moving_edge();
    int period_ps;
    period_ps = $rtoi(nand_period_ns() * 1000.0 + 0.5);
    return $realtime + real'(period_ps - (3 * period_ps) / 10) / 1000.0;
  endfunction

  function automatic void take_beat();
    int word_index;
    word_index = beat_index / 2;
    if (beats_taken[CHANNEL] < 3)
      opening_beats[CHANNEL][beats_taken[CHANNEL]] = tx_data;
    if (beat_index[0])
      building.word[word_index][31:16] = tx_data;
    else
      building.word[word_index][15:0] = tx_data;
    if (beat_index == 0 && tx_data !== PAGE_MAGIC)
      complain($sformatf("page starts with %04h, not the magic", tx_data));
    if (beat_index == 1)
      page_is_data = (building.word[0][23:16] == KIND_DATA);
    if (page_is_data && beat_index >= 2*HEADER_WORDS && beat_index < 2*TRAILER_WORD) begin
      if (data_pages_seen == 0 && first_data_time == 0.0)
        first_data_time = $realtime;
      if (first_data_time == 0.0)
        first_data_time = $realtime;
      last_data_time = $realtime;
    end
    if (beat_index == 2*HEADER_WORDS - 1) begin
      page_start_t start;
      start.channel = CHANNEL;
      start.kind = building.word[0][23:16];
      start.region = building.word[1][15:0];
      start.page_index = building.word[1][19:16];
      start.seq = building.word[2];
      start.time_ns = moving_edge();
      page_starts.push_back(start);
    end
    beats_taken[CHANNEL]++;
    if (tx_last !== (beat_index == PAGE_BEATS - 1))
      complain($sformatf("ch_tx_last %b on beat %0d", tx_last, beat_index));
    if (beat_index == PAGE_BEATS - 1) begin
      building.channel = CHANNEL;
      received.push_back(building);
      received_time.push_back(moving_edge());
      if (page_is_data)
        data_pages_seen++;
      building = new();
      beat_index = 0;
    end else if (tx_last === 1'b1) begin
      building = new();
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  always @(posedge sample_clk) begin
    in_reset = !(rst_core_n && rst_nand_n);
    if (in_reset) begin
      if (checks_on && tx_valid !== 1'b0)
        complain("ch_tx_valid high in reset");
      if (beat_index != 0) begin
        partial_drops[CHANNEL]++;
        building = new();
        beat_index = 0;
      end
      holding = 1'b0;
      tx_ready = choose_ready();
    end else if (checks_on) begin
      if (edges_since_release < 2 && tx_valid !== 1'b0)
        complain("ch_tx_valid high before the clk_nand domain left reset");
      if (holding && (tx_valid !== 1'b1 || tx_data !== held_data || tx_last !== held_last))
        complain("ch_tx beat changed or dropped before it moved");
      tx_ready = choose_ready();
      if (tx_valid === 1'b1 && tx_ready)
        take_beat();
      else if (tx_valid !== 1'b0 && tx_valid !== 1'b1)
        complain("ch_tx_valid unknown");
      holding = (tx_valid === 1'b1) && !tx_ready;
      held_data = tx_data;
      held_last = tx_last;
    end else begin
      tx_ready = choose_ready();
    end
  end

  // RX SOURCE
  // After a reset the source starts again from the oldest page that has not been written
  // whole, because the block drops every page it had not finished writing.
  function automatic void rewind_source();
    int oldest;
    oldest = rx_next[CHANNEL];
    for (int i = rx_next[CHANNEL]; i >= 0; i--) begin
      if (i < rx_pages[CHANNEL].size()
          && !page_fully_written(rx_pages[CHANNEL][i].region(), rx_pages[CHANNEL][i].page_index()))
        oldest = i;
    end
    if (oldest != rx_next[CHANNEL] || rx_beat != 0)
      rx_rewinds++;
    rx_next[CHANNEL] = oldest;
    rx_beat = 0;
  endfunction

  always @(posedge sample_clk) begin
    if (!(rst_core_n && rst_nand_n)) begin
      if (checks_on && rx_ready !== 1'b0)
        complain("ch_rx_ready high in reset");
      if (!source_was_reset && checks_on)
        rewind_source();
      source_was_reset = 1'b1;
      presenting = 1'b0;
      rx_valid = 1'b0;
    end else begin
      source_was_reset = 1'b0;
      if (checks_on && edges_since_release < 2 && rx_ready !== 1'b0)
        complain("ch_rx_ready high before the clk_nand domain left reset");
      if (!presenting) begin
        if (rx_next[CHANNEL] < rx_pages[CHANNEL].size()
            && (rx_valid_percent[CHANNEL] >= 100 || $urandom_range(99, 0) < rx_valid_percent[CHANNEL])) begin
          presenting = 1'b1;
          rx_valid = 1'b1;
          rx_data = rx_pages[CHANNEL][rx_next[CHANNEL]].beat(rx_beat);
          rx_last = (rx_beat == PAGE_BEATS - 1);
        end else begin
          rx_valid = 1'b0;
          rx_data = 16'($urandom);
          rx_last = 1'b0;
        end
      end
      if (presenting && rx_ready === 1'b1) begin
        presenting = 1'b0;
        rx_beat++;
        if (rx_beat == PAGE_BEATS) begin
          rx_beat = 0;
          rx_next[CHANNEL]++;
        end
      end
    end
  end

endmodule
