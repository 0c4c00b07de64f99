// AXI4-Lite register file on clk_ctl and its crossing to the core clock.
module ctl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // AXI4-LITE
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  input  logic [11:0] ctl_araddr,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic        ctl_irq,

  // CONFIGURATION TO THE CORE
  output logic        arm,
  output logic [31:0] energy,
  output logic [31:0] reserve,
  output logic [31:0] line_cost,
  output logic [31:0] program_cost,
  output logic [31:0] seq_base,
  output logic [31:0] restore_first,
  output logic [31:0] restore_count,
  output logic [31:0] restore_timeout,
  output logic        clear_command,
  output logic        restore_command,

  // CORE STATUS
  input  logic [3:0]  core_state,
  input  logic        clear_aborted,
  input  logic        manifest_complete,
  input  logic        power_fail_filtered,
  input  logic [3:0]  restore_cause,
  input  logic [31:0] energy_left,
  input  logic [31:0] pages_written,
  input  logic [31:0] first_seq,
  input  logic [31:0] last_seq,
  input  logic [31:0] restore_page,

  // CORE EVENTS
  input  logic        vault_started,
  input  logic        vault_done_event,
  input  logic        restore_done_event,
  input  logic        restore_error_event,
  input  logic        clear_done_event,
  input  logic        mark_event,
  input  logic [1:0]  corrected_inc,
  input  logic [1:0]  uncorrectable_inc
);

  localparam logic [31:0] ID_VALUE = 32'h5645_0404;
  localparam logic [3:0]  STATE_RESTORING = 4'd6;
  localparam logic [1:0]  RESP_OKAY = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  localparam logic [4:0] REG_ID                  = 5'd0;
  localparam logic [4:0] REG_CONTROL             = 5'd1;
  localparam logic [4:0] REG_STATUS              = 5'd2;
  localparam logic [4:0] REG_IRQ_STATUS          = 5'd3;
  localparam logic [4:0] REG_IRQ_ENABLE          = 5'd4;
  localparam logic [4:0] REG_ENERGY              = 5'd5;
  localparam logic [4:0] REG_RESERVE             = 5'd6;
  localparam logic [4:0] REG_LINE_COST           = 5'd7;
  localparam logic [4:0] REG_PROGRAM_COST        = 5'd8;
  localparam logic [4:0] REG_ENERGY_LEFT         = 5'd9;
  localparam logic [4:0] REG_SEQ_BASE            = 5'd10;
  localparam logic [4:0] REG_PAGES_WRITTEN       = 5'd11;
  localparam logic [4:0] REG_FIRST_SEQ           = 5'd12;
  localparam logic [4:0] REG_LAST_SEQ            = 5'd13;
  localparam logic [4:0] REG_RESTORE_FIRST       = 5'd14;
  localparam logic [4:0] REG_RESTORE_COUNT       = 5'd15;
  localparam logic [4:0] REG_RESTORE_TIMEOUT     = 5'd16;
  localparam logic [4:0] REG_RESTORE_PAGE        = 5'd17;
  localparam logic [4:0] REG_MARK_COUNT          = 5'd18;
  localparam logic [4:0] REG_CORRECTED_COUNT     = 5'd19;
  localparam logic [4:0] REG_UNCORRECTABLE_COUNT = 5'd20;

  // CORE SIDE
  // clk_ctl is clk_core divided by two and edge-aligned, so a core flop can sample a ctl flop
  // and the reverse in one core period. A toggle from the ctl side marks the core cycle that
  // follows each ctl edge. Events of the two core cycles before a ctl edge are summed into
  // one report that the ctl side reads at that edge, so none is lost or counted twice.
  // A vault's end crosses as two one-hot bits, complete and truncated. A core reset can then
  // drop the event, but no bit clears on its own to turn a complete vault into a truncated one.
  logic       ctl_phase;
  logic       phase_seen;
  logic       first_half;
  logic       clear_level;
  logic       restore_level;
  logic       clear_seen;
  logic       restore_seen;

  logic       held_mark;
  logic [1:0] held_corrected;
  logic [1:0] held_uncorrectable;
  logic [5:0] held_flags;
  logic [5:0] event_flags;
  logic       done_complete;
  logic       done_truncated;
  logic [1:0] report_mark;
  logic [2:0] report_corrected;
  logic [2:0] report_uncorrectable;
  logic [5:0] report_flags;

  // The manifest status is loaded when the manifest page opens, ahead of the done event.
  assign done_complete = vault_done_event && manifest_complete;
  assign done_truncated = vault_done_event && !manifest_complete;
  assign event_flags = {clear_done_event, restore_error_event, restore_done_event, done_truncated, done_complete, vault_started};

  // The phase copy takes no reset so that it is right in the first cycle after a core reset.
  always_ff @(posedge clk_core) begin
    phase_seen <= ctl_phase;
  end

  assign first_half = ctl_phase != phase_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_mark <= 1'b0;
      held_corrected <= 2'd0;
      held_uncorrectable <= 2'd0;
      held_flags <= 6'd0;
      report_mark <= 2'd0;
      report_corrected <= 3'd0;
      report_uncorrectable <= 3'd0;
      report_flags <= 6'd0;
    end else if (first_half) begin
      held_mark <= 1'b0;
      held_corrected <= 2'd0;
      held_uncorrectable <= 2'd0;
      held_flags <= 6'd0;
      report_mark <= {1'b0, held_mark} + {1'b0, mark_event};
      report_corrected <= {1'b0, held_corrected} + {1'b0, corrected_inc};
      report_uncorrectable <= {1'b0, held_uncorrectable} + {1'b0, uncorrectable_inc};
      report_flags <= held_flags | event_flags;
    end else begin
      held_mark <= mark_event;
      held_corrected <= corrected_inc;
      held_uncorrectable <= uncorrectable_inc;
      held_flags <= event_flags;
    end
  end

  // Commands are held for one ctl cycle and taken on their rising edge. The edge detector
  // starts high, so a command still held when the core leaves reset is dropped.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_seen <= 1'b1;
      restore_seen <= 1'b1;
    end else begin
      clear_seen <= clear_level;
      restore_seen <= restore_level;
    end
  end

  assign clear_command = clear_level && !clear_seen;
  assign restore_command = restore_level && !restore_seen;

  // CORE RESET STATUS
  // A core flop that is low during the core reset is synchronized, rather than the reset
  // net itself. The synchronizer takes no reset, so that it still shows the core's state
  // in the first read after a clk_ctl reset.
  logic core_alive;
  logic core_running;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_cell u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_alive),
    .data_out (core_running)
  );

  // WRITE CHANNEL
  // Address and data may arrive in either order or together, and each is registered as it
  // is taken. The write takes effect at the edge after both are held, decoded from the
  // registers alone, and the response rises with it.
  logic        aw_held;
  logic        w_held;
  logic [11:2] aw_address_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        aw_clk;
  logic        w_clk;
  logic        unused_offsets;

  assign aw_take = ctl_awvalid && ctl_awready;
  assign w_take = ctl_wvalid && ctl_wready;
  assign write_fire = aw_held && w_held;
  assign aw_held_next = aw_take || (aw_held && !write_fire);
  assign w_held_next = w_take || (w_held && !write_fire);
  assign bvalid_next = write_fire || (ctl_bvalid && !ctl_bready);

  // Byte offsets within a register are ignored.
  assign unused_offsets = ^{ctl_awaddr[1:0], ctl_araddr[1:0]};

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address_q <= ctl_awaddr[11:2];
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q <= ctl_wdata;
    w_strobe_q <= ctl_wstrb;
  end

  // ADDRESS DECODE
  logic [4:0] write_index;
  logic       write_mapped;
  logic [4:0] read_index;
  logic       read_mapped;

  assign write_index = aw_address_q[6:2];
  assign write_mapped = aw_address_q[11:7] == 5'd0 && write_index <= REG_UNCORRECTABLE_COUNT;
  assign read_index = ctl_araddr[6:2];
  assign read_mapped = ctl_araddr[11:7] == 5'd0 && read_index <= REG_UNCORRECTABLE_COUNT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ctl_awready <= 1'b0;
      ctl_wready <= 1'b0;
      ctl_bvalid <= 1'b0;
      ctl_bresp <= RESP_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ctl_bvalid <= bvalid_next;
      ctl_awready <= !aw_held_next && !bvalid_next;
      ctl_wready <= !w_held_next && !bvalid_next;
      if (write_fire) begin
        ctl_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // CORE VIEW RESET
  // ARM, the commands and the configuration feed clk_core logic directly, so the clk_ctl
  // reset clears them only at clk_ctl edges, through a synchronizer of its assertion. ARM
  // and the commands clear one clk_ctl edge before the configuration, because a vault takes
  // SEQ_BASE at its start edge and the budget registers one core edge later.
  logic view_rst_n;
  logic view_rst_seen_n;
  logic config_clear;

  sync_reset u_view_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (view_rst_n)
  );

  always_ff @(posedge clk) begin
    view_rst_seen_n <= view_rst_n;
  end

  assign config_clear = !view_rst_n && !view_rst_seen_n;

  // CONFIGURATION REGISTERS
  logic        write_any_lane;
  logic [31:0] lane_mask;

  logic        write_hit;

  assign write_hit = write_fire && write_mapped;
  assign write_any_lane = w_strobe_q != 4'd0;
  assign lane_mask = {{8{w_strobe_q[3]}}, {8{w_strobe_q[2]}}, {8{w_strobe_q[1]}}, {8{w_strobe_q[0]}}};

  logic [31:0] config_value [8];
  logic [4:0]  config_index [8];

  assign config_index[0] = REG_ENERGY;
  assign config_index[1] = REG_RESERVE;
  assign config_index[2] = REG_LINE_COST;
  assign config_index[3] = REG_PROGRAM_COST;
  assign config_index[4] = REG_SEQ_BASE;
  assign config_index[5] = REG_RESTORE_FIRST;
  assign config_index[6] = REG_RESTORE_COUNT;
  assign config_index[7] = REG_RESTORE_TIMEOUT;

  for (genvar slot = 0; slot < 8; slot++) begin : g_config
    logic        config_clk;
    logic [31:0] config_hold;

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_clear || (write_hit && write_index == config_index[slot] && write_any_lane)),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (config_clear) begin
        config_hold <= 32'd0;
      end else begin
        config_hold <= (w_data_q & lane_mask) | (config_hold & ~lane_mask);
      end
    end

    assign config_value[slot] = config_hold;
  end

  assign energy = config_value[0];
  assign reserve = config_value[1];
  assign line_cost = config_value[2];
  assign program_cost = config_value[3];
  assign seq_base = config_value[4];
  assign restore_first = config_value[5];
  assign restore_count = config_value[6];
  assign restore_timeout = config_value[7];

  // REPORT FROM THE CORE
  // The report seen at the first edge after a ctl reset was formed before it, so it is skipped.
  logic       report_armed;
  logic [1:0] taken_mark;
  logic [2:0] taken_corrected;
  logic [2:0] taken_uncorrectable;
  logic [5:0] taken_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_phase <= 1'b0;
      report_armed <= 1'b0;
      taken_mark <= 2'd0;
      taken_corrected <= 3'd0;
      taken_uncorrectable <= 3'd0;
      taken_flags <= 6'd0;
    end else begin
      ctl_phase <= !ctl_phase;
      report_armed <= 1'b1;
      if (report_armed) begin
        taken_mark <= report_mark;
        taken_corrected <= report_corrected;
        taken_uncorrectable <= report_uncorrectable;
        taken_flags <= report_flags;
      end
    end
  end

  // CONTROL, COMMANDS AND INTERRUPTS
  logic       write_control;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_events;

  assign write_control = write_hit && write_index == REG_CONTROL && w_strobe_q[0];
  assign write_irq_status = write_hit && write_index == REG_IRQ_STATUS && w_strobe_q[0];
  assign write_irq_enable = write_hit && write_index == REG_IRQ_ENABLE && w_strobe_q[0];

  assign irq_events = {taken_flags[2], taken_flags[5:3], taken_flags[1] || taken_flags[2]};

  always_ff @(posedge clk) begin
    if (!view_rst_n) begin
      arm <= 1'b0;
      clear_level <= 1'b0;
      restore_level <= 1'b0;
    end else begin
      if (taken_flags[0]) begin
        arm <= 1'b0;
      end else if (write_control && !(w_data_q[0] && core_state == STATE_RESTORING)) begin
        arm <= w_data_q[0];
      end
      clear_level <= write_control && w_data_q[1];
      restore_level <= write_control && w_data_q[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      ctl_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~({5{write_irq_status}} & w_data_q[4:0])) | irq_events;
      if (write_irq_enable) begin
        irq_enable <= w_data_q[4:0];
      end
      ctl_irq <= |(irq_status & irq_enable);
    end
  end

  // EVENT COUNTERS
  // A clearing write in the cycle of an increment leaves the increment. The sum is formed
  // first and the clear chooses after it, off the adder's path.
  logic [31:0] mark_count;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] mark_sum;
  logic [31:0] corrected_sum;
  logic [31:0] uncorrectable_sum;
  logic        clear_marks;
  logic        clear_corrected;
  logic        clear_uncorrectable;

  assign mark_sum = mark_count + {30'd0, taken_mark};
  assign corrected_sum = corrected_count + {29'd0, taken_corrected};
  assign uncorrectable_sum = uncorrectable_count + {29'd0, taken_uncorrectable};

  assign clear_marks = write_hit && write_index == REG_MARK_COUNT && write_any_lane;
  assign clear_corrected = write_hit && write_index == REG_CORRECTED_COUNT && write_any_lane;
  assign clear_uncorrectable = write_hit && write_index == REG_UNCORRECTABLE_COUNT && write_any_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_count <= 32'd0;
      corrected_count <= 32'd0;
      uncorrectable_count <= 32'd0;
    end else begin
      mark_count <= clear_marks ? {30'd0, taken_mark} : mark_sum;
      corrected_count <= clear_corrected ? {29'd0, taken_corrected} : corrected_sum;
      uncorrectable_count <= clear_uncorrectable ? {29'd0, taken_uncorrectable} : uncorrectable_sum;
    end
  end

  // READ CHANNEL
  // Read data is taken on the edge that accepts the address, so a write taking effect on the
  // same edge is not yet seen.
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        ar_take;
  logic        rvalid_next;
  logic        rdata_clk;

  assign status_value = {20'd0, restore_cause, power_fail_filtered, !core_running, manifest_complete, clear_aborted, core_state};
  assign ar_take = ctl_arvalid && ctl_arready;
  assign rvalid_next = ar_take || (ctl_rvalid && !ctl_rready);

  always_comb begin
    case (read_index)
      REG_ID:                  read_value = ID_VALUE;
      REG_CONTROL:             read_value = {31'd0, arm};
      REG_STATUS:              read_value = status_value;
      REG_IRQ_STATUS:          read_value = {27'd0, irq_status};
      REG_IRQ_ENABLE:          read_value = {27'd0, irq_enable};
      REG_ENERGY:              read_value = energy;
      REG_RESERVE:             read_value = reserve;
      REG_LINE_COST:           read_value = line_cost;
      REG_PROGRAM_COST:        read_value = program_cost;
      REG_ENERGY_LEFT:         read_value = energy_left;
      REG_SEQ_BASE:            read_value = seq_base;
      REG_PAGES_WRITTEN:       read_value = pages_written;
      REG_FIRST_SEQ:           read_value = first_seq;
      REG_LAST_SEQ:            read_value = last_seq;
      REG_RESTORE_FIRST:       read_value = restore_first;
      REG_RESTORE_COUNT:       read_value = restore_count;
      REG_RESTORE_TIMEOUT:     read_value = restore_timeout;
      REG_RESTORE_PAGE:        read_value = restore_page;
      REG_MARK_COUNT:          read_value = mark_count;
      REG_CORRECTED_COUNT:     read_value = corrected_count;
      REG_UNCORRECTABLE_COUNT: read_value = uncorrectable_count;
      default:                 read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_arready <= 1'b0;
      ctl_rvalid <= 1'b0;
      ctl_rresp <= RESP_OKAY;
    end else begin
      ctl_rvalid <= rvalid_next;
      ctl_arready <= !rvalid_next;
      if (ar_take) begin
        ctl_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_rdata <= 32'd0;
    end else begin
      ctl_rdata <= read_mapped ? read_value : 32'd0;
    end
  end

endmodule
