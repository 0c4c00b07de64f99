// Power-fail vault engine: dirty-region directory, DRAM-to-flash dump and restore.
module vault_engine #(
  parameter int NUM_CHANNELS = 4
) (
  // CLOCKS AND RESETS
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_ctl,
  input  logic                         rst_ctl_n,
  input  logic                         clk_nand,
  input  logic                         rst_nand_n,

  // DFI COMMANDS AND WRITE DATA
  output logic [17:0]                  dfi_address,
  output logic [1:0]                   dfi_bank,
  output logic [1:0]                   dfi_bg,
  output logic                         dfi_act_n,
  output logic                         dfi_cs_n,
  output logic                         dfi_cke,
  output logic                         dfi_odt,
  output logic                         dfi_reset_n,
  output logic [143:0]                 dfi_wrdata,
  output logic                         dfi_wrdata_en,
  output logic [17:0]                  dfi_wrdata_mask,
  output logic                         dfi_rddata_en,

  // DFI READ DATA
  input  logic [143:0]                 dfi_rddata,
  input  logic                         dfi_rddata_valid,

  // CHANNEL STREAMS
  output logic [16*NUM_CHANNELS-1:0]   ch_tx_data,
  output logic [NUM_CHANNELS-1:0]      ch_tx_valid,
  output logic [NUM_CHANNELS-1:0]      ch_tx_last,
  input  logic [NUM_CHANNELS-1:0]      ch_tx_ready,
  input  logic [16*NUM_CHANNELS-1:0]   ch_rx_data,
  input  logic [NUM_CHANNELS-1:0]      ch_rx_valid,
  input  logic [NUM_CHANNELS-1:0]      ch_rx_last,
  output logic [NUM_CHANNELS-1:0]      ch_rx_ready,

  // REGION MARKS
  input  logic [15:0]                  mark_region,
  input  logic                         mark_valid,

  // AXI4-LITE
  input  logic [11:0]                  ctl_awaddr,
  input  logic                         ctl_awvalid,
  output logic                         ctl_awready,
  input  logic [31:0]                  ctl_wdata,
  input  logic [3:0]                   ctl_wstrb,
  input  logic                         ctl_wvalid,
  output logic                         ctl_wready,
  output logic [1:0]                   ctl_bresp,
  output logic                         ctl_bvalid,
  input  logic                         ctl_bready,
  input  logic [11:0]                  ctl_araddr,
  input  logic                         ctl_arvalid,
  output logic                         ctl_arready,
  output logic [31:0]                  ctl_rdata,
  output logic [1:0]                   ctl_rresp,
  output logic                         ctl_rvalid,
  input  logic                         ctl_rready,
  output logic                         ctl_irq,

  // POWER FAIL
  input  logic                         power_fail,

  // TEST
  input  logic                         clk_shift,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         capture_core,
  input  logic                         capture_nand,
  input  logic [15:0]                  scan_in,
  output logic [15:0]                  scan_out
);

  // CLOCKS
  logic core_clock;
  logic nand_clock;
  logic ctl_clock;

  clock_controller u_core_clock (
    .clk_func       (clk_core),
    .clk_shift      (clk_shift),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_core),
    .clk_out        (core_clock)
  );

  clock_controller u_nand_clock (
    .clk_func       (clk_nand),
    .clk_shift      (clk_shift),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_nand),
    .clk_out        (nand_clock)
  );

  clock_mux u_ctl_clock (
    .clk0    (clk_ctl),
    .clk1    (clk_shift),
    .select  (test_mode),
    .clk_out (ctl_clock)
  );

  // RESETS
  // The channel ports synchronize their own clk_nand halves from the pins, so the clk_nand
  // domain needs no synchronizer here.
  logic core_rst_n;
  logic ctl_rst_n;
  logic nand_reset_synced_n;

  reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ctl_reset (
    .clk       (ctl_clock),
    .rst_in_n  (rst_ctl_n),
    .test_mode (test_mode),
    .rst_out_n (ctl_rst_n)
  );

  // One synchronizer serves every channel, so that vault control, the framers and the core
  // halves of the channel ports all take a clk_nand reset at the same clk_core edge.
  sync_cell u_nand_reset_sync (
    .clk      (core_clock),
    .rst_n    (core_rst_n),
    .data_in  (rst_nand_n),
    .data_out (nand_reset_synced_n)
  );

  // CONFIGURATION AND EVENTS
  logic        arm;
  logic [31:0] energy;
  logic [31:0] reserve;
  logic [31:0] line_cost;
  logic [31:0] program_cost;
  logic [31:0] seq_base;
  logic [31:0] restore_first;
  logic [31:0] restore_count;
  logic [31:0] restore_timeout;
  logic        clear_command;
  logic        restore_command;
  logic [3:0]  core_state;
  logic        clear_aborted;
  logic        manifest_complete_status;
  logic        power_fail_filtered;
  logic [3:0]  restore_cause;
  logic [31:0] energy_left;
  logic [31:0] pages_written;
  logic [31:0] first_seq;
  logic [31:0] last_seq;
  logic [31:0] restore_page;
  logic        vault_started;
  logic        vault_done_event;
  logic        restore_done_event;
  logic        restore_error_event;
  logic        clear_done_event;
  logic        mark_accepted;
  logic [1:0]  corrected_count_inc;
  logic [1:0]  uncorrectable_count_inc;

  // TRACKER, WALKER AND DIRECTORY
  logic         scan_read;
  logic [1:0]   scan_ram;
  logic [8:0]   scan_word;
  logic         clear_write;
  logic [8:0]   clear_word;
  logic [3:0]   mark_read_busy;
  logic         mark_write_valid;
  logic [1:0]   mark_write_ram;
  logic [8:0]   mark_write_word;
  logic [127:0] directory_data;
  logic [3:0]   directory_write_enable;
  logic [8:0]   directory_write_address;
  logic [127:0] directory_write_data;
  logic [3:0]   directory_read_enable;
  logic [35:0]  directory_read_address;
  logic [127:0] directory_read_data;
  logic         scan_start;
  logic         scan_stop;
  logic         scan_done;
  logic         clear_start;
  logic         clear_cancel;
  logic         clear_finished;
  logic         region_valid;
  logic [15:0]  region;
  logic         region_take;

  // BUDGET AND SEQUENCER
  logic         budget_start;
  logic         check_request;
  logic         check_done;
  logic         check_pass;
  logic         manifest_charge;
  logic         dram_enter;
  logic         dram_exit;
  logic         dram_ready;
  logic         sequencer_idle;
  logic         group_start;
  logic [15:0]  group_region;
  logic [1:0]   group_bank;
  logic [1:0]   group_framer;
  logic         sequencer_abort;
  logic         group_busy;
  logic         restore_page_open;
  logic [1:0]   restore_framer;
  logic [15:0]  restore_region;
  logic [3:0]   restore_page_index;
  logic         read_tag_push;
  logic [1:0]   read_tag;
  logic         read_busy;
  logic         write_beat_request;
  logic [1:0]   write_beat_tag;

  // FRAMERS AND LINE BEATS
  logic [3:0]   page_open;
  logic [1:0]   page_kind;
  logic [15:0]  page_region;
  logic [15:0]  page_index;
  logic [127:0] page_seq;
  logic [127:0] manifest_words;
  logic         manifest_complete;
  logic [3:0]   page_open_ready;
  logic [3:0]   page_sent;
  logic [3:0]   channel_reset;
  logic         restore_mode;
  logic [3:0]   line_credit;
  logic [3:0]   line_issue;
  logic [3:0]   staging_busy;
  logic         line_beat_valid;
  logic [127:0] line_beat_data;
  logic [1:0]   line_beat_index;
  logic [1:0]   line_beat_tag;
  logic         line_beat_uncorrectable;
  logic [3:0]   rx_page_ready;
  logic [127:0] rx_seq;
  logic [63:0]  rx_region;
  logic [15:0]  rx_page_index;
  logic [3:0]   rx_header_ok;
  logic [3:0]   rx_crc_ok;
  logic [127:0] rx_trailer;
  logic [3:0]   rx_page_discard;
  logic [3:0]   rx_page_accept;
  logic [3:0]   rx_page_written;
  logic [3:0]   write_line_ready;
  logic [19:0]  write_line_index;
  logic [511:0] write_beat_data;
  logic [3:0]   write_beat_poison;

  // REGISTER FILE
  ctl_regs u_ctl_regs (
    .clk                 (ctl_clock),
    .rst_n               (ctl_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .clk_core            (core_clock),
    .rst_core_n          (core_rst_n),
    .ctl_awaddr          (ctl_awaddr),
    .ctl_awvalid         (ctl_awvalid),
    .ctl_awready         (ctl_awready),
    .ctl_wdata           (ctl_wdata),
    .ctl_wstrb           (ctl_wstrb),
    .ctl_wvalid          (ctl_wvalid),
    .ctl_wready          (ctl_wready),
    .ctl_bresp           (ctl_bresp),
    .ctl_bvalid          (ctl_bvalid),
    .ctl_bready          (ctl_bready),
    .ctl_araddr          (ctl_araddr),
    .ctl_arvalid         (ctl_arvalid),
    .ctl_arready         (ctl_arready),
    .ctl_rdata           (ctl_rdata),
    .ctl_rresp           (ctl_rresp),
    .ctl_rvalid          (ctl_rvalid),
    .ctl_rready          (ctl_rready),
    .ctl_irq             (ctl_irq),
    .arm                 (arm),
    .energy              (energy),
    .reserve             (reserve),
    .line_cost           (line_cost),
    .program_cost        (program_cost),
    .seq_base            (seq_base),
    .restore_first       (restore_first),
    .restore_count       (restore_count),
    .restore_timeout     (restore_timeout),
    .clear_command       (clear_command),
    .restore_command     (restore_command),
    .core_state          (core_state),
    .clear_aborted       (clear_aborted),
    .manifest_complete   (manifest_complete_status),
    .power_fail_filtered (power_fail_filtered),
    .restore_cause       (restore_cause),
    .energy_left         (energy_left),
    .pages_written       (pages_written),
    .first_seq           (first_seq),
    .last_seq            (last_seq),
    .restore_page        (restore_page),
    .vault_started       (vault_started),
    .vault_done_event    (vault_done_event),
    .restore_done_event  (restore_done_event),
    .restore_error_event (restore_error_event),
    .clear_done_event    (clear_done_event),
    .mark_event          (mark_accepted),
    .corrected_inc       (corrected_count_inc),
    .uncorrectable_inc   (uncorrectable_count_inc)
  );

  // REGION TRACKER
  region_tracker u_tracker (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .mark_cutoff       (scan_start),
    .mark_reopen       (scan_done || scan_stop),
    .mark_region       (mark_region),
    .mark_valid        (mark_valid),
    .mark_accepted     (mark_accepted),
    .scan_read         (scan_read),
    .scan_ram          (scan_ram),
    .scan_word         (scan_word),
    .clear_write       (clear_write),
    .clear_word        (clear_word),
    .mark_read_busy    (mark_read_busy),
    .mark_write_valid  (mark_write_valid),
    .mark_write_ram    (mark_write_ram),
    .mark_write_word   (mark_write_word),
    .directory_data    (directory_data),
    .ram_write_enable  (directory_write_enable),
    .ram_write_address (directory_write_address),
    .ram_write_data    (directory_write_data),
    .ram_read_enable   (directory_read_enable),
    .ram_read_address  (directory_read_address),
    .ram_read_data     (directory_read_data)
  );

  // DIRECTORY RAMS
  sram_512x32 u_directory_0 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .write_enable  (directory_write_enable[0]),
    .write_address (directory_write_address),
    .write_data    (directory_write_data[31:0]),
    .read_enable   (directory_read_enable[0]),
    .read_address  (directory_read_address[8:0]),
    .read_data     (directory_read_data[31:0])
  );

  sram_512x32 u_directory_1 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .write_enable  (directory_write_enable[1]),
    .write_address (directory_write_address),
    .write_data    (directory_write_data[63:32]),
    .read_enable   (directory_read_enable[1]),
    .read_address  (directory_read_address[17:9]),
    .read_data     (directory_read_data[63:32])
  );

  sram_512x32 u_directory_2 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .write_enable  (directory_write_enable[2]),
    .write_address (directory_write_address),
    .write_data    (directory_write_data[95:64]),
    .read_enable   (directory_read_enable[2]),
    .read_address  (directory_read_address[26:18]),
    .read_data     (directory_read_data[95:64])
  );

  sram_512x32 u_directory_3 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .write_enable  (directory_write_enable[3]),
    .write_address (directory_write_address),
    .write_data    (directory_write_data[127:96]),
    .read_enable   (directory_read_enable[3]),
    .read_address  (directory_read_address[35:27]),
    .read_data     (directory_read_data[127:96])
  );

  // DIRTY WALKER
  dirty_walker u_walker (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_start       (scan_start),
    .scan_stop        (scan_stop),
    .scan_done        (scan_done),
    .clear_start      (clear_start),
    .clear_cancel     (clear_cancel),
    .clear_finished   (clear_finished),
    .clear_aborted    (clear_aborted),
    .mark_read_busy   (mark_read_busy),
    .mark_write_valid (mark_write_valid),
    .mark_write_ram   (mark_write_ram),
    .mark_write_word  (mark_write_word),
    .directory_data   (directory_data),
    .scan_read        (scan_read),
    .scan_ram         (scan_ram),
    .scan_word        (scan_word),
    .clear_write      (clear_write),
    .clear_word       (clear_word),
    .region_valid     (region_valid),
    .region           (region),
    .region_take      (region_take)
  );

  // VAULT CONTROL
  vault_control u_vault (
    .clk                      (core_clock),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .power_fail               (power_fail),
    .power_fail_filtered      (power_fail_filtered),
    .arm                      (arm),
    .clear_command            (clear_command),
    .restore_command          (restore_command),
    .seq_base                 (seq_base),
    .restore_first            (restore_first),
    .restore_count            (restore_count),
    .restore_timeout          (restore_timeout),
    .vault_started            (vault_started),
    .vault_done_event         (vault_done_event),
    .restore_done_event       (restore_done_event),
    .restore_error_event      (restore_error_event),
    .clear_done_event         (clear_done_event),
    .state                    (core_state),
    .manifest_complete_status (manifest_complete_status),
    .restore_cause            (restore_cause),
    .pages_written            (pages_written),
    .first_seq                (first_seq),
    .last_seq                 (last_seq),
    .restore_page             (restore_page),
    .scan_start               (scan_start),
    .scan_stop                (scan_stop),
    .scan_done                (scan_done),
    .region_valid             (region_valid),
    .region                   (region),
    .region_take              (region_take),
    .clear_start              (clear_start),
    .clear_cancel             (clear_cancel),
    .clear_finished           (clear_finished),
    .budget_start             (budget_start),
    .check_request            (check_request),
    .check_done               (check_done),
    .check_pass               (check_pass),
    .manifest_charge          (manifest_charge),
    .dram_enter               (dram_enter),
    .dram_exit                (dram_exit),
    .dram_ready               (dram_ready),
    .sequencer_idle           (sequencer_idle),
    .group_start              (group_start),
    .group_region             (group_region),
    .group_bank               (group_bank),
    .group_framer             (group_framer),
    .sequencer_abort          (sequencer_abort),
    .group_busy               (group_busy),
    .restore_page_open        (restore_page_open),
    .restore_framer           (restore_framer),
    .restore_region           (restore_region),
    .restore_page_index       (restore_page_index),
    .page_open                (page_open),
    .page_kind                (page_kind),
    .page_region              (page_region),
    .page_index               (page_index),
    .page_seq                 (page_seq),
    .manifest_words           (manifest_words),
    .manifest_complete        (manifest_complete),
    .page_open_ready          (page_open_ready),
    .page_sent                (page_sent),
    .channel_reset            (channel_reset),
    .restore_mode             (restore_mode),
    .rx_page_ready            (rx_page_ready),
    .rx_seq                   (rx_seq),
    .rx_region                (rx_region),
    .rx_page_index            (rx_page_index),
    .rx_header_ok             (rx_header_ok),
    .rx_crc_ok                (rx_crc_ok),
    .rx_page_discard          (rx_page_discard),
    .rx_page_accept           (rx_page_accept),
    .rx_page_written          (rx_page_written)
  );

  // BUDGET
  budget_unit u_budget (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .energy          (energy),
    .reserve         (reserve),
    .line_cost       (line_cost),
    .program_cost    (program_cost),
    .budget_start    (budget_start),
    .check_request   (check_request),
    .check_done      (check_done),
    .check_pass      (check_pass),
    .manifest_charge (manifest_charge),
    .energy_left     (energy_left)
  );

  // DFI SEQUENCER
  dfi_sequencer u_sequencer (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .dram_enter         (dram_enter),
    .dram_exit          (dram_exit),
    .dram_ready         (dram_ready),
    .sequencer_idle     (sequencer_idle),
    .group_start        (group_start),
    .group_region       (group_region),
    .group_bank         (group_bank),
    .group_framer       (group_framer),
    .sequencer_abort    (sequencer_abort),
    .group_busy         (group_busy),
    .restore_page_open  (restore_page_open),
    .restore_framer     (restore_framer),
    .restore_region     (restore_region),
    .restore_page       (restore_page_index),
    .line_credit        (line_credit),
    .line_issue         (line_issue),
    .write_line_ready   (write_line_ready),
    .write_line_index   (write_line_index),
    .read_busy          (read_busy),
    .read_tag_push      (read_tag_push),
    .read_tag           (read_tag),
    .write_beat_request (write_beat_request),
    .write_beat_tag     (write_beat_tag),
    .dfi_address        (dfi_address),
    .dfi_bank           (dfi_bank),
    .dfi_bg             (dfi_bg),
    .dfi_act_n          (dfi_act_n),
    .dfi_cs_n           (dfi_cs_n),
    .dfi_cke            (dfi_cke),
    .dfi_odt            (dfi_odt),
    .dfi_reset_n        (dfi_reset_n),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_rddata_en      (dfi_rddata_en)
  );

  // LINE DATAPATH
  line_datapath #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_datapath (
    .clk                     (core_clock),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .dfi_rddata              (dfi_rddata),
    .dfi_rddata_valid        (dfi_rddata_valid),
    .dfi_wrdata              (dfi_wrdata),
    .dfi_wrdata_mask         (dfi_wrdata_mask),
    .read_tag_push           (read_tag_push),
    .read_tag                (read_tag),
    .read_busy               (read_busy),
    .line_beat_valid         (line_beat_valid),
    .line_beat_data          (line_beat_data),
    .line_beat_index         (line_beat_index),
    .line_beat_tag           (line_beat_tag),
    .line_beat_uncorrectable (line_beat_uncorrectable),
    .corrected_count_inc     (corrected_count_inc),
    .uncorrectable_count_inc (uncorrectable_count_inc),
    .write_beat_request      (write_beat_request),
    .write_beat_tag          (write_beat_tag),
    .write_beat_data         (write_beat_data),
    .write_beat_poison       (write_beat_poison)
  );

  // CHANNELS
  assign channel_reset = {4{!nand_reset_synced_n}};

  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : g_channel
    logic [31:0] tx_word;
    logic        tx_last;
    logic        tx_valid;
    logic        tx_ready;
    logic [3:0]  tx_free_count;
    logic [4:0]  tx_sent_count;
    logic [31:0] rx_word;
    logic        rx_last;
    logic        rx_valid;
    logic        rx_ready;
    logic        rx_page_release;

    page_framer #(
      .FRAMER_INDEX (2'(k))
    ) u_framer (
      .clk                     (core_clock),
      .rst_n                   (core_rst_n),
      .scan_en                 (scan_en),
      .page_open               (page_open[k]),
      .page_kind               (page_kind),
      .page_region             (page_region),
      .page_index              (page_index[4*k +: 4]),
      .page_seq                (page_seq[32*k +: 32]),
      .manifest_words          (manifest_words),
      .manifest_complete       (manifest_complete),
      .page_open_ready         (page_open_ready[k]),
      .page_sent               (page_sent[k]),
      .line_issue              (line_issue[k]),
      .line_credit             (line_credit[k]),
      .staging_busy            (staging_busy[k]),
      .line_beat_valid         (line_beat_valid),
      .line_beat_data          (line_beat_data),
      .line_beat_index         (line_beat_index),
      .line_beat_tag           (line_beat_tag),
      .line_beat_uncorrectable (line_beat_uncorrectable),
      .restore_mode            (restore_mode),
      .rx_page_ready           (rx_page_ready[k]),
      .rx_seq                  (rx_seq[32*k +: 32]),
      .rx_region               (rx_region[16*k +: 16]),
      .rx_page_index           (rx_page_index[4*k +: 4]),
      .rx_header_ok            (rx_header_ok[k]),
      .rx_crc_ok               (rx_crc_ok[k]),
      .rx_trailer              (rx_trailer[32*k +: 32]),
      .rx_page_discard         (rx_page_discard[k]),
      .rx_page_accept          (rx_page_accept[k]),
      .rx_page_written         (rx_page_written[k]),
      .write_line_ready        (write_line_ready[k]),
      .write_line_index        (write_line_index[5*k +: 5]),
      .write_beat_request      (write_beat_request),
      .write_beat_tag          (write_beat_tag),
      .write_beat_data         (write_beat_data[128*k +: 128]),
      .write_beat_poison       (write_beat_poison[k]),
      .channel_reset           (channel_reset[k]),
      .tx_word                 (tx_word),
      .tx_last                 (tx_last),
      .tx_valid                (tx_valid),
      .tx_ready                (tx_ready),
      .tx_free_count           (tx_free_count),
      .tx_sent_count           (tx_sent_count),
      .rx_word                 (rx_word),
      .rx_last                 (rx_last),
      .rx_valid                (rx_valid),
      .rx_ready                (rx_ready),
      .rx_page_release         (rx_page_release)
    );

    channel_port u_channel (
      .clk_core        (core_clock),
      .clk_nand        (nand_clock),
      .rst_core_n      (rst_core_n),
      .rst_nand_n      (rst_nand_n),
      .channel_reset   (channel_reset[k]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .tx_word         (tx_word),
      .tx_last         (tx_last),
      .tx_valid        (tx_valid),
      .tx_ready        (tx_ready),
      .tx_free_count   (tx_free_count),
      .tx_sent_count   (tx_sent_count),
      .rx_word         (rx_word),
      .rx_last         (rx_last),
      .rx_valid        (rx_valid),
      .rx_ready        (rx_ready),
      .rx_page_release (rx_page_release),
      .ch_tx_data      (ch_tx_data[16*k +: 16]),
      .ch_tx_valid     (ch_tx_valid[k]),
      .ch_tx_last      (ch_tx_last[k]),
      .ch_tx_ready     (ch_tx_ready[k]),
      .ch_rx_data      (ch_rx_data[16*k +: 16]),
      .ch_rx_valid     (ch_rx_valid[k]),
      .ch_rx_last      (ch_rx_last[k]),
      .ch_rx_ready     (ch_rx_ready[k])
    );
  end

  // SCAN
  // The chains are stitched after placement, so the scan ports stay open here.
  assign scan_out = 16'd0;

endmodule
