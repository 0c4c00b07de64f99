// Vault and restore sequencing: power-fail filter, page groups, manifest and restore order.
module vault_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // POWER FAIL
  input  logic         power_fail,
  output logic         power_fail_filtered,

  // COMMANDS AND CONFIGURATION
  input  logic         arm,
  input  logic         clear_command,
  input  logic         restore_command,
  input  logic [31:0]  seq_base,
  input  logic [31:0]  restore_first,
  input  logic [31:0]  restore_count,
  input  logic [31:0]  restore_timeout,

  // EVENTS AND STATUS
  output logic         vault_started,
  output logic         vault_done_event,
  output logic         restore_done_event,
  output logic         restore_error_event,
  output logic         clear_done_event,
  output logic [3:0]   state,
  output logic         manifest_complete_status,
  output logic [3:0]   restore_cause,
  output logic [31:0]  pages_written,
  output logic [31:0]  first_seq,
  output logic [31:0]  last_seq,
  output logic [31:0]  restore_page,

  // TRACKER AND WALKER
  output logic         scan_start,
  output logic         scan_stop,
  input  logic         scan_done,
  input  logic         region_valid,
  input  logic [15:0]  region,
  output logic         region_take,
  output logic         clear_start,
  output logic         clear_cancel,
  input  logic         clear_finished,

  // BUDGET
  output logic         budget_start,
  output logic         check_request,
  input  logic         check_done,
  input  logic         check_pass,
  output logic         manifest_charge,

  // SEQUENCER
  output logic         dram_enter,
  output logic         dram_exit,
  input  logic         dram_ready,
  input  logic         sequencer_idle,
  output logic         group_start,
  output logic [15:0]  group_region,
  output logic [1:0]   group_bank,
  output logic [1:0]   group_framer,
  output logic         sequencer_abort,
  input  logic         group_busy,
  output logic         restore_page_open,
  output logic [1:0]   restore_framer,
  output logic [15:0]  restore_region,
  output logic [3:0]   restore_page_index,

  // FRAMERS
  output logic [3:0]   page_open,
  output logic [1:0]   page_kind,
  output logic [15:0]  page_region,
  output logic [15:0]  page_index,
  output logic [127:0] page_seq,
  output logic [127:0] manifest_words,
  output logic         manifest_complete,
  input  logic [3:0]   page_open_ready,
  input  logic [3:0]   page_sent,
  input  logic [3:0]   channel_reset,
  output logic         restore_mode,
  input  logic [3:0]   rx_page_ready,
  input  logic [127:0] rx_seq,
  input  logic [63:0]  rx_region,
  input  logic [15:0]  rx_page_index,
  input  logic [3:0]   rx_header_ok,
  input  logic [3:0]   rx_crc_ok,
  output logic [3:0]   rx_page_discard,
  output logic [3:0]   rx_page_accept,
  input  logic [3:0]   rx_page_written
);

  localparam int POWER_FAIL_FILTER = 16;

  localparam logic [3:0] STATE_IDLE          = 4'd0;
  localparam logic [3:0] STATE_CLEARING      = 4'd1;
  localparam logic [3:0] STATE_VAULT_WAIT    = 4'd2;
  localparam logic [3:0] STATE_VAULTING      = 4'd3;
  localparam logic [3:0] STATE_CLOSING       = 4'd4;
  localparam logic [3:0] STATE_VAULT_DONE    = 4'd5;
  localparam logic [3:0] STATE_RESTORING     = 4'd6;
  localparam logic [3:0] STATE_RESTORE_DONE  = 4'd7;
  localparam logic [3:0] STATE_RESTORE_ERROR = 4'd8;

  localparam logic [3:0] CAUSE_CRC      = 4'd1;
  localparam logic [3:0] CAUSE_HEADER   = 4'd2;
  localparam logic [3:0] CAUSE_SEQUENCE = 4'd3;
  localparam logic [3:0] CAUSE_MISSING  = 4'd4;

  typedef enum logic [4:0] {
    STEP_REST,
    STEP_CLEAR,
    STEP_WALK_START,
    STEP_PLAN,
    STEP_CHECK,
    STEP_ISSUE,
    STEP_REWIND,
    STEP_CLOSE,
    STEP_MANIFEST_WAIT,
    STEP_MANIFEST_OPEN,
    STEP_MANIFEST_SENT,
    STEP_ENTER,
    STEP_EXPECT,
    STEP_COMPARE_LOW,
    STEP_COMPARE_HIGH,
    STEP_DECIDE,
    STEP_GUARD,
    STEP_FINISH,
    STEP_RESTORE_REWIND,
    STEP_ERROR_DRAIN
  } step_t;

  step_t step;

  // POWER FAIL FILTER
  logic       power_fail_synced;
  logic [4:0] power_fail_count;

  sync_cell u_power_fail_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (power_fail),
    .data_out (power_fail_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_fail_count <= 5'd0;
      power_fail_filtered <= 1'b0;
    end else begin
      if (!power_fail_synced) begin
        power_fail_count <= 5'd0;
      end else if (power_fail_count != 5'(POWER_FAIL_FILTER)) begin
        power_fail_count <= power_fail_count + 5'd1;
      end
      power_fail_filtered <= power_fail_synced && power_fail_count >= 5'(POWER_FAIL_FILTER - 1);
    end
  end

  // START CONDITIONS
  logic at_rest;
  logic vault_go;
  logic any_channel_reset;

  assign at_rest = step == STEP_REST
                && (state == STATE_IDLE || state == STATE_VAULT_DONE
                    || state == STATE_RESTORE_DONE || state == STATE_RESTORE_ERROR);
  assign vault_go = power_fail_filtered && arm;
  assign any_channel_reset = |channel_reset;

  // VAULT REGISTERS
  logic [31:0] base_seq;
  logic [31:0] issue_seq;
  logic [29:0] issue_count;
  logic        issue_carry;
  logic [29:0] head_count;
  logic        head_carry;
  logic [14:0] issue_next_low;
  logic [29:0] issue_high_next;
  logic        cursor_valid;
  logic [15:0] cursor_region;
  logic [1:0]  cursor_group;
  logic [15:0] table_region [2];
  logic [1:0]  table_group [2];
  logic [1:0]  table_count;
  logic [1:0]  issued_count;
  logic [1:0]  sent_count [4];
  logic        replaying;
  logic [15:0] plan_region;
  logic [1:0]  plan_group;
  logic        plan_valid;
  logic        plan_ready;
  logic        close_truncated;
  logic [1:0]  close_byte;
  logic [31:0] close_pages;
  logic [31:0] close_last;
  logic [1:0]  manifest_framer;
  logic        head_sent;
  logic        retire;
  logic        vault_running;
  logic        rewind_pending;
  logic        rewind_due;
  logic        rewind_now;
  logic        rewind_load;
  logic        budget_close;

  assign replaying = issued_count != table_count;
  assign plan_region = replaying ? table_region[issued_count[0]] : cursor_region;
  assign plan_group = replaying ? table_group[issued_count[0]] : cursor_group;
  assign plan_valid = replaying || cursor_valid;
  assign plan_ready = dram_ready && !group_busy && issued_count <= 2'd1
                   && &page_open_ready && !any_channel_reset;
  assign manifest_framer = issue_seq[1:0];

  assign head_sent = sent_count[0] != 2'd0 && sent_count[1] != 2'd0
                  && sent_count[2] != 2'd0 && sent_count[3] != 2'd0;

  // REWIND
  // Every channel reset during a vault leads to one rewind. The walker's start step and a budget
  // check finish first, so a reset seen there is held until then. In the rewind's cycle no group
  // retires, issues or opens, and the page-sent reports of that cycle are dropped with the counts.
  assign vault_running = state == STATE_VAULT_WAIT || state == STATE_VAULTING || state == STATE_CLOSING;
  assign rewind_due = vault_running && (any_channel_reset || rewind_pending);
  assign rewind_now = rewind_due && step != STEP_REWIND && step != STEP_CHECK && step != STEP_WALK_START;
  assign rewind_load = rewind_now || (step == STEP_CHECK && check_done && rewind_due);
  assign retire = issued_count != 2'd0 && head_sent && !rewind_load;
  assign budget_close = step == STEP_CHECK && check_done && !rewind_due && !check_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_pending <= 1'b0;
    end else if (rewind_load || !vault_running) begin
      rewind_pending <= 1'b0;
    end else if (any_channel_reset && step != STEP_REWIND) begin
      rewind_pending <= 1'b1;
    end
  end

  // RESTORE REGISTERS
  logic [31:0] expect_seq;
  logic        seq_low_ones;
  logic        seq_low_zero;
  logic [31:0] expect_left;
  logic        left_low_ones;
  logic        left_low_zero;
  logic [31:0] expect_timer;
  logic        timer_borrow;
  logic        timed_out;
  logic [31:0] timeout_value;
  logic [3:0]  writing;
  logic [1:0]  expect_framer;
  logic [31:0] chosen_seq;
  logic [15:0] chosen_region;
  logic [3:0]  chosen_index;
  logic        chosen_crc_ok;
  logic        chosen_header_ok;
  logic [3:0]  byte_below;
  logic [3:0]  byte_equal;
  logic        seq_below;
  logic        seq_equal;
  logic [2:0]  rewind_left;
  logic [2:0]  rewind_amount;
  logic [1:0]  guard_count;
  logic [3:0]  error_cause;
  logic        restore_reset_now;
  logic        page_offered;

  assign expect_framer = expect_seq[1:0];
  assign page_offered = rx_page_ready[expect_framer] && !channel_reset[expect_framer] && !writing[expect_framer];
  assign restore_reset_now = any_channel_reset && state == STATE_RESTORING
                          && step != STEP_RESTORE_REWIND && step != STEP_ENTER;

  // A channel reset drops every page accepted and not yet written, so restore goes back to the
  // oldest of them. A page counts from the accept pulse, a cycle before its writing flag. Pages
  // are accepted in order, one per framer, so the oldest is found from its distance behind the
  // expected page.
  logic [3:0] unwritten;

  assign unwritten = writing | rx_page_accept;

  always_comb begin
    if (unwritten[expect_framer]) begin
      rewind_amount = 3'd4;
    end else if (unwritten[2'(expect_framer + 2'd1)]) begin
      rewind_amount = 3'd3;
    end else if (unwritten[2'(expect_framer + 2'd2)]) begin
      rewind_amount = 3'd2;
    end else if (unwritten[2'(expect_framer + 2'd3)]) begin
      rewind_amount = 3'd1;
    end else begin
      rewind_amount = 3'd0;
    end
  end

  // MAIN SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_REST;
      state <= STATE_IDLE;
      restore_cause <= 4'd0;
      close_truncated <= 1'b0;
      close_byte <= 2'd0;
      guard_count <= 2'd0;
      error_cause <= 4'd0;
      rewind_left <= 3'd0;
      vault_started <= 1'b0;
      vault_done_event <= 1'b0;
      restore_done_event <= 1'b0;
      restore_error_event <= 1'b0;
      clear_done_event <= 1'b0;
      scan_start <= 1'b0;
      scan_stop <= 1'b0;
      clear_start <= 1'b0;
      clear_cancel <= 1'b0;
      budget_start <= 1'b0;
      manifest_charge <= 1'b0;
      dram_enter <= 1'b0;
      dram_exit <= 1'b0;
      sequencer_abort <= 1'b0;
    end else begin
      vault_started <= 1'b0;
      vault_done_event <= 1'b0;
      restore_done_event <= 1'b0;
      restore_error_event <= 1'b0;
      clear_done_event <= 1'b0;
      scan_start <= 1'b0;
      scan_stop <= 1'b0;
      clear_start <= 1'b0;
      clear_cancel <= 1'b0;
      budget_start <= 1'b0;
      manifest_charge <= 1'b0;
      dram_enter <= 1'b0;
      dram_exit <= 1'b0;
      sequencer_abort <= 1'b0;

      if (rewind_load) begin
        step <= STEP_REWIND;
        state <= STATE_VAULTING;
        sequencer_abort <= 1'b1;
      end else if (restore_reset_now) begin
        step <= STEP_RESTORE_REWIND;
        rewind_left <= rewind_amount;
        sequencer_abort <= 1'b1;
      end else begin
        case (step)
          STEP_REST: begin
            if (at_rest && vault_go) begin
              step <= STEP_WALK_START;
              state <= STATE_VAULT_WAIT;
              close_truncated <= 1'b0;
              vault_started <= 1'b1;
              budget_start <= 1'b1;
              dram_enter <= 1'b1;
            end else if (at_rest && clear_command) begin
              step <= STEP_CLEAR;
              state <= STATE_CLEARING;
              clear_start <= 1'b1;
            end else if (at_rest && restore_command) begin
              step <= STEP_ENTER;
              state <= STATE_RESTORING;
              restore_cause <= 4'd0;
              dram_enter <= 1'b1;
            end
          end

          // DIRECTORY CLEAR
          STEP_CLEAR: begin
            if (clear_finished) begin
              step <= STEP_REST;
              state <= STATE_IDLE;
              clear_done_event <= 1'b1;
            end else if (power_fail_filtered) begin
              clear_cancel <= 1'b1;
            end
          end

          // VAULT
          // The walker starts on a fixed schedule, with its first read at the third edge after
          // the start edge, when every mark registered before that edge has been written.
          // Waiting for an empty tracker instead would let a stream of marks hold it off.
          STEP_WALK_START: begin
            step <= STEP_PLAN;
            state <= STATE_VAULTING;
            scan_start <= 1'b1;
          end

          // After a budget close the walker is stopped, so a rewind that finds nothing to send
          // again goes straight back to the truncated manifest.
          STEP_PLAN: begin
            if (plan_valid) begin
              if (plan_ready) begin
                step <= STEP_CHECK;
              end
            end else if (close_truncated || (!region_valid && scan_done && !scan_start)) begin
              step <= STEP_CLOSE;
              close_byte <= 2'd0;
              state <= STATE_CLOSING;
            end
          end

          // The budget unit answers every check that it starts, so a rewind waits for the answer.
          // The sequencer stops at once, or it would go on filling the framers once their reset ends.
          STEP_CHECK: begin
            if (rewind_due) begin
              sequencer_abort <= 1'b1;
            end else if (check_done) begin
              if (check_pass) begin
                step <= STEP_ISSUE;
              end else begin
                step <= STEP_CLOSE;
                close_byte <= 2'd0;
                state <= STATE_CLOSING;
                close_truncated <= 1'b1;
                scan_stop <= 1'b1;
              end
            end
          end

          STEP_ISSUE: begin
            step <= STEP_PLAN;
          end

          STEP_REWIND: begin
            if (!any_channel_reset && sequencer_idle && !sequencer_abort) begin
              step <= STEP_PLAN;
              state <= STATE_VAULTING;
            end
          end

          // MANIFEST
          STEP_CLOSE: begin
            close_byte <= close_byte + 2'd1;
            if (close_byte == 2'd3) begin
              step <= STEP_MANIFEST_WAIT;
            end
          end

          // The manifest opens only once every data page has been reported sent. Opened
          // earlier, a later clk_nand reset could drop a data page that it already counts.
          STEP_MANIFEST_WAIT: begin
            if (table_count == 2'd0 && page_open_ready[manifest_framer] && !any_channel_reset) begin
              step <= STEP_MANIFEST_OPEN;
            end
          end

          STEP_MANIFEST_OPEN: begin
            step <= STEP_MANIFEST_SENT;
            manifest_charge <= 1'b1;
          end

          STEP_MANIFEST_SENT: begin
            if (sent_count[manifest_framer] != 2'd0) begin
              step <= STEP_REST;
              state <= STATE_VAULT_DONE;
              vault_done_event <= 1'b1;
              dram_exit <= 1'b1;
            end
          end

          // RESTORE
          STEP_ENTER: begin
            if (dram_ready) begin
              step <= STEP_EXPECT;
            end
          end

          STEP_EXPECT: begin
            if (expect_left == 32'd0) begin
              step <= STEP_FINISH;
            end else if (page_offered) begin
              step <= STEP_COMPARE_LOW;
            end else if (timed_out) begin
              step <= STEP_ERROR_DRAIN;
              error_cause <= CAUSE_MISSING;
            end
          end

          STEP_COMPARE_LOW: begin
            step <= STEP_COMPARE_HIGH;
          end

          STEP_COMPARE_HIGH: begin
            step <= STEP_DECIDE;
          end

          STEP_DECIDE: begin
            if (!chosen_crc_ok || !chosen_header_ok || (!seq_below && !seq_equal)) begin
              step <= STEP_ERROR_DRAIN;
              if (!chosen_crc_ok) begin
                error_cause <= CAUSE_CRC;
              end else if (!chosen_header_ok) begin
                error_cause <= CAUSE_HEADER;
              end else begin
                error_cause <= CAUSE_SEQUENCE;
              end
            end else begin
              step <= STEP_GUARD;
              guard_count <= 2'd0;
            end
          end

          STEP_GUARD: begin
            guard_count <= guard_count + 2'd1;
            if (guard_count == 2'd1) begin
              step <= STEP_EXPECT;
            end
          end

          STEP_FINISH: begin
            if (writing == 4'd0 && sequencer_idle) begin
              step <= STEP_REST;
              state <= STATE_RESTORE_DONE;
              restore_done_event <= 1'b1;
              dram_exit <= 1'b1;
            end
          end

          // Pages accepted before the error are good, so their writes are finished first.
          STEP_ERROR_DRAIN: begin
            if (writing == 4'd0 && sequencer_idle) begin
              step <= STEP_REST;
              state <= STATE_RESTORE_ERROR;
              restore_cause <= error_cause;
              restore_error_event <= 1'b1;
              dram_exit <= 1'b1;
            end
          end

          STEP_RESTORE_REWIND: begin
            if (rewind_left != 3'd0) begin
              rewind_left <= rewind_left - 3'd1;
            end else if (!any_channel_reset && sequencer_idle && !sequencer_abort) begin
              step <= STEP_EXPECT;
            end
          end

          default: step <= STEP_REST;
        endcase
      end
    end
  end

  // GROUP ISSUE
  assign group_start = step == STEP_ISSUE && !rewind_load;
  assign group_region = plan_region;
  assign group_bank = plan_group;
  assign group_framer = issue_seq[1:0];
  assign check_request = step == STEP_CHECK;
  assign region_take = step == STEP_PLAN && !replaying && !cursor_valid && region_valid && !scan_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_valid <= 1'b0;
      cursor_region <= 16'd0;
      cursor_group <= 2'd0;
      table_count <= 2'd0;
      issued_count <= 2'd0;
      for (int slot = 0; slot < 2; slot++) begin
        table_region[slot] <= 16'd0;
        table_group[slot] <= 2'd0;
      end
      for (int framer = 0; framer < 4; framer++) begin
        sent_count[framer] <= 2'd0;
      end
    end else if (step == STEP_REST) begin
      cursor_valid <= 1'b0;
      table_count <= 2'd0;
      issued_count <= 2'd0;
      for (int framer = 0; framer < 4; framer++) begin
        sent_count[framer] <= 2'd0;
      end
    end else begin
      if (budget_close) begin
        cursor_valid <= 1'b0;
      end else if (region_take) begin
        cursor_valid <= 1'b1;
        cursor_region <= region;
        cursor_group <= 2'd0;
      end else if (group_start && !replaying) begin
        cursor_group <= cursor_group + 2'd1;
        if (cursor_group == 2'd3) begin
          cursor_valid <= 1'b0;
        end
      end

      // Pages of one framer leave in sequence order, so a send always belongs to the
      // oldest group or the manifest that still lacks one from that framer.
      for (int framer = 0; framer < 4; framer++) begin
        if (rewind_load) begin
          sent_count[framer] <= 2'd0;
        end else begin
          sent_count[framer] <= sent_count[framer] + {1'b0, page_sent[framer]} - {1'b0, retire};
        end
      end

      if (retire) begin
        table_region[0] <= table_region[1];
        table_group[0] <= table_group[1];
      end
      if (group_start && !replaying) begin
        table_region[table_count[0] ^ retire] <= plan_region;
        table_group[table_count[0] ^ retire] <= plan_group;
      end
      // A budget close also drops the groups that a rewind has not yet issued again.
      if (budget_close) begin
        table_count <= issued_count - {1'b0, retire};
      end else begin
        table_count <= table_count + {1'b0, group_start && !replaying} - {1'b0, retire};
      end
      if (rewind_load) begin
        issued_count <= 2'd0;
      end else begin
        issued_count <= issued_count + {1'b0, group_start} - {1'b0, retire};
      end
    end
  end

  // SEQUENCE NUMBERS
  // The low two bits of every number in a vault are those of the base, so the issue and
  // head numbers count groups in their upper 30 bits. Each count is stepped a half at a
  // time: the upper half takes the carry one cycle later, well before the next use.
  logic [14:0] issue_low_step;
  logic [14:0] head_low_step;
  logic        vault_begin;

  assign issue_low_step = {1'b0, issue_count[13:0]} + 15'd1;
  assign head_low_step = {1'b0, head_count[13:0]} + 15'd1;
  assign vault_begin = step == STEP_REST && at_rest && vault_go;
  assign issue_seq = {issue_count, base_seq[1:0]};

  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (vault_begin),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_seq <= 32'd0;
    end else begin
      base_seq <= seq_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 30'd0;
      issue_carry <= 1'b0;
      head_count <= 30'd0;
      head_carry <= 1'b0;
    end else begin
      if (vault_begin) begin
        issue_count <= seq_base[31:2];
        issue_carry <= 1'b0;
        head_count <= seq_base[31:2];
        head_carry <= 1'b0;
      end else begin
        if (rewind_load) begin
          issue_count <= head_count;
          issue_carry <= head_carry;
        end else if (group_start) begin
          issue_count[13:0] <= issue_low_step[13:0];
          issue_carry <= issue_low_step[14];
        end else if (issue_carry) begin
          issue_count[29:14] <= issue_count[29:14] + 16'd1;
          issue_carry <= 1'b0;
        end

        if (retire) begin
          head_count[13:0] <= head_low_step[13:0];
          head_carry <= head_low_step[14];
        end else if (head_carry) begin
          head_count[29:14] <= head_count[29:14] + 16'd1;
          head_carry <= 1'b0;
        end
      end
    end
  end

  // The number after the issue count settles two cycles after it changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_next_low <= 15'd0;
      issue_high_next <= 30'd0;
    end else begin
      issue_next_low <= issue_low_step;
      issue_high_next <= {issue_count[29:14] + {15'd0, issue_next_low[14]}, issue_next_low[13:0]};
    end
  end

  // FRAMER PAGES
  // Group pages go to framers in sequence order, so framer k takes the page whose
  // number ends in k: the first group page for k at or after the first framer, the
  // next block of four for the framers before it.
  logic manifest_open_now;

  assign manifest_open_now = step == STEP_MANIFEST_OPEN && !rewind_load;
  assign page_kind = manifest_open_now ? 2'd2 : 2'd1;
  assign page_region = manifest_open_now ? 16'd0 : plan_region;
  assign manifest_complete = !close_truncated;

  for (genvar framer = 0; framer < 4; framer++) begin : g_page
    logic [2:0]  position;
    logic [29:0] seq_high;

    assign position = 3'(framer) - {1'b0, issue_seq[1:0]};
    assign seq_high = position[2] ? issue_high_next : issue_count;
    assign page_open[framer] = group_start || (manifest_open_now && manifest_framer == 2'(framer));
    assign page_index[4*framer +: 4] = manifest_open_now ? 4'd0 : {plan_group, position[1:0]};
    assign page_seq[32*framer +: 32] = {seq_high, 2'(framer)};
  end

  // MANIFEST WORDS
  // The page count and the last sequence number are formed a byte per cycle in the four
  // cycles before the manifest opens, so that no carry runs further than a byte. Both
  // shift in from the top.
  logic       close_clk;
  logic [7:0] issue_byte;
  logic [7:0] base_byte;
  logic       pages_borrow;
  logic       last_borrow;
  logic [8:0] pages_step;
  logic [8:0] last_step;

  assign issue_byte = issue_seq[8*close_byte +: 8];
  assign base_byte = base_seq[8*close_byte +: 8];
  assign pages_step = {1'b0, issue_byte} - {1'b0, base_byte} - {8'd0, pages_borrow && close_byte != 2'd0};
  assign last_step = {1'b0, issue_byte} - {8'd0, last_borrow || close_byte == 2'd0};

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (step == STEP_CLOSE),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_borrow <= 1'b0;
      last_borrow <= 1'b0;
      close_pages <= 32'd0;
      close_last <= 32'd0;
    end else begin
      pages_borrow <= pages_step[8];
      last_borrow <= last_step[8];
      close_pages <= {pages_step[7:0], close_pages[31:8]};
      close_last <= {last_step[7:0], close_last[31:8]};
    end
  end

  assign manifest_words = {{30'd0, close_truncated, !close_truncated}, close_last, base_seq, close_pages};

  // LAST VAULT STATUS
  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (manifest_open_now),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_written <= 32'd0;
      first_seq <= 32'd0;
      last_seq <= 32'd0;
      manifest_complete_status <= 1'b0;
    end else begin
      pages_written <= close_pages;
      first_seq <= base_seq;
      last_seq <= close_last;
      manifest_complete_status <= !close_truncated;
    end
  end

  // RESTORE ORDER
  assign restore_mode = state == STATE_RESTORING;
  assign restore_page = expect_seq;

  // The expected page and the pages left step by one at a time. Flags on the low halves
  // tell in advance when the upper half must move, so both halves step in the same cycle
  // and the values read right in every cycle.
  logic restore_begin;
  logic seq_up;
  logic seq_down;
  logic left_up;
  logic left_down;

  assign restore_begin = step == STEP_REST && at_rest && !vault_go && !clear_command && restore_command;
  assign seq_up = step == STEP_DECIDE && chosen_crc_ok && chosen_header_ok && seq_equal && !restore_reset_now;
  assign seq_down = step == STEP_RESTORE_REWIND && rewind_left != 3'd0;
  assign left_up = seq_down;
  assign left_down = seq_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_seq <= 32'd0;
      seq_low_ones <= 1'b0;
      seq_low_zero <= 1'b1;
      expect_left <= 32'd0;
      left_low_ones <= 1'b0;
      left_low_zero <= 1'b1;
    end else if (restore_begin) begin
      expect_seq <= restore_first;
      seq_low_ones <= restore_first[15:0] == 16'hFFFF;
      seq_low_zero <= restore_first[15:0] == 16'h0000;
      expect_left <= restore_count;
      left_low_ones <= restore_count[15:0] == 16'hFFFF;
      left_low_zero <= restore_count[15:0] == 16'h0000;
    end else begin
      if (seq_up) begin
        expect_seq[15:0] <= expect_seq[15:0] + 16'd1;
        expect_seq[31:16] <= expect_seq[31:16] + {15'd0, seq_low_ones};
        seq_low_ones <= expect_seq[15:0] == 16'hFFFE;
        seq_low_zero <= seq_low_ones;
      end else if (seq_down) begin
        expect_seq[15:0] <= expect_seq[15:0] - 16'd1;
        expect_seq[31:16] <= expect_seq[31:16] - {15'd0, seq_low_zero};
        seq_low_ones <= seq_low_zero;
        seq_low_zero <= expect_seq[15:0] == 16'h0001;
      end
      if (left_up) begin
        expect_left[15:0] <= expect_left[15:0] + 16'd1;
        expect_left[31:16] <= expect_left[31:16] + {15'd0, left_low_ones};
        left_low_ones <= expect_left[15:0] == 16'hFFFE;
        left_low_zero <= left_low_ones;
      end else if (left_down) begin
        expect_left[15:0] <= expect_left[15:0] - 16'd1;
        expect_left[31:16] <= expect_left[31:16] - {15'd0, left_low_zero};
        left_low_ones <= left_low_zero;
        left_low_zero <= expect_left[15:0] == 16'h0001;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 4'd0;
    end else if (restore_begin || restore_reset_now) begin
      writing <= 4'd0;
    end else begin
      for (int framer = 0; framer < 4; framer++) begin
        if (rx_page_accept[framer]) begin
          writing[framer] <= 1'b1;
        end else if (rx_page_written[framer] || channel_reset[framer]) begin
          writing[framer] <= 1'b0;
        end
      end
    end
  end

  // TIMEOUT
  logic timeout_clk;

  clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (restore_begin),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_value <= 32'd0;
    end else begin
      timeout_value <= restore_timeout;
    end
  end

  // The timer is loaded whenever a page becomes the expected one and counts down while it
  // is missing. The upper half takes the borrow a cycle late, which never shows a false zero.
  logic        timer_waiting;
  logic [16:0] timer_low_step;

  assign timer_waiting = step == STEP_EXPECT || step == STEP_COMPARE_LOW || step == STEP_COMPARE_HIGH
                      || step == STEP_DECIDE || step == STEP_GUARD;
  assign timer_low_step = {1'b0, expect_timer[15:0]} - 17'd1;
  assign timed_out = timeout_value != 32'd0 && expect_timer == 32'd0 && !timer_borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_timer <= 32'd0;
      timer_borrow <= 1'b0;
    end else if (!timer_waiting || seq_up) begin
      expect_timer <= timeout_value;
      timer_borrow <= 1'b0;
    end else begin
      if (expect_timer != 32'd0 || timer_borrow) begin
        expect_timer[15:0] <= timer_low_step[15:0];
      end
      if (timer_borrow) begin
        expect_timer[31:16] <= expect_timer[31:16] - 16'd1;
      end
      timer_borrow <= (expect_timer != 32'd0 || timer_borrow) && timer_low_step[16];
    end
  end

  // PAGE CHECKS
  logic chosen_clk;

  clock_gate u_chosen_gate (
    .clk         (clk),
    .enable      (step == STEP_EXPECT),
    .test_enable (scan_en),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen_seq <= rx_seq[32*expect_framer +: 32];
    chosen_region <= rx_region[16*expect_framer +: 16];
    chosen_index <= rx_page_index[4*expect_framer +: 4];
    chosen_crc_ok <= rx_crc_ok[expect_framer];
    chosen_header_ok <= rx_header_ok[expect_framer];
  end

  // Sequence numbers wrap, so a page is below the expected one when its difference taken
  // modulo 2^32 is negative. The sign comes from the two top bits and the borrow into bit 31,
  // which is found from byte compares in the first step and combined in the second.
  logic [30:0] chosen_low;
  logic [30:0] expect_low;
  logic        borrow_high;

  assign chosen_low = chosen_seq[30:0];
  assign expect_low = expect_seq[30:0];
  assign borrow_high = byte_below[3]
                    || (byte_equal[3] && byte_below[2])
                    || (byte_equal[3] && byte_equal[2] && byte_below[1])
                    || (byte_equal[3] && byte_equal[2] && byte_equal[1] && byte_below[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_below <= 4'd0;
      byte_equal <= 4'd0;
      seq_below <= 1'b0;
      seq_equal <= 1'b0;
    end else begin
      if (step == STEP_COMPARE_LOW) begin
        for (int part = 0; part < 3; part++) begin
          byte_below[part] <= chosen_low[8*part +: 8] < expect_low[8*part +: 8];
          byte_equal[part] <= chosen_low[8*part +: 8] == expect_low[8*part +: 8];
        end
        byte_below[3] <= chosen_low[30:24] < expect_low[30:24];
        byte_equal[3] <= chosen_low[30:24] == expect_low[30:24];
      end
      if (step == STEP_COMPARE_HIGH) begin
        seq_below <= chosen_seq[31] ^ expect_seq[31] ^ borrow_high;
        seq_equal <= &byte_equal && chosen_seq[31] == expect_seq[31];
      end
    end
  end

  // RESTORE PAGE HANDLING
  logic decide_accept;
  logic decide_discard;

  // No page is accepted or discarded in the cycle in which a channel reset takes the rewind.
  assign decide_accept = step == STEP_DECIDE && chosen_crc_ok && chosen_header_ok && seq_equal && !restore_reset_now;
  assign decide_discard = step == STEP_DECIDE && chosen_crc_ok && chosen_header_ok && seq_below && !restore_reset_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_page_accept <= 4'd0;
      rx_page_discard <= 4'd0;
      restore_page_open <= 1'b0;
      restore_framer <= 2'd0;
      restore_region <= 16'd0;
      restore_page_index <= 4'd0;
    end else begin
      rx_page_accept <= decide_accept ? (4'd1 << expect_framer) : 4'd0;
      rx_page_discard <= decide_discard ? (4'd1 << expect_framer) : 4'd0;
      restore_page_open <= decide_accept;
      if (decide_accept) begin
        restore_framer <= expect_framer;
        restore_region <= chosen_region;
        restore_page_index <= chosen_index;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      open_without_room: assert ((page_open & ~page_open_ready) == 4'd0);
      table_overflow: assert (table_count <= 2'd2 && issued_count <= table_count);
    end
  end

endmodule
