// DDR4 command sequencer for the vault reads and restore writes in DLL-off mode.
module dfi_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        dram_enter,
  input  logic        dram_exit,
  output logic        dram_ready,
  output logic        sequencer_idle,

  // VAULT GROUPS
  input  logic        group_start,
  input  logic [15:0] group_region,
  input  logic [1:0]  group_bank,
  input  logic [1:0]  group_framer,
  input  logic        sequencer_abort,
  output logic        group_busy,

  // RESTORE PAGES
  input  logic        restore_page_open,
  input  logic [1:0]  restore_framer,
  input  logic [15:0] restore_region,
  input  logic [3:0]  restore_page,

  // FRAMERS
  input  logic [3:0]  line_credit,
  output logic [3:0]  line_issue,
  input  logic [3:0]  write_line_ready,
  input  logic [19:0] write_line_index,

  // DATAPATH
  input  logic        read_busy,
  output logic        read_tag_push,
  output logic [1:0]  read_tag,
  output logic        write_beat_request,
  output logic [1:0]  write_beat_tag,

  // DFI
  output logic [17:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic [1:0]  dfi_bg,
  output logic        dfi_act_n,
  output logic        dfi_cs_n,
  output logic        dfi_cke,
  output logic        dfi_odt,
  output logic        dfi_reset_n,
  output logic        dfi_wrdata_en,
  output logic        dfi_rddata_en
);

  // TIMING IN CLOCK CYCLES
  // Gaps count from one command to the next at the command stage. Write-to-precharge
  // and write-to-read are taken from the WRITE itself: the burst ends CWL + 4 = 13 cycles
  // later, and tWR adds 2 cycles and tWTR_L 4.
  localparam int T_XS        = 28;
  localparam int T_MRD       = 8;
  localparam int T_MOD       = 24;
  localparam int T_RCD       = 2;
  localparam int T_RP        = 2;
  localparam int T_RAS       = 3;
  localparam int T_RRD       = 4;
  localparam int T_FAW       = 20;
  localparam int T_CCD_S     = 4;
  localparam int T_CCD_L     = 5;
  localparam int T_RTP       = 4;
  localparam int T_RFC       = 27;
  localparam int T_CKESR     = 4;
  localparam int T_WRITE_PRE = 15;
  localparam int T_WRITE_RD  = 17;
  localparam int T_READ_WR   = 20;
  localparam int REFRESH_DUE = 560;
  localparam int REFRESH_EARLY = 280;
  localparam int READ_DRAIN  = 32;
  localparam int WRITE_DRAIN = 12;
  localparam int WRITE_HOLD  = 7;

  typedef enum logic [1:0] {
    MODE_OFF,
    MODE_WAKE,
    MODE_READY,
    MODE_CLOSE
  } mode_t;

  typedef enum logic [1:0] {
    BANK_LOOKUP,
    BANK_MISS,
    BANK_CLOSED,
    BANK_HIT
  } bank_state_t;

  typedef enum logic [1:0] {
    REFRESH_NONE,
    REFRESH_PRECHARGE,
    REFRESH_COMMAND
  } refresh_t;

  // REQUEST REGISTERS
  mode_t       mode;
  logic [1:0]  entry_step;
  logic        close_precharged;
  logic        enter_pending;
  logic        exit_pending;
  refresh_t    refresh_phase;
  logic [9:0]  refresh_timer;
  logic        refresh_due;
  logic        refresh_early;
  logic        no_access_yet;  // no READ or WRITE loaded since CKE rose
  logic        refresh_idle;

  logic [3:0]  credit_q;
  logic [3:0]  write_ready_q;
  logic [19:0] write_index_q;

  // GAP COUNTERS
  logic [4:0]  gap_wait;
  logic [4:0]  gap_act;
  logic [4:0]  gap_pre;
  logic [5:0]  gap_read;
  logic [4:0]  gap_write;
  logic [4:0]  gap_ref;
  logic [4:0]  faw_gap [4];
  logic [1:0]  faw_oldest;
  logic [1:0]  last_column_bg;

  // ACCESS IN PROGRESS
  logic        access_valid;
  logic        access_write;
  bank_state_t access_state;
  logic [1:0]  access_bg;
  logic [1:0]  access_bank;
  logic [13:0] access_row;
  logic [9:0]  access_column;
  logic [1:0]  access_framer;

  // VAULT ROTATION
  logic        group_active;
  logic [15:0] group_region_q;
  logic [1:0]  group_bank_q;
  logic [1:0]  group_framer_q;
  logic [1:0]  rotation_page;
  logic [4:0]  rotation_line;

  // RESTORE ADDRESSES AND WRITE HOLD-OFF
  logic [15:0] restore_region_q [4];
  logic [3:0]  restore_page_q [4];
  logic [3:0]  write_mask;
  logic [2:0]  write_hold [4];
  logic [1:0]  write_pointer;

  // BANK TABLE
  logic [15:0] bank_open;
  logic [13:0] bank_row [16];

  // COMMAND STAGE
  logic        stage_cs_n;
  logic        stage_act_n;
  logic [17:0] stage_address;
  logic [1:0]  stage_bank;
  logic [1:0]  stage_bg;
  logic        stage_cke;
  logic        stage_read;
  logic        stage_write;
  logic [4:0]  read_shift;
  logic [4:0]  write_shift;

  // CHOICE OF COMMAND
  logic        issue_mrs;
  logic        issue_act;
  logic        issue_read;
  logic        issue_write;
  logic        issue_pre;
  logic        issue_prea;
  logic        issue_ref;
  logic        issue_sre;
  logic        cke_rise;
  logic        ready_enter;

  logic        faw_ok;
  logic        pre_ok;
  logic        act_ok;
  logic        ref_ok;
  logic        read_ok;
  logic        write_ok;
  logic        column_same_bg;

  logic        access_take;
  logic        load_read;
  logic        load_write;
  logic        load_access;
  logic [3:0]  write_candidates;
  logic [1:0]  write_pick;
  logic        write_pick_valid;
  logic [3:0]  bank_index;
  logic        lookup_hit;
  logic        lookup_open;

  logic [1:0]  load_bg;
  logic [1:0]  load_bank;
  logic [13:0] load_row;
  logic [9:0]  load_column;
  logic [1:0]  load_framer;
  logic [1:0]  rotation_framer;

  logic [2:0]  mrs_number;
  logic [13:0] mrs_opcode;

  // INPUT REGISTERS
  // Credits and line requests come from the framers at the far edge, so they are
  // registered here. A read for one framer is at least 16 cycles after the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'd0;
      write_ready_q <= 4'd0;
      write_index_q <= 20'd0;
    end else begin
      credit_q <= line_credit;
      write_ready_q <= write_line_ready;
      write_index_q <= write_line_index;
    end
  end

  // TIMING CHECKS
  assign faw_ok = faw_gap[faw_oldest] >= 5'(T_FAW);
  assign column_same_bg = last_column_bg == access_bg;

  assign pre_ok = gap_act >= 5'(T_RAS)
               && gap_read >= 6'(T_RTP)
               && gap_write >= 5'(T_WRITE_PRE)
               && gap_ref >= 5'(T_RFC);

  assign act_ok = gap_pre >= 5'(T_RP)
               && gap_act >= 5'(T_RRD)
               && faw_ok
               && gap_ref >= 5'(T_RFC);

  assign ref_ok = gap_pre >= 5'(T_RP) && gap_ref >= 5'(T_RFC);

  assign read_ok = gap_act >= 5'(T_RCD)
                && gap_read >= (column_same_bg ? 6'(T_CCD_L) : 6'(T_CCD_S))
                && gap_write >= 5'(T_WRITE_RD)
                && gap_ref >= 5'(T_RFC)
                && credit_q[access_framer];

  assign write_ok = gap_act >= 5'(T_RCD)
                 && gap_write >= (column_same_bg ? 5'(T_CCD_L) : 5'(T_CCD_S))
                 && gap_read >= 6'(T_READ_WR)
                 && gap_ref >= 5'(T_RFC);

  // ENTRY MODE REGISTERS
  always_comb begin
    case (entry_step)
      2'd0:    mrs_number = 3'd1;
      2'd1:    mrs_number = 3'd0;
      default: mrs_number = 3'd2;
    endcase
    mrs_opcode = (entry_step == 2'd1) ? 14'h0004 : 14'h0000;
  end

  // COMMAND CHOICE
  always_comb begin
    issue_mrs = 1'b0;
    issue_act = 1'b0;
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_pre = 1'b0;
    issue_prea = 1'b0;
    issue_ref = 1'b0;
    issue_sre = 1'b0;
    cke_rise = 1'b0;
    ready_enter = 1'b0;
    case (mode)
      MODE_OFF: begin
        cke_rise = enter_pending && gap_wait >= 5'(T_CKESR);
      end
      MODE_WAKE: begin
        if (entry_step == 2'd0) begin
          issue_mrs = gap_wait >= 5'(T_XS);
        end else if (entry_step == 2'd3) begin
          ready_enter = gap_wait >= 5'(T_MOD);
        end else begin
          issue_mrs = gap_wait >= 5'(T_MRD);
        end
      end
      MODE_READY: begin
        if (refresh_phase == REFRESH_PRECHARGE) begin
          issue_prea = pre_ok;
        end else if (refresh_phase == REFRESH_COMMAND) begin
          issue_ref = ref_ok;
        end else if (access_valid) begin
          case (access_state)
            BANK_MISS:   issue_pre = pre_ok;
            BANK_CLOSED: issue_act = act_ok;
            BANK_HIT: begin
              issue_read = !access_write && read_ok;
              issue_write = access_write && write_ok;
            end
            default: ;
          endcase
        end
      end
      MODE_CLOSE: begin
        if (!close_precharged) begin
          issue_prea = pre_ok;
        end else begin
          issue_sre = ref_ok;
        end
      end
      default: ;
    endcase
  end

  assign access_take = issue_read || issue_write;

  // NEXT ACCESS
  // Vault reads take line j of each page of the group in turn, so successive reads go
  // to different bank groups and each framer sees one line in four. Restore writes are
  // taken from whichever framer has a line staged, in turn.
  always_comb begin
    write_candidates = write_ready_q & ~write_mask;
    write_pick = write_pointer;
    write_pick_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (write_candidates[2'(write_pointer + 2'(step))]) begin
        write_pick = 2'(write_pointer + 2'(step));
        write_pick_valid = 1'b1;
      end
    end
  end

  assign rotation_framer = group_framer_q + rotation_page;
  assign load_read = group_active && !sequencer_abort && (!access_valid || access_take);
  assign load_write = !group_active && !sequencer_abort && !exit_pending && write_pick_valid
                   && mode == MODE_READY && (!access_valid || access_take);
  assign load_access = load_read || load_write;

  always_comb begin
    if (load_read) begin
      load_bg = rotation_page;
      load_bank = group_bank_q;
      load_row = group_region_q[15:2];
      load_column = {group_region_q[1:0], rotation_line, 3'b000};
      load_framer = rotation_framer;
    end else begin
      load_bg = restore_page_q[write_pick][1:0];
      load_bank = restore_page_q[write_pick][3:2];
      load_row = restore_region_q[write_pick][15:2];
      load_column = {restore_region_q[write_pick][1:0], write_index_q[5*write_pick +: 5], 3'b000};
      load_framer = write_pick;
    end
  end

  // BANK LOOKUP
  assign bank_index = {access_bg, access_bank};
  assign lookup_open = bank_open[bank_index];
  assign lookup_hit = lookup_open && bank_row[bank_index] == access_row;

  // EARLY REFRESH
  // Until the first access after CKE rises, an idle sequencer refreshes whenever the timer
  // passes REFRESH_EARLY. The first refresh among the reads is then due at least
  // REFRESH_DUE - REFRESH_EARLY cycles after they start, once the rings are ahead of their
  // streams, rather than among the first page's lines.
  assign refresh_idle = refresh_early && no_access_yet && !access_valid && !group_active && !group_start
                     && !exit_pending && !dram_exit;

  // MODE AND REFRESH STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_OFF;
      entry_step <= 2'd0;
      close_precharged <= 1'b0;
      enter_pending <= 1'b0;
      exit_pending <= 1'b0;
      refresh_phase <= REFRESH_NONE;
      refresh_timer <= 10'd0;
      refresh_due <= 1'b0;
      refresh_early <= 1'b0;
      no_access_yet <= 1'b0;
    end else begin
      if (dram_enter && (mode == MODE_OFF || exit_pending)) begin
        enter_pending <= 1'b1;
      end else if (cke_rise) begin
        enter_pending <= 1'b0;
      end

      if (dram_exit && mode != MODE_OFF) begin
        exit_pending <= 1'b1;
      end else if (issue_sre) begin
        exit_pending <= 1'b0;
      end

      case (mode)
        MODE_OFF: begin
          if (cke_rise) begin
            mode <= MODE_WAKE;
            entry_step <= 2'd0;
          end
        end
        MODE_WAKE: begin
          if (issue_mrs) begin
            entry_step <= entry_step + 2'd1;
          end
          if (ready_enter) begin
            mode <= MODE_READY;
          end
        end
        MODE_READY: begin
          if (exit_pending && !access_valid && !group_active && refresh_phase == REFRESH_NONE) begin
            mode <= MODE_CLOSE;
            close_precharged <= 1'b0;
          end
        end
        MODE_CLOSE: begin
          if (issue_prea) begin
            close_precharged <= 1'b1;
          end
          if (issue_sre) begin
            mode <= MODE_OFF;
          end
        end
        default: mode <= MODE_OFF;
      endcase

      if (cke_rise) begin
        no_access_yet <= 1'b1;
      end else if (load_access) begin
        no_access_yet <= 1'b0;
      end

      if (mode == MODE_READY && refresh_phase == REFRESH_NONE && (refresh_due || refresh_idle)) begin
        refresh_phase <= REFRESH_PRECHARGE;
      end else if (refresh_phase == REFRESH_PRECHARGE && issue_prea) begin
        refresh_phase <= REFRESH_COMMAND;
      end else if (refresh_phase == REFRESH_COMMAND && issue_ref) begin
        refresh_phase <= REFRESH_NONE;
      end

      if (cke_rise || issue_ref || mode == MODE_OFF) begin
        refresh_timer <= 10'd0;
      end else if (refresh_timer != 10'h3FF) begin
        refresh_timer <= refresh_timer + 10'd1;
      end
      refresh_due <= refresh_timer >= 10'(REFRESH_DUE) && !issue_ref;
      refresh_early <= refresh_timer >= 10'(REFRESH_EARLY) && !issue_ref;
    end
  end

  // GAP COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_wait <= 5'h1F;
      gap_act <= 5'h1F;
      gap_pre <= 5'h1F;
      gap_read <= 6'h3F;
      gap_write <= 5'h1F;
      gap_ref <= 5'h1F;
      last_column_bg <= 2'd0;
    end else begin
      if (cke_rise || issue_mrs || issue_sre) begin
        gap_wait <= 5'd1;
      end else if (gap_wait != 5'h1F) begin
        gap_wait <= gap_wait + 5'd1;
      end

      if (issue_act) begin
        gap_act <= 5'd1;
      end else if (gap_act != 5'h1F) begin
        gap_act <= gap_act + 5'd1;
      end

      if (issue_pre || issue_prea) begin
        gap_pre <= 5'd1;
      end else if (gap_pre != 5'h1F) begin
        gap_pre <= gap_pre + 5'd1;
      end

      if (issue_read) begin
        gap_read <= 6'd1;
      end else if (gap_read != 6'h3F) begin
        gap_read <= gap_read + 6'd1;
      end

      if (issue_write) begin
        gap_write <= 5'd1;
      end else if (gap_write != 5'h1F) begin
        gap_write <= gap_write + 5'd1;
      end

      if (issue_ref || issue_sre) begin
        gap_ref <= 5'd1;
      end else if (gap_ref != 5'h1F) begin
        gap_ref <= gap_ref + 5'd1;
      end

      if (access_take) begin
        last_column_bg <= access_bg;
      end
    end
  end

  // FOUR-ACTIVATE WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        faw_gap[slot] <= 5'(T_FAW);
      end
      faw_oldest <= 2'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (issue_act && faw_oldest == 2'(slot)) begin
          faw_gap[slot] <= 5'd1;
        end else if (faw_gap[slot] != 5'(T_FAW)) begin
          faw_gap[slot] <= faw_gap[slot] + 5'd1;
        end
      end
      if (issue_act) begin
        faw_oldest <= faw_oldest + 2'd1;
      end
    end
  end

  // ACCESS STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_state <= BANK_LOOKUP;
    end else begin
      if (load_access) begin
        access_valid <= 1'b1;
        access_write <= load_write;
        access_state <= BANK_LOOKUP;
      end else if (access_take || sequencer_abort) begin
        access_valid <= 1'b0;
      end else if (issue_prea) begin
        access_state <= BANK_CLOSED;
      end else begin
        case (access_state)
          BANK_LOOKUP: access_state <= lookup_hit ? BANK_HIT : (lookup_open ? BANK_MISS : BANK_CLOSED);
          BANK_MISS:   if (issue_pre) access_state <= BANK_CLOSED;
          BANK_CLOSED: if (issue_act) access_state <= BANK_HIT;
          default: ;
        endcase
      end
    end
  end

  // ACCESS ADDRESS
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (load_access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_bg <= load_bg;
    access_bank <= load_bank;
    access_row <= load_row;
    access_column <= load_column;
    access_framer <= load_framer;
  end

  // GROUP ROTATION
  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_region_q <= group_region;
    group_bank_q <= group_bank;
    group_framer_q <= group_framer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      rotation_page <= 2'd0;
      rotation_line <= 5'd0;
    end else begin
      if (sequencer_abort) begin
        group_active <= 1'b0;
      end else if (group_start) begin
        group_active <= 1'b1;
        rotation_page <= 2'd0;
        rotation_line <= 5'd0;
      end else if (load_read) begin
        rotation_page <= rotation_page + 2'd1;
        if (rotation_page == 2'd3) begin
          rotation_line <= rotation_line + 5'd1;
          if (rotation_line == 5'd31) begin
            group_active <= 1'b0;
          end
        end
      end
    end
  end

  // RESTORE ADDRESSES
  for (genvar framer = 0; framer < 4; framer++) begin : g_restore
    logic page_clk;

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (restore_page_open && restore_framer == 2'(framer)),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    logic [15:0] region_hold;
    logic [3:0]  page_hold;

    always_ff @(posedge page_clk) begin
      region_hold <= restore_region;
      page_hold <= restore_page;
    end

    assign restore_region_q[framer] = region_hold;
    assign restore_page_q[framer] = page_hold;

    // The framer drops its request after the fourth beat of the line, and that takes
    // two registers to reach here, so its request is ignored until then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_mask[framer] <= 1'b0;
        write_hold[framer] <= 3'd0;
      end else begin
        if (load_write && write_pick == 2'(framer)) begin
          write_mask[framer] <= 1'b1;
        end else if (write_hold[framer] == 3'd1) begin
          write_mask[framer] <= 1'b0;
        end else if (sequencer_abort && access_valid && access_write && !issue_write && access_framer == 2'(framer)) begin
          // An abort cancels a loaded write that never issued, so no hold count will release
          // its mask; release it here or restore never serves this framer again.
          write_mask[framer] <= 1'b0;
        end
        if (issue_write && access_framer == 2'(framer)) begin
          write_hold[framer] <= 3'(WRITE_HOLD);
        end else if (write_hold[framer] != 3'd0) begin
          write_hold[framer] <= write_hold[framer] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else if (load_write) begin
      write_pointer <= write_pick + 2'd1;
    end
  end

  // BANK TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= 16'd0;
    end else if (issue_prea) begin
      bank_open <= 16'd0;
    end else if (issue_pre) begin
      bank_open[bank_index] <= 1'b0;
    end else if (issue_act) begin
      bank_open[bank_index] <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (issue_act && bank_index == 4'(bank)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [13:0] row_hold;

    always_ff @(posedge row_clk) begin
      row_hold <= access_row;
    end

    assign bank_row[bank] = row_hold;
  end

  // COMMAND STAGE
  // One register stage sits between the choice and the port flops, so the port flops
  // are loaded from flops alone and the write beats can be requested a cycle early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_cs_n <= 1'b1;
      stage_act_n <= 1'b1;
      stage_address <= 18'd0;
      stage_bank <= 2'd0;
      stage_bg <= 2'd0;
      stage_cke <= 1'b0;
      stage_read <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_cs_n <= 1'b1;
      stage_act_n <= 1'b1;
      stage_address <= 18'd0;
      stage_bank <= 2'd0;
      stage_bg <= 2'd0;
      stage_read <= issue_read;
      stage_write <= issue_write;
      if (cke_rise) begin
        stage_cke <= 1'b1;
      end else if (issue_sre) begin
        stage_cke <= 1'b0;
      end

      if (issue_mrs) begin
        stage_cs_n <= 1'b0;
        stage_address <= {4'b0000, mrs_opcode};
        stage_bg <= {1'b0, mrs_number[2]};
        stage_bank <= mrs_number[1:0];
      end else if (issue_act) begin
        stage_cs_n <= 1'b0;
        stage_act_n <= 1'b0;
        stage_address <= {4'b0000, access_row};
        stage_bg <= access_bg;
        stage_bank <= access_bank;
      end else if (issue_read || issue_write) begin
        stage_cs_n <= 1'b0;
        stage_address <= {1'b0, 1'b1, 1'b0, issue_read, 1'b0, 1'b1, 2'b00, access_column};
        stage_bg <= access_bg;
        stage_bank <= access_bank;
      end else if (issue_pre || issue_prea) begin
        stage_cs_n <= 1'b0;
        stage_address <= {1'b0, 1'b0, 1'b1, 1'b0, 3'b000, issue_prea, 10'd0};
        stage_bg <= access_bg;
        stage_bank <= access_bank;
      end else if (issue_ref || issue_sre) begin
        stage_cs_n <= 1'b0;
        stage_address <= {1'b0, 1'b0, 1'b0, 1'b1, 14'd0};
      end
    end
  end

  // DATA ENABLE TIMING
  // The port shows a column command one cycle after the stage, and the data enables
  // cover the second to fifth cycles after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift <= 5'd0;
      write_shift <= 5'd0;
    end else begin
      read_shift <= {read_shift[3:0], stage_read};
      write_shift <= {write_shift[3:0], stage_write};
    end
  end

  // PORT FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_cs_n <= 1'b1;
      dfi_act_n <= 1'b1;
      dfi_address <= 18'd0;
      dfi_bank <= 2'd0;
      dfi_bg <= 2'd0;
      dfi_cke <= 1'b0;
      dfi_reset_n <= 1'b0;
      dfi_rddata_en <= 1'b0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_cs_n <= stage_cs_n;
      dfi_act_n <= stage_act_n;
      dfi_address <= stage_address;
      dfi_bank <= stage_bank;
      dfi_bg <= stage_bg;
      dfi_cke <= stage_cke;
      dfi_reset_n <= 1'b1;
      dfi_rddata_en <= |read_shift[4:1];
      dfi_wrdata_en <= |write_shift[4:1];
    end
  end

  assign dfi_odt = 1'b0;

  // FRAMER AND DATAPATH NOTICES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_issue <= 4'd0;
      read_tag_push <= 1'b0;
      read_tag <= 2'd0;
      write_beat_tag <= 2'd0;
    end else begin
      line_issue <= issue_read ? (4'd1 << access_framer) : 4'd0;
      read_tag_push <= issue_read;
      if (issue_read) begin
        read_tag <= access_framer;
      end
      if (issue_write) begin
        write_beat_tag <= access_framer;
      end
    end
  end

  assign write_beat_request = stage_write || (|write_shift[2:0]);

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_ready <= 1'b0;
      sequencer_idle <= 1'b1;
    end else begin
      dram_ready <= mode == MODE_READY && !exit_pending && !enter_pending && !dram_exit;
      sequencer_idle <= !group_active && !access_valid && !group_start && !load_access && !read_busy
                     && gap_read >= 6'(READ_DRAIN) && gap_write >= 5'(WRITE_DRAIN);
    end
  end

  assign group_busy = group_active || (access_valid && !access_write);

endmodule
