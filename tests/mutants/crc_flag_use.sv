// Checks that vault control judges a restored page only on flags taken while that page was held.
module crc_flag_use (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         power_fail,
  input logic         arm,
  input logic         clear_command,
  input logic         restore_command,
  input logic [31:0]  seq_base,
  input logic [31:0]  restore_first,
  input logic [31:0]  restore_count,
  input logic [31:0]  restore_timeout,
  input logic         scan_done,
  input logic         region_valid,
  input logic [15:0]  region,
  input logic         clear_finished,
  input logic         check_done,
  input logic         check_pass,
  input logic         dram_ready,
  input logic         sequencer_idle,
  input logic         group_busy,
  input logic [3:0]   page_open_ready,
  input logic [3:0]   page_sent,
  input logic [3:0]   channel_reset,
  input logic [3:0]   rx_page_ready,
  input logic [127:0] rx_seq,
  input logic [63:0]  rx_region,
  input logic [15:0]  rx_page_index,
  input logic [3:0]   rx_header_ok,
  input logic [3:0]   rx_crc_ok,
  input logic [3:0]   rx_page_written
);

  // step codes of vault_control
  localparam logic [4:0] STEP_EXPECT = 5'd12;
  localparam logic [4:0] STEP_COMPARE_LOW = 5'd13;
  localparam logic [4:0] STEP_COMPARE_HIGH = 5'd14;
  localparam logic [4:0] STEP_DECIDE = 5'd15;

  vault_control u_vault (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .power_fail (power_fail), .power_fail_filtered (),
    .arm (arm), .clear_command (clear_command), .restore_command (restore_command), .seq_base (seq_base),
    .restore_first (restore_first), .restore_count (restore_count), .restore_timeout (restore_timeout),
    .vault_started (), .vault_done_event (), .restore_done_event (), .restore_error_event (),
    .clear_done_event (), .state (), .manifest_complete_status (), .restore_cause (), .pages_written (),
    .first_seq (), .last_seq (), .restore_page (), .scan_start (), .scan_stop (), .scan_done (scan_done),
    .region_valid (region_valid), .region (region), .region_take (), .clear_start (), .clear_cancel (),
    .clear_finished (clear_finished), .budget_start (), .check_request (), .check_done (check_done),
    .check_pass (check_pass), .manifest_charge (), .dram_enter (), .dram_exit (), .dram_ready (dram_ready),
    .sequencer_idle (sequencer_idle), .group_start (), .group_region (), .group_bank (), .group_framer (),
    .sequencer_abort (), .group_busy (group_busy), .restore_page_open (), .restore_framer (),
    .restore_region (), .restore_page_index (), .page_open (), .page_kind (), .page_region (), .page_index (),
    .page_seq (), .manifest_words (), .manifest_complete (), .page_open_ready (page_open_ready),
    .page_sent (page_sent), .channel_reset (channel_reset), .restore_mode (), .rx_page_ready (rx_page_ready),
    .rx_seq (rx_seq), .rx_region (rx_region), .rx_page_index (rx_page_index), .rx_header_ok (rx_header_ok),
    .rx_crc_ok (rx_crc_ok), .rx_page_discard (), .rx_page_accept (), .rx_page_written (rx_page_written)
  );

  // The flags are taken in every cycle of STEP_EXPECT, so a copy of the held bit is taken beside them.
  logic flag_held;

  always_ff @(posedge clk) begin
    if (u_vault.step == STEP_EXPECT) begin
      flag_held <= rx_page_ready[u_vault.expect_framer];
    end
  end

  // PROPERTIES
  logic first_step;

  step_history u_history (.now (32'd0), .previous (), .first_step (first_step));

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end else if (u_vault.step == STEP_COMPARE_LOW || u_vault.step == STEP_COMPARE_HIGH || u_vault.step == STEP_DECIDE) begin
      taken_while_held: assert (flag_held);
    end
  end

endmodule
