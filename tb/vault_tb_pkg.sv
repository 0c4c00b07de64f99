package vault_tb_pkg;
  import vault_model_pkg::*;

  // RESULT
  int error_count;

  function automatic void bench_fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void bench_note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // CLK_NAND PERIOD
  // +nand_period_ns, 10 ns by default, in whole picoseconds as the bench clock runs it.
  function automatic real nand_period_ns();
    real period;
    if (!$value$plusargs("nand_period_ns=%f", period))
      period = 10.0;
    return real'($rtoi(period * 1000.0 + 0.5)) / 1000.0;
  endfunction

  // CHANNEL SINKS
  typedef struct {
    int channel;
    bit [7:0] kind;
    bit [15:0] region;
    bit [3:0] page_index;
    bit [31:0] seq;
    real time_ns;                         // clk_nand edge at which the header's last beat moved
  } page_start_t;

  int ready_percent [CHANNELS];           // chance of ready in each clk_nand cycle
  real ready_low_until [CHANNELS];        // ready held low until this time
  vault_page received [$];                // whole pages in order of their last beat
  real received_time [$];                 // clk_nand edge at which the last beat of each moved
  page_start_t page_starts [$];           // every page header, whole page or not
  bit [15:0] opening_beats [CHANNELS][3]; // first three beats on each channel since the sinks were cleared
  int partial_drops [CHANNELS];           // pages cut by a reset
  longint beats_taken [CHANNELS];
  real first_data_time;
  real last_data_time;
  int data_pages_seen;

  // CHANNEL SOURCES
  vault_page rx_pages [CHANNELS][$];      // pages that each source sends in turn
  int rx_next [CHANNELS];                 // next page to send
  int rx_valid_percent [CHANNELS];
  int rx_rewinds;

  // DRAM MODEL
  class dram_write;
    bit [24:0] line;
    bit [71:0] word [WORDS_PER_LINE];
    real time_ns;
  endclass

  dram_write write_log [$];
  bit [31:0] lines_written [bit [19:0]];  // {region, page}: lines written since the log was cleared
  int reads_issued;
  longint expected_corrected;
  longint expected_uncorrectable;
  bit [31:0] read_seq_base;               // framer of a read is (base + page) mod 4
  int read_latency_min;
  int read_latency_max;
  bit read_return_bursts;                 // one slow READ in eight, the rest at the minimum
  bit dram_checks_on;

  function automatic void clear_sink_state();
    received.delete();
    received_time.delete();
    page_starts.delete();
    for (int k = 0; k < CHANNELS; k++) begin
      partial_drops[k] = 0;
      beats_taken[k] = 0;
    end
    first_data_time = 0.0;
    last_data_time = 0.0;
    data_pages_seen = 0;
  endfunction

  function automatic void clear_sources();
    for (int k = 0; k < CHANNELS; k++) begin
      rx_pages[k].delete();
      rx_next[k] = 0;
    end
  endfunction

  function automatic void clear_write_log();
    write_log.delete();
    lines_written.delete();
  endfunction

  function automatic bit page_fully_written(bit [15:0] region, bit [3:0] page);
    bit [19:0] key;
    key = {region, page};
    return lines_written.exists(key) && lines_written[key] == 32'hFFFFFFFF;
  endfunction

  function automatic void init_bench_state();
    error_count = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      ready_percent[k] = 100;
      ready_low_until[k] = 0.0;
      rx_valid_percent[k] = 100;
    end
    rx_rewinds = 0;
    clear_sink_state();
    clear_sources();
    clear_write_log();
    reads_issued = 0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    read_seq_base = '0;
    read_latency_min = 2;
    read_latency_max = 12;
    read_return_bursts = 1'b0;
    dram_checks_on = 1'b0;
  endfunction

endpackage
