package vault_bench_pkg;
  import vault_model_pkg::*;
  import vault_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] ADDR_ENERGY = 12'h014;
  localparam bit [11:0] ADDR_RESERVE = 12'h018;
  localparam bit [11:0] ADDR_LINE_COST = 12'h01C;
  localparam bit [11:0] ADDR_PROGRAM_COST = 12'h020;
  localparam bit [11:0] ADDR_ENERGY_LEFT = 12'h024;
  localparam bit [11:0] ADDR_SEQ_BASE = 12'h028;
  localparam bit [11:0] ADDR_PAGES_WRITTEN = 12'h02C;
  localparam bit [11:0] ADDR_FIRST_SEQ = 12'h030;
  localparam bit [11:0] ADDR_LAST_SEQ = 12'h034;
  localparam bit [11:0] ADDR_RESTORE_FIRST = 12'h038;
  localparam bit [11:0] ADDR_RESTORE_COUNT = 12'h03C;
  localparam bit [11:0] ADDR_RESTORE_TIMEOUT = 12'h040;
  localparam bit [11:0] ADDR_RESTORE_PAGE = 12'h044;
  localparam bit [11:0] ADDR_MARK_COUNT = 12'h048;
  localparam bit [11:0] ADDR_CORRECTED_COUNT = 12'h04C;
  localparam bit [11:0] ADDR_UNCORRECTABLE_COUNT = 12'h050;

  // STATES AND FLAGS
  localparam int STATE_IDLE = 0;
  localparam int STATE_VAULT_DONE = 5;
  localparam int STATE_RESTORING = 6;
  localparam int STATE_RESTORE_DONE = 7;
  localparam int STATE_RESTORE_ERROR = 8;
  localparam bit [31:0] CONTROL_ARM = 32'h1;
  localparam bit [31:0] CONTROL_CLEAR = 32'h2;
  localparam bit [31:0] CONTROL_RESTORE = 32'h4;
  localparam bit [4:0] IRQ_VAULT_DONE = 5'b00001;
  localparam bit [4:0] IRQ_RESTORE_DONE = 5'b00010;
  localparam bit [4:0] IRQ_RESTORE_ERROR = 5'b00100;
  localparam bit [4:0] IRQ_CLEAR_DONE = 5'b01000;
  localparam bit [4:0] IRQ_VAULT_TRUNCATED = 5'b10000;
  localparam int CAUSE_CRC = 1;
  localparam int CAUSE_HEADER = 2;
  localparam int CAUSE_SEQUENCE = 3;
  localparam int CAUSE_MISSING = 4;

  // MARK QUEUE ACTIONS
  localparam int ACTION_MARK = 0;
  localparam int ACTION_IDLE = 1;
  localparam int ACTION_POWER_HIGH = 2;
  localparam int ACTION_RELEASE_CORE = 3;     // raise rst_core_n and mark in the same cycle
  localparam int ACTION_POWER_HIGH_MARK = 4;  // raise power_fail and mark in the same cycle

  typedef struct {
    int action;
    int region;
  } mark_action_t;

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } bus_request_t;

  typedef struct {
    bit [31:0] energy;
    bit [31:0] reserve;
    bit [31:0] line_cost;
    bit [31:0] program_cost;
    bit [31:0] seq_base;
  } budget_t;

  class vault_bench;

    // BENCH STATE
    virtual vault_bench_if bus;
    real core_period;
    real nand_period;
    string test_name;
    int write_order;                        // -1 draws the order of AW and W for each write
    bus_request_t write_requests [$];
    bus_request_t read_requests [$];
    int write_issued;
    int write_completed;
    int read_issued;
    int read_completed;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] read_data;
    longint write_accept_edge;
    longint write_response_edge;
    longint read_accept_edge;
    mark_action_t mark_queue [$];
    real power_fail_time;
    real dir_first_mark [int];              // region: time of its first accepted mark since the last clear
    bit dir_uncertain [int];                // regions that a stopped clear may have left set
    longint marks_accepted;
    real run_limit_ns;
    int irq_hold;                           // level that ctl_irq must keep, -1 for none
    string irq_hold_reason;

    function new(virtual vault_bench_if bus_handle);
      bus = bus_handle;
    endfunction

    // MARK DRIVER
    function void record_mark(int region);
      if (bus.rst_core_n_drive && bus.core_edges_since_release >= 2) begin
        marks_accepted++;
        if (!dir_first_mark.exists(region))
          dir_first_mark[region] = $realtime;
      end
    endfunction

    task mark_driver();
      mark_action_t action;
      forever begin
        @(posedge bus.sample_core);
        bus.mark_valid_drive = 1'b0;
        bus.mark_region_drive = 16'($urandom);
        if (mark_queue.size() != 0) begin
          action = mark_queue.pop_front();
          case (action.action)
            ACTION_MARK: begin
              bus.mark_valid_drive = 1'b1;
              bus.mark_region_drive = action.region[15:0];
              record_mark(action.region);
            end
            ACTION_POWER_HIGH: begin
              bus.power_fail_drive = 1'b1;
              power_fail_time = $realtime;
            end
            ACTION_POWER_HIGH_MARK: begin
              bus.power_fail_drive = 1'b1;
              power_fail_time = $realtime;
              bus.mark_valid_drive = 1'b1;
              bus.mark_region_drive = action.region[15:0];
              record_mark(action.region);
            end
            ACTION_RELEASE_CORE: begin
              bus.rst_core_n_drive = 1'b1;
              bus.mark_valid_drive = 1'b1;
              bus.mark_region_drive = action.region[15:0];
              record_mark(action.region);
            end
            default: ;
          endcase
        end
      end
    endtask

    // Pins written between bench edges reach the DUT through this event.
    function void pins_now();
      -> bus.pins_changed;
    endfunction

    // BASIC WAITS
    task core_cycles(input int count);
      repeat (count) @(posedge bus.sample_core);
    endtask

    task ctl_cycles(input int count);
      repeat (count) @(posedge bus.sample_ctl);
    endtask

    task nand_cycles(input int count);
      repeat (count) @(posedge bus.sample_nand);
    endtask

    task finish_bench();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
        $error("bench failed");
      end
      $finish;
    endtask

    task fatal(input string message);
      bench_fail(message);
      finish_bench();
    endtask

    // AXI4-LITE MASTER
    // One process drives the write channels and one the read channels, so that each handshake
    // is written once. A clk_ctl reset ends the transfer in flight, which then answers 3.
    task axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             output bit [1:0] response);
      int ticket;
      write_requests.push_back('{address, data, strobe});
      write_issued++;
      ticket = write_issued;
      wait (write_completed == ticket);
      response = write_response;
    endtask

    task axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
      int ticket;
      read_requests.push_back('{address, 32'd0, 4'd0});
      read_issued++;
      ticket = read_issued;
      wait (read_completed == ticket);
      data = read_data;
      response = read_response;
    endtask

    task write_master();
      bus_request_t request;
      int order;
      int waited;
      bit address_done;
      bit data_done;
      bit address_fire;
      bit data_fire;
      bit response_seen;
      bit cut;
      bit [1:0] held_response;
      forever begin
        @(posedge bus.sample_ctl);
        if (write_requests.size() == 0)
          continue;
        request = write_requests.pop_front();
        order = (write_order < 0) ? $urandom_range(2, 0) : write_order;
        if (bus.ctl_bvalid === 1'b1)
          bench_fail("ctl_bvalid high with no write outstanding");
        bus.ctl_awaddr_drive = request.address;
        bus.ctl_wdata_drive = request.data;
        bus.ctl_wstrb_drive = request.strobe;
        bus.ctl_awvalid_drive = (order != 2);
        bus.ctl_wvalid_drive = (order != 1);
        address_done = 1'b0;
        data_done = 1'b0;
        cut = 1'b0;
        waited = 0;
        while (!(address_done && data_done) && !cut) begin
          address_fire = bus.ctl_awvalid_drive && bus.ctl_awready === 1'b1;
          data_fire = bus.ctl_wvalid_drive && bus.ctl_wready === 1'b1;
          @(posedge bus.sample_ctl);
          waited++;
          if (address_fire) begin
            address_done = 1'b1;
            bus.ctl_awvalid_drive = 1'b0;
            bus.ctl_awaddr_drive = 12'($urandom);
          end
          if (data_fire) begin
            data_done = 1'b1;
            bus.ctl_wvalid_drive = 1'b0;
            bus.ctl_wdata_drive = $urandom;
          end
          if (order == 1 && address_done && !data_done)
            bus.ctl_wvalid_drive = 1'b1;
          if (order == 2 && data_done && !address_done)
            bus.ctl_awvalid_drive = 1'b1;
          cut = !bus.rst_ctl_n_drive;
          if (waited > 4000)
            fatal($sformatf("AXI write to %03h not accepted", request.address));
        end
        write_accept_edge = bus.ctl_cycle;
        bus.ctl_bready_drive = !cut && ($urandom_range(3, 0) != 0);
        response_seen = 1'b0;
        held_response = 2'b00;
        waited = 0;
        while (!(bus.ctl_bvalid === 1'b1 && bus.ctl_bready_drive) && !cut) begin
          if (response_seen && (bus.ctl_bvalid !== 1'b1 || bus.ctl_bresp !== held_response))
            bench_fail("write response dropped or changed before it was taken");
          if (bus.ctl_bvalid === 1'b1 && !response_seen) begin
            response_seen = 1'b1;
            held_response = bus.ctl_bresp;
            write_response_edge = bus.ctl_cycle;
          end
          @(posedge bus.sample_ctl);
          waited++;
          bus.ctl_bready_drive = 1'b1;
          cut = !bus.rst_ctl_n_drive;
          if (waited > 4000)
            fatal($sformatf("no write response for %03h", request.address));
        end
        if (!response_seen)
          write_response_edge = bus.ctl_cycle;
        write_response = cut ? 2'b11 : bus.ctl_bresp;
        if (!cut)
          @(posedge bus.sample_ctl);
        bus.ctl_awvalid_drive = 1'b0;
        bus.ctl_wvalid_drive = 1'b0;
        bus.ctl_bready_drive = 1'b0;
        write_completed++;
      end
    endtask

    task read_master();
      bus_request_t request;
      int waited;
      bit fire;
      bit data_seen;
      bit cut;
      bit [31:0] held_data;
      forever begin
        @(posedge bus.sample_ctl);
        if (read_requests.size() == 0)
          continue;
        request = read_requests.pop_front();
        if (bus.ctl_rvalid === 1'b1)
          bench_fail("ctl_rvalid high with no read outstanding");
        bus.ctl_araddr_drive = request.address;
        bus.ctl_arvalid_drive = 1'b1;
        waited = 0;
        fire = 1'b0;
        cut = 1'b0;
        while (!fire && !cut) begin
          fire = bus.ctl_arready === 1'b1;
          @(posedge bus.sample_ctl);
          waited++;
          cut = !bus.rst_ctl_n_drive;
          if (waited > 4000)
            fatal($sformatf("AXI read of %03h not accepted", request.address));
        end
        read_accept_edge = bus.ctl_cycle;
        bus.ctl_arvalid_drive = 1'b0;
        bus.ctl_araddr_drive = 12'($urandom);
        bus.ctl_rready_drive = !cut && ($urandom_range(3, 0) != 0);
        data_seen = 1'b0;
        held_data = '0;
        waited = 0;
        while (!(bus.ctl_rvalid === 1'b1 && bus.ctl_rready_drive) && !cut) begin
          if (data_seen && (bus.ctl_rvalid !== 1'b1 || bus.ctl_rdata !== held_data))
            bench_fail("read data dropped or changed before it was taken");
          if (bus.ctl_rvalid === 1'b1) begin
            data_seen = 1'b1;
            held_data = bus.ctl_rdata;
          end
          @(posedge bus.sample_ctl);
          waited++;
          bus.ctl_rready_drive = 1'b1;
          cut = !bus.rst_ctl_n_drive;
          if (waited > 4000)
            fatal($sformatf("no read data for %03h", request.address));
        end
        read_data = cut ? 32'd0 : bus.ctl_rdata;
        read_response = cut ? 2'b11 : bus.ctl_rresp;
        if (!cut)
          @(posedge bus.sample_ctl);
        bus.ctl_arvalid_drive = 1'b0;
        bus.ctl_rready_drive = 1'b0;
        read_completed++;
      end
    endtask

    task reg_write(input bit [11:0] address, input bit [31:0] data);
      bit [1:0] response;
      axi_write(address, data, 4'hF, response);
      if (response == 2'b11)
        bench_note($sformatf("write of %03h cut by the clk_ctl reset", address));
      else if (response !== 2'b00)
        bench_fail($sformatf("write of %03h answered %0d", address, response));
    endtask

    task reg_read(input bit [11:0] address, output bit [31:0] data);
      bit [1:0] response;
      axi_read(address, data, response);
      if (response !== 2'b00)
        bench_fail($sformatf("read of %03h answered %0d", address, response));
    endtask

    task reg_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                              input string what);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        bench_fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value,
                             expected, mask));
    endtask


    // IRQ WAIT
    // Enables the bits asked for, waits for ctl_irq, and clears what it finds.
    task wait_irq(input bit [4:0] mask, input real timeout_ns, output bit [4:0] seen);
      real deadline;
      bit [31:0] value;
      reg_write(ADDR_IRQ_ENABLE, {27'd0, mask});
      deadline = $realtime + timeout_ns;
      while (bus.ctl_irq !== 1'b1) begin
        @(posedge bus.sample_ctl);
        if ($realtime > deadline) begin
          bench_note($sformatf("READs %0d, line writes %0d, pages received %0d, beats %0d %0d %0d %0d, cke %b",
                               reads_issued, write_log.size(), received.size(), beats_taken[0], beats_taken[1],
                               beats_taken[2], beats_taken[3], bus.dfi_cke));
          reg_read(ADDR_STATUS, value);
          bench_note($sformatf("STATUS %08h", value));
          fatal($sformatf("no interrupt for IRQ bits %05b within %0.0f ns", mask, timeout_ns));
        end
      end
      reg_read(ADDR_IRQ_STATUS, value);
      seen = value[4:0] & mask;
      if (seen == 5'd0)
        bench_fail($sformatf("ctl_irq high with IRQ_STATUS %08h and enables %05b", value, mask));
      reg_write(ADDR_IRQ_STATUS, {27'd0, seen});
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
      ctl_cycles(2);
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq still high after its bit was cleared and disabled");
    endtask

    // RESETS
    task pulse_resets(input bit core_pin, input bit ctl_pin, input bit nand_pin, input int cycles);
      if (core_pin)
        bus.rst_core_n_drive = 1'b0;
      if (ctl_pin)
        bus.rst_ctl_n_drive = 1'b0;
      if (nand_pin)
        bus.rst_nand_n_drive = 1'b0;
      pins_now();
      #(cycles * core_period);
      if (core_pin)
        bus.rst_core_n_drive = 1'b1;
      if (ctl_pin)
        bus.rst_ctl_n_drive = 1'b1;
      if (nand_pin)
        bus.rst_nand_n_drive = 1'b1;
      pins_now();
    endtask

    // MARKS
    task queue_mark(input int region);
      mark_queue.push_back('{ACTION_MARK, region});
    endtask

    task queue_idle(input int cycles);
      repeat (cycles) mark_queue.push_back('{ACTION_IDLE, 0});
    endtask

    task drain_marks();
      while (mark_queue.size() != 0)
        @(posedge bus.sample_core);
      core_cycles(6);
    endtask

    function void forget_directory(bit uncertain);
      if (uncertain)
        foreach (dir_first_mark[region])
          dir_uncertain[region] = 1'b1;
      else
        dir_uncertain.delete();
      dir_first_mark.delete();
    endfunction

    // DIRECTORY CLEAR
    task clear_directory(input bit expect_abort);
      bit [4:0] seen;
      bit [31:0] status;
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != STATE_IDLE)
        bench_fail($sformatf("state %0d after a clear, expected IDLE", status[3:0]));
      if (status[4] != expect_abort)
        bench_fail($sformatf("CLEAR_ABORTED %0d after a clear, expected %0d", status[4], expect_abort));
      if (!expect_abort)
        forget_directory(1'b0);
    endtask

    // BUDGET REGISTERS
    task write_budget(input budget_t budget);
      reg_write(ADDR_ENERGY, budget.energy);
      reg_write(ADDR_RESERVE, budget.reserve);
      reg_write(ADDR_LINE_COST, budget.line_cost);
      reg_write(ADDR_PROGRAM_COST, budget.program_cost);
      reg_write(ADDR_SEQ_BASE, budget.seq_base);
    endtask

    function budget_t ample_budget(bit [31:0] seq_base);
      budget_t budget;
      budget.energy = 32'hFFFF_FFFF;
      budget.reserve = 32'd0;
      budget.line_cost = 32'd1;
      budget.program_cost = 32'd1;
      budget.seq_base = seq_base;
      return budget;
    endfunction

    // VAULT
    task start_vault(input budget_t budget, input bit clear_counters);
      write_budget(budget);
      if (clear_counters) begin
        reg_write(ADDR_CORRECTED_COUNT, 32'd0);
        reg_write(ADDR_UNCORRECTABLE_COUNT, 32'd0);
        expected_corrected = 0;
        expected_uncorrectable = 0;
      end
      read_seq_base = budget.seq_base;
      clear_sink_state();
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      mark_queue.push_back('{ACTION_POWER_HIGH, 0});
      drain_marks();
    endtask

    task wait_streams_quiet();
      longint beats_before [CHANNELS];
      bit manifest_seen;
      bit changed;
      real deadline;
      deadline = $realtime + 30000.0;
      forever begin
        manifest_seen = 1'b0;
        foreach (received[i])
          if (received[i].kind() == KIND_MANIFEST)
            manifest_seen = 1'b1;
        for (int k = 0; k < CHANNELS; k++)
          beats_before[k] = beats_taken[k];
        nand_cycles(40);
        changed = 1'b0;
        for (int k = 0; k < CHANNELS; k++)
          if (beats_taken[k] != beats_before[k])
            changed = 1'b1;
        if (manifest_seen && !changed)
          break;
        if ($realtime > deadline)
          fatal("the streams did not go quiet after the vault");
      end
    endtask

    task finish_vault(input real timeout_ns);
      bit [4:0] seen;
      wait_irq(IRQ_VAULT_DONE, timeout_ns, seen);
      after_vault_done();
    endtask

    task after_vault_done();
      if (bus.power_fail_drive) begin
        @(posedge bus.sample_core);
        bus.power_fail_drive = 1'b0;
      end
      wait_streams_quiet();
      core_cycles(4);
      if (bus.dfi_cke !== 1'b0)
        bench_fail("dfi_cke high after VAULT_DONE");
    endtask

    function bit in_list(int value, int list [$]);
      foreach (list[i])
        if (list[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // Checks every page of the last vault against the model and returns the regions dumped.
    // Marks before the cutoff must be dumped, later ones may be. must_dump and must_not_dump
    // name regions whose word the walker had or had not yet read when they were marked.
    task check_vault(input budget_t budget, input real cutoff, input bit rewinds, input bit check_counters,
                               input int must_dump [$], input int must_not_dump [$], output int dumped [$],
                               input bit check_irq = 1'b1);
      vault_page first_copy [bit [31:0]];
      vault_page manifest;
      vault_page plan [$];
      int required [$];
      int optional [$];
      bit [31:0] last_offset [CHANNELS];
      bit channel_started [CHANNELS];
      bit [31:0] pages;
      bit [31:0] energy_left;
      bit [31:0] value;
      bit [31:0] unused_left;
      int affordable;
      int available;
      bit complete;
      bit [7:0] flags;
      bit [4:0] irq;
      int known;

      dumped.delete();
      foreach (dir_first_mark[region]) begin
        if (dir_first_mark[region] < cutoff)
          required.push_back(region);
        else
          optional.push_back(region);
      end
      foreach (dir_uncertain[region])
        if (!in_list(region, required) && !in_list(region, optional))
          optional.push_back(region);
      foreach (must_dump[i])
        if (!in_list(must_dump[i], required))
          required.push_back(must_dump[i]);
      required.sort();

      // PAGES BY SEQUENCE NUMBER
      manifest = null;
      for (int k = 0; k < CHANNELS; k++)
        channel_started[k] = 1'b0;
      foreach (received[i]) begin
        vault_page page;
        bit [31:0] offset;
        page = received[i];
        offset = page.seq() - budget.seq_base;
        if (page.channel != int'(page.seq() % CHANNELS))
          bench_fail($sformatf("page %08h arrived on channel %0d", page.seq(), page.channel));
        if (channel_started[page.channel] && offset <= last_offset[page.channel] && !rewinds)
          bench_fail($sformatf("channel %0d sent page %08h after %08h", page.channel, page.seq(),
                               budget.seq_base + last_offset[page.channel]));
        channel_started[page.channel] = 1'b1;
        last_offset[page.channel] = offset;
        if (page.kind() == KIND_MANIFEST) begin
          if (manifest == null)
            manifest = page;
          else if (!rewinds)
            bench_fail("manifest sent twice");
          else if (manifest.compare(page) >= 0)
            bench_fail("two different manifests");
        end else if (first_copy.exists(offset)) begin
          if (!rewinds)
            bench_fail($sformatf("page %08h sent twice", page.seq()));
          else if (first_copy[offset].compare(page) >= 0)
            bench_fail($sformatf("copies of page %08h differ", page.seq()));
        end else begin
          first_copy[offset] = page;
        end
      end
      if (manifest == null) begin
        bench_fail("no manifest page");
        return;
      end
      pages = manifest.data_word(0);
      if (pages > 32'd65536 || pages % 4 != 0) begin
        bench_fail($sformatf("manifest counts %0d pages", pages));
        return;
      end

      // REGIONS
      for (int offset = 0; offset < int'(pages); offset += PAGES_PER_REGION) begin
        if (!first_copy.exists(offset)) begin
          bench_fail($sformatf("data page %08h missing", budget.seq_base + offset));
          return;
        end
        dumped.push_back(int'(first_copy[offset].region()));
      end
      foreach (dumped[i]) begin
        if (i > 0 && dumped[i] <= dumped[i - 1])
          bench_fail($sformatf("region %04h dumped after %04h", dumped[i], dumped[i - 1]));
        if (!in_list(dumped[i], required) && !in_list(dumped[i], optional))
          bench_fail($sformatf("region %04h dumped but never marked", dumped[i]));
        if (in_list(dumped[i], must_not_dump))
          bench_fail($sformatf("region %04h dumped though the walker had passed its word", dumped[i]));
      end
      foreach (required[i])
        if (dumped.size() != 0 && required[i] < dumped[dumped.size() - 1] && !in_list(required[i], dumped))
          bench_fail($sformatf("marked region %04h skipped", required[i]));

      // BUDGET
      flags = manifest.flags();
      complete = flags[0];
      affordable = vault_model::budget_groups(budget.energy, budget.reserve, budget.line_cost, budget.program_cost,
                                              1 << 30,
                                 unused_left);
      known = required.size();
      foreach (optional[i])
        known++;
      if (complete) begin
        foreach (required[i])
          if (!in_list(required[i], dumped))
            bench_fail($sformatf("marked region %04h not dumped", required[i]));
        if (affordable < 4 * dumped.size() && !rewinds)
          bench_fail("vault completed beyond its budget");
        available = 4 * dumped.size();
      end else begin
        if (!rewinds && int'(pages) != 4 * affordable)
          bench_fail($sformatf("truncated after %0d pages, budget allows %0d", pages, 4 * affordable));
        if (affordable >= 4 * known)
          bench_fail("vault truncated though the budget covers every marked region");
        available = 1 << 30;
      end

      // CONTENT
      vault_model::plan_vault(dumped, rewinds ? 4 * dumped.size() : available, budget.seq_base, budget.energy,
                 budget.reserve, budget.line_cost, budget.program_cost, plan, energy_left);
      foreach (plan[i]) begin
        vault_page expected;
        vault_page actual;
        bit [31:0] offset;
        int mismatch;
        expected = plan[i];
        offset = expected.seq() - budget.seq_base;
        if (expected.kind() == KIND_MANIFEST)
          actual = manifest;
        else if (first_copy.exists(offset))
          actual = first_copy[offset];
        else begin
          bench_fail($sformatf("page %08h missing", expected.seq()));
          continue;
        end
        mismatch = actual.compare(expected);
        if (mismatch >= 0)
          bench_fail($sformatf("page %08h word %0d is %08h, expected %08h", expected.seq(), mismatch,
                               actual.word[mismatch], expected.word[mismatch]));
      end
      foreach (first_copy[offset])
        if (offset >= pages)
          bench_fail($sformatf("page %08h beyond the manifest's count", budget.seq_base + offset));

      // REGISTERS
      reg_read(ADDR_STATUS, value);
      if (value[3:0] != STATE_VAULT_DONE)
        bench_fail($sformatf("state %0d after the vault", value[3:0]));
      if (value[5] != complete)
        bench_fail("STATUS.MANIFEST_COMPLETE differs from the manifest");
      reg_expect(ADDR_PAGES_WRITTEN, pages, '1, "PAGES_WRITTEN");
      reg_expect(ADDR_FIRST_SEQ, budget.seq_base, '1, "FIRST_SEQ");
      reg_expect(ADDR_LAST_SEQ, budget.seq_base + pages - 32'd1, '1, "LAST_SEQ");
      reg_expect(ADDR_CONTROL, 32'd0, 32'h1, "CONTROL.ARM after a vault");
      if (check_irq) begin
        irq = vault_model::vault_irq(complete);
        reg_read(ADDR_IRQ_STATUS, value);
        if (value[4] != irq[4])
          bench_fail($sformatf("IRQ_STATUS %08h after a vault whose manifest has complete %0d", value, complete));
        if (value[4])
          reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED});
      end
      reg_read(ADDR_ENERGY_LEFT, value);
      if (!rewinds && value !== energy_left)
        bench_fail($sformatf("ENERGY_LEFT %08h, expected %08h", value, energy_left));
      if (rewinds && value > energy_left)
        bench_fail($sformatf("ENERGY_LEFT %08h above %08h after pages were sent again", value, energy_left));
      if (check_counters) begin
        reg_expect(ADDR_CORRECTED_COUNT, expected_corrected[31:0], '1, "CORRECTED_COUNT");
        reg_expect(ADDR_UNCORRECTABLE_COUNT, expected_uncorrectable[31:0], '1, "UNCORRECTABLE_COUNT");
      end
      bench_note($sformatf("vault of %0d data pages in %0d regions checked", pages, dumped.size()));
    endtask

    task run_vault(input budget_t budget, input real timeout_ns, input bit check_counters,
                             input int must_dump [$], input int must_not_dump [$], output int dumped [$]);
      real cutoff;
      start_vault(budget, check_counters);
      cutoff = power_fail_time + 14.0 * core_period;
      finish_vault(timeout_ns);
      check_vault(budget, cutoff, 1'b0, check_counters, must_dump, must_not_dump, dumped);
    endtask

    // SCENARIOS
    function void scenario(string name);
      bench_note($sformatf("scenario %s", name));
    endfunction

    // DIRECTORY PROBE
    // The first page of a vault carries the lowest dirty region, and its header leaves long before
    // its data. A probe reads that header and then abandons the vault with a clk_core reset, which
    // keeps the directory, so that one reading takes a few microseconds instead of a whole vault.
    task probe_arm(input bit [31:0] seq_base);
      read_seq_base = seq_base;
      clear_sink_state();
      reg_write(ADDR_SEQ_BASE, seq_base);
      reg_write(ADDR_CONTROL, CONTROL_ARM);
    endtask

    // Returns the region of the first page of the vault that has just started, or -1 for a manifest.
    task probe_region(output int region);
      int channel;
      real deadline;
      channel = int'(read_seq_base % CHANNELS);
      deadline = $realtime + 60000.0;
      while (beats_taken[channel] < 3) begin
        @(posedge bus.sample_nand);
        if ($realtime > deadline)
          fatal("no page header within 60 us of a probe's power fail");
      end
      if (opening_beats[channel][1][7:0] == KIND_MANIFEST)
        region = -1;
      else
        region = int'(opening_beats[channel][2]);
      @(posedge bus.sample_core);
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      bus.power_fail_drive = 1'b0;
      pins_now();
      core_cycles(4);
      clear_sink_state();
    endtask

    task probe_directory(input bit [31:0] seq_base, output int region);
      probe_arm(seq_base);
      mark_queue.push_back('{ACTION_POWER_HIGH, 0});
      probe_region(region);
    endtask

    // POWER FAIL WITH MARKS
    // power_fail rises after bench edge e, the synchronizer output is high from edge e+2, and the
    // filter edge is e+18, at the end of the 16th cycle. Entry i of regions is registered at the
    // filter edge plus from_filter[i], and a negative region leaves that place empty.
    task power_fail_with_marks(input int regions [$], input int from_filter [$]);
      int slot;
      mark_queue.push_back('{ACTION_POWER_HIGH, 0});
      slot = 1;
      foreach (regions[i]) begin
        queue_idle(from_filter[i] + 17 - slot);
        slot = from_filter[i] + 17;
        if (regions[i] >= 0)
          queue_mark(regions[i]);
        else
          queue_idle(1);
        slot++;
      end
    endtask

    // CLEAR WITH MARKS
    // The CLEAR write and the first action leave the same bench edge, so each action keeps its
    // place relative to the command from run to run.
    task clear_with_actions(input mark_action_t actions [$], output bit aborted);
      bit [4:0] seen;
      bit [31:0] status;
      @(posedge bus.sample_ctl);
      #0.5;
      write_order = 0;
      foreach (actions[i])
        mark_queue.push_back(actions[i]);
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      write_order = -1;
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      reg_read(ADDR_STATUS, status);
      aborted = status[4];
      drain_marks();
    endtask

    // The outcomes of a clear swept across a mark (0 mark erased, 1 clear stopped, 2 mark kept)
    // must never go back, and the sweep must run from the first to the last through the middle.
    // The place of the middle depends on the command crossing, which the ports do not fix, so a
    // sweep that misses it fails rather than passing without the case.
    function void check_clear_sweep(string what, int classes [$]);
      bit stopped;
      stopped = 1'b0;
      foreach (classes[i]) begin
        if (i > 0 && classes[i] < classes[i - 1])
          bench_fail($sformatf("%s: outcome %0d at step %0d after %0d", what, classes[i], i, classes[i - 1]));
        if (classes[i] == 1)
          stopped = 1'b1;
      end
      if (!stopped)
        bench_fail($sformatf("%s: no step of the sweep stopped the clear", what));
      if (classes[0] != 0 || classes[classes.size() - 1] != 2)
        bench_fail($sformatf("%s: the sweep does not span the start of the clear", what));
    endfunction

    // VAULT CLOSED AFTER A REWIND
    // Every manifest on the streams must be the same truncated one, every page it counts must be on
    // the streams, and every whole data page must be the model's page of its number.
    task check_rewound_close(input budget_t budget, input bit [15:0] region, output int pages);
      vault_page manifest;
      vault_page expected;
      bit seen [PAGES_PER_REGION];
      int mismatch;
      manifest = null;
      pages = -1;
      foreach (seen[i])
        seen[i] = 1'b0;
      foreach (received[i]) begin
        bit [31:0] offset;
        offset = received[i].seq() - budget.seq_base;
        if (received[i].channel != int'(received[i].seq() % CHANNELS))
          bench_fail($sformatf("page %08h arrived on channel %0d", received[i].seq(), received[i].channel));
        if (received[i].kind() == KIND_MANIFEST) begin
          if (manifest == null)
            manifest = received[i];
          else if (manifest.compare(received[i]) >= 0)
            bench_fail("two manifests on the streams differ");
        end else if (offset >= PAGES_PER_REGION) begin
          bench_fail($sformatf("data page %08h beyond the region", received[i].seq()));
        end else begin
          seen[offset] = 1'b1;
          expected = vault_model::data_page(region, offset[3:0], received[i].seq());
          mismatch = received[i].compare(expected);
          if (mismatch >= 0)
            bench_fail($sformatf("page %08h word %0d is %08h, expected %08h", received[i].seq(), mismatch,
                                 received[i].word[mismatch], expected.word[mismatch]));
        end
      end
      if (manifest == null) begin
        bench_fail("no manifest page");
        return;
      end
      pages = int'(manifest.data_word(0));
      expected = vault_model::manifest_page(budget.seq_base, manifest.data_word(0), 1'b0);
      if (pages > PAGES_PER_REGION || manifest.compare(expected) >= 0)
        bench_fail($sformatf("manifest of %0d pages is not the truncated one", pages));
      for (int offset = 0; offset < pages && offset < PAGES_PER_REGION; offset++)
        if (!seen[offset])
          bench_fail($sformatf("page %08h counted by the manifest never arrived whole", budget.seq_base + offset));
      reg_expect(ADDR_STATUS, {26'd0, 1'b0, 1'b0, 4'(STATE_VAULT_DONE)}, 32'h2F, "STATUS after a rewound close");
      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, {27'd0, IRQ_VAULT_TRUNCATED},
                 "VAULT_TRUNCATED after a rewound close");
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED});
      reg_expect(ADDR_PAGES_WRITTEN, pages, '1, "PAGES_WRITTEN after a rewound close");
      reg_expect(ADDR_FIRST_SEQ, budget.seq_base, '1, "FIRST_SEQ after a rewound close");
      reg_expect(ADDR_LAST_SEQ, budget.seq_base + pages - 1, '1, "LAST_SEQ after a rewound close");
    endtask

    // MODEL CASES: MARKS AROUND THE POWER FAIL
    // A stream of marks through the filter edge must not hold off the walker, so the first page
    // of the vault must leave while the stream still runs.
    task scenario_vault_marks_stream();
      budget_t budget;
      int dumped [$];
      int none [$];
      int must_dump [$];
      int stream_region;
      int first_region;
      int spacing;
      int found;
      real start_time;
      scenario("vault_marks_stream");
      for (int variant = 0; variant < 2; variant++) begin
        clear_directory(1'b0);
        must_dump.delete();

        // every cycle to RAM 3 with a dirty region in RAM 0, or every fourth cycle to RAM 0
        if (variant == 0) begin
          first_region = vault_model::region_of(0, 3, 7);
          stream_region = vault_model::region_of(3, 5, 2);
          spacing = 1;
          queue_mark(first_region);
          drain_marks();
        end else begin
          first_region = vault_model::region_of(0, 1, 4);
          stream_region = first_region;
          spacing = 4;
        end
        must_dump.push_back(first_region);

        // one group, then a truncated close
        budget = ample_budget(32'h0040_0000 + 32'(variant));
        budget.energy = 32'(vault_model::group_need(budget.reserve, budget.line_cost, budget.program_cost));
        write_budget(budget);
        read_seq_base = budget.seq_base;
        clear_sink_state();
        reg_write(ADDR_CONTROL, CONTROL_ARM);
        for (int i = 0; i < 4000; i += spacing) begin
          queue_mark(stream_region);
          queue_idle(spacing - 1);
        end
        core_cycles(20);
        bus.power_fail_drive = 1'b1;
        power_fail_time = $realtime;
        start_time = $realtime;
        while (beats_taken[budget.seq_base % CHANNELS] < 3) begin
          @(posedge bus.sample_nand);
          if (mark_queue.size() == 0)
            fatal("the vault sent no page while the marks streamed");
        end
        bench_note($sformatf("first page %0.0f cycles after power_fail rose, %0d marks still queued",
                             ($realtime - start_time) / core_period, mark_queue.size()));
        mark_queue.delete();
        finish_vault(200000.0);
        check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, must_dump, none, dumped);
        if (dumped.size() != 1 || dumped[0] != first_region)
          bench_fail($sformatf("vault during a mark stream did not start with region %04h", first_region));

        // The budget stopped the walker, and the directory must record marks again for the next vault.
        queue_mark(vault_model::region_of(0, 0, 1));
        drain_marks();
        probe_directory(32'h0040_0100 + 32'(variant), found);
        if (found != vault_model::region_of(0, 0, 1))
          bench_fail("a mark after a vault that the budget closed was not recorded");
      end
    endtask

    // Region 0000 marked from three edges before the filter edge up to it must be dumped.
    task scenario_mark_at_power_fail(input bit [31:0] seq_base);
      int regions [$];
      int offsets [$];
      int target;
      int sentinel;
      int found;
      scenario("mark_at_power_fail");
      target = vault_model::region_of(0, 0, 0);
      sentinel = vault_model::region_of(0, 4, 0);
      write_budget(ample_budget(seq_base));
      for (int from_filter = -3; from_filter <= 0; from_filter++) begin
        clear_directory(1'b0);
        queue_mark(sentinel);
        drain_marks();
        probe_arm(seq_base);
        regions = {target};
        offsets = {from_filter};
        power_fail_with_marks(regions, offsets);
        probe_region(found);
        bench_note($sformatf("mark %0d edges from the filter edge: first region %0h", from_filter, found));
        if (found != target)
          bench_fail($sformatf("region %04h marked %0d edges from the filter edge not dumped", target, from_filter));
      end
    endtask

    // The mark registered at the filter edge is the last one written, on port 0 in the cycle
    // before the walker's first read of RAM 0 word 0, and must be dumped. Marks registered at the
    // start edge and the two edges after it are still in the pipeline or at the pin at the cut-off,
    // so they are dropped: the sentinel comes first, and a second probe must not find them either.
    task scenario_vault_mark_on_walker_word(input bit [31:0] seq_base);
      int regions [$];
      int offsets [$];
      int target;
      int sentinel;
      int found;
      scenario("vault_mark_on_walker_word");
      target = vault_model::region_of(0, 0, 0);
      sentinel = vault_model::region_of(0, 4, 0);
      write_budget(ample_budget(seq_base));
      for (int from_filter = 0; from_filter <= 3; from_filter++) begin
        clear_directory(1'b0);
        queue_mark(sentinel);
        drain_marks();
        probe_arm(seq_base);
        regions = {target};
        offsets = {from_filter};
        power_fail_with_marks(regions, offsets);
        probe_region(found);
        bench_note($sformatf("mark %0d edges after the filter edge: first region %0h", from_filter, found));
        if (from_filter == 0 && found != target)
          bench_fail("mark registered at the filter edge not dumped");
        if (from_filter > 0) begin
          if (found != sentinel)
            bench_fail($sformatf("mark registered %0d edges after the filter edge dumped", from_filter));
          probe_directory(seq_base, found);
          if (found != sentinel)
            bench_fail($sformatf("mark registered %0d edges after the filter edge kept in the directory", from_filter));
        end
      end
    endtask

    // MARK CUT-OFF
    // A mark on every cycle to RAM 2 through the power fail. Region A takes every cycle but seven:
    // regions B(-2) to B(3) are registered from two edges before the filter edge to three edges
    // after it, and region D once, long after the walker's scan is done. While the stream runs the
    // vault must finish within CUTOFF_BOUND_NS of the rise of power_fail, with A and B(-2) to B(0)
    // dumped. B(1) to B(3) are dropped, so the next vault must dump D, A and B(-2) to B(0) alone.
    // MARK_COUNT counts the dropped marks too.
    localparam real CUTOFF_BOUND_NS = 250000.0;
    localparam int CUTOFF_STREAM = 19000;     // cycles of marks after the rise, beyond the bound
    localparam int CUTOFF_LATE_MARK = 6000;   // cycle of region D after the rise

    task scenario_vault_mark_cutoff();
      budget_t budget;
      int region_a;
      int region_d;
      int region_b [6];
      int must_dump [$];
      int must_not_dump [$];
      int dumped [$];
      real cutoff;
      real start_time;
      scenario("vault_mark_cutoff");
      region_a = vault_model::region_of(2, 9'd40, 3);
      region_d = vault_model::region_of(2, 9'd10, 5);
      foreach (region_b[i])
        region_b[i] = vault_model::region_of(2, 9'(200 + i), 0);
      clear_directory(1'b0);
      reg_write(ADDR_MARK_COUNT, 32'd0);
      marks_accepted = 0;

      // stream, with entry p after the rise registered at edge p + 1 after the bench edge of the rise
      budget = ample_budget(32'h0050_0000);
      write_budget(budget);
      read_seq_base = budget.seq_base;
      clear_sink_state();
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      repeat (40) queue_mark(region_a);
      mark_queue.push_back('{ACTION_POWER_HIGH_MARK, region_a});
      for (int p = 1; p <= CUTOFF_STREAM; p++) begin
        if (p >= 15 && p <= 20)
          queue_mark(region_b[p - 15]);
        else if (p == CUTOFF_LATE_MARK)
          queue_mark(region_d);
        else
          queue_mark(region_a);
      end
      while (!bus.power_fail_drive)
        @(posedge bus.sample_core);
      start_time = $realtime;
      cutoff = power_fail_time + 14.0 * core_period;
      finish_vault(CUTOFF_BOUND_NS);
      if (mark_queue.size() == 0)
        fatal("the mark stream ended before the vault");
      bench_note($sformatf("vault done %0.1f us after power_fail rose, %0d marks still queued",
                           ($realtime - start_time) / 1000.0, mark_queue.size()));
      mark_queue.delete();
      drain_marks();
      reg_expect(ADDR_MARK_COUNT, marks_accepted[31:0], '1, "MARK_COUNT with dropped marks");

      // first vault: the marks up to the filter edge
      must_dump = {region_a, region_b[0], region_b[1], region_b[2]};
      must_not_dump = {region_b[3], region_b[4], region_b[5], region_d};
      check_vault(budget, cutoff, 1'b0, 1'b0, must_dump, must_not_dump, dumped);
      if (dumped.size() != 4)
        bench_fail($sformatf("vault through the mark stream dumped %0d regions, expected 4", dumped.size()));

      // next vault: the dropped marks are gone and the late one is kept
      for (int i = 3; i < 6; i++)
        dir_first_mark.delete(region_b[i]);
      must_dump.push_back(region_d);
      must_not_dump = {region_b[3], region_b[4], region_b[5]};
      run_vault(ample_budget(32'h0051_0000), 400000.0, 1'b0, must_dump, must_not_dump, dumped);
      if (dumped.size() != 5)
        bench_fail($sformatf("vault after the mark stream dumped %0d regions, expected 5", dumped.size()));
    endtask

    // One word marked at edges k, k+1 and k+2, the last at the filter edge, so that the walker
    // reads the word four cycles after it. Bit 0 takes each place in turn, and must be dumped.
    task scenario_mark_same_word(input bit [31:0] seq_base);
      int patterns [6][3];
      int regions [$];
      int from_filter [$];
      int found;
      scenario("mark_same_word");
      patterns = '{'{0, 9, 20}, '{9, 0, 20}, '{9, 20, 0}, '{0, -1, 20}, '{20, -1, 0}, '{0, 0, 0}};
      write_budget(ample_budget(seq_base));
      foreach (patterns[p]) begin
        clear_directory(1'b0);
        regions.delete();
        from_filter.delete();
        for (int i = 0; i < 3; i++) begin
          regions.push_back(patterns[p][i] < 0 ? -1 : int'(vault_model::region_of(0, 0, patterns[p][i])));
          from_filter.push_back(i - 2);
        end
        probe_arm(seq_base);
        power_fail_with_marks(regions, from_filter);
        probe_region(found);
        if (found != 0)
          bench_fail($sformatf("bits %0d %0d %0d of word 0: first region %0h, expected 0", patterns[p][0],
                               patterns[p][1], patterns[p][2], found));
      end
    endtask

    // MODEL CASES: MARKS AGAINST A CLEAR
    // Stale bit 0 of word 0, and a mark on bit 5 of word 0 swept across the start of the sweep.
    // Each step ends with the mark before the sweep (both bits erased), the mark on word 0 before
    // the sweep cleared it (clear stopped, both kept) or the mark after it (the mark alone kept).
    // A mark whose read meets the sweep's write of word 0 must merge into the zero.
    task scenario_clear_mark_collision(input bit [31:0] seq_base);
      mark_action_t actions [$];
      int classes [$];
      int stale;
      int marked;
      int sentinel;
      int found;
      bit aborted;
      scenario("clear_mark_collision");
      write_budget(ample_budget(seq_base));
      stale = vault_model::region_of(0, 0, 0);
      marked = vault_model::region_of(0, 0, 5);
      sentinel = vault_model::region_of(0, 8, 0);
      for (int offset = 1; offset <= 8; offset++) begin
        clear_directory(1'b0);
        queue_mark(stale);
        drain_marks();
        actions.delete();
        for (int i = 0; i < offset; i++)
          actions.push_back('{ACTION_IDLE, 0});
        actions.push_back('{ACTION_MARK, marked});
        clear_with_actions(actions, aborted);
        queue_mark(sentinel);
        drain_marks();
        probe_directory(seq_base, found);
        bench_note($sformatf("mark %0d cycles after the CLEAR write: stopped %0d, first region %0h", offset, aborted,
                             found));
        if (!aborted && found == sentinel)
          classes.push_back(0);
        else if (aborted && found == stale)
          classes.push_back(1);
        else if (!aborted && found == marked)
          classes.push_back(2);
        else begin
          bench_fail($sformatf("clear with a mark %0d cycles after the write: stopped %0d, first region %0h",
                               offset, aborted, found));
          classes.push_back(classes.size() == 0 ? 0 : classes[classes.size() - 1]);
        end
      end
      check_clear_sweep("clear_mark_collision", classes);
      forget_directory(1'b1);
    endtask

    // A mark on RAM 1 word 0 and, one cycle later, on RAM 0 word 1, swept across the start of the
    // sweep. The second mark must be kept once the sweep has started, and on a word not yet
    // cleared it stops the clear.
    task scenario_clear_abort(input bit [31:0] seq_base);
      mark_action_t actions [$];
      int classes [$];
      int first;
      int target;
      int sentinel;
      int found;
      bit aborted;
      scenario("clear_abort");
      write_budget(ample_budget(seq_base));
      first = vault_model::region_of(1, 0, 0);
      target = vault_model::region_of(0, 1, 0);
      sentinel = vault_model::region_of(0, 8, 0);
      for (int offset = 0; offset <= 8; offset++) begin
        clear_directory(1'b0);
        actions.delete();
        for (int i = 0; i < offset; i++)
          actions.push_back('{ACTION_IDLE, 0});
        actions.push_back('{ACTION_MARK, first});
        actions.push_back('{ACTION_MARK, target});
        clear_with_actions(actions, aborted);
        queue_mark(sentinel);
        drain_marks();
        probe_directory(seq_base, found);
        bench_note($sformatf("marks %0d cycles after the CLEAR write: stopped %0d, first region %0h", offset, aborted,
                             found));
        if (!aborted && found == sentinel)
          classes.push_back(0);
        else if (aborted && found == target)
          classes.push_back(1);
        else if (!aborted && found == target)
          classes.push_back(2);
        else begin
          bench_fail($sformatf("clear with marks %0d cycles after the write: stopped %0d, first region %0h",
                               offset, aborted, found));
          classes.push_back(classes.size() == 0 ? 0 : classes[classes.size() - 1]);
        end
      end
      check_clear_sweep("clear_abort", classes);
      forget_directory(1'b1);
    endtask

    // MARK AGAINST THE CLEAR COMMAND
    // Region r in RAM 0 word 100, which the sweep reaches long after it starts, is marked at a
    // stepped edge around X, the clk_ctl edge at which the CLEAR write takes effect (ctl_bvalid
    // rises). A mark's write is registered on port 0 three edges after the mark. STATUS is read at
    // X+2, which returns the state registered at X+1, so CLEARING there fixes the edge at which
    // the clk_core domain takes the clear at X+1. A later take leaves the edges from X+2 on open.
    // A write before the take must be erased by the completed clear, and a write at or after it
    // must stop the sweep and keep the bit.
    localparam int COMMAND_MARK_FIRST = -5;  // mark edges from X
    localparam int COMMAND_MARK_LAST = 1;

    function string edge_name(int from_effect);
      if (from_effect < 0)
        return $sformatf("X-%0d", -from_effect);
      return $sformatf("X+%0d", from_effect);
    endfunction

    task clear_command_trial(input int region, input int sentinel, input int delay, input bit [31:0] seq_base,
                             output int from_effect, output bit clearing, output bit aborted, output int found);
      mark_action_t actions [$];
      real effect_edge;
      real mark_edge;
      longint effect_count;
      bit [31:0] status;
      bit [4:0] seen;
      bit [1:0] response;
      effect_edge = -1.0;
      mark_edge = -1.0;
      for (int i = 0; i < delay; i++)
        actions.push_back('{ACTION_IDLE, 0});
      actions.push_back('{ACTION_MARK, region});
      @(posedge bus.sample_ctl);
      #0.5;
      write_order = 0;
      fork
        begin
          foreach (actions[i])
            mark_queue.push_back(actions[i]);
          @(posedge bus.sample_ctl);
          #0.5;
          reg_write(ADDR_CONTROL, CONTROL_CLEAR);
        end
        begin
          while (bus.ctl_bvalid !== 1'b1)
            @(posedge bus.sample_ctl);
          effect_edge = bus.last_core_edge;
          effect_count = bus.ctl_cycle;
        end
        begin
          // taken at the clk_ctl edge after the one at which the write takes effect
          ctl_cycles(3);
          #0.5;
          axi_read(ADDR_STATUS, status, response);
        end
        begin
          while (mark_edge < 0.0) begin
            @(posedge bus.clk_core);
            if (bus.mark_valid === 1'b1 && bus.mark_region === 16'(region))
              mark_edge = $realtime;
          end
        end
      join
      write_order = -1;
      if (read_accept_edge != effect_count + 1)
        fatal($sformatf("clear_command_mark: STATUS read taken %0d clk_ctl edges after the CLEAR write took effect, not 1",
                        read_accept_edge - effect_count));
      clearing = status[3:0] == 4'd1;
      from_effect = int'((mark_edge - effect_edge) / core_period);
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      reg_read(ADDR_STATUS, status);
      aborted = status[4];
      drain_marks();
      queue_mark(sentinel);
      drain_marks();
      probe_directory(seq_base, found);
    endtask

    task scenario_clear_command_mark(input bit [31:0] seq_base);
      int region;
      int sentinel;
      int from_effect;
      int found;
      int covered [int];
      int stops [$];
      bit clearing;
      bit aborted;
      scenario("clear_command_mark");
      write_budget(ample_budget(seq_base));
      region = vault_model::region_of(0, 100, 7);
      sentinel = vault_model::region_of(0, 101, 0);
      clear_directory(1'b0);
      for (int delay = 0; delay <= 8; delay++) begin
        int write_edge;
        string what;
        clear_command_trial(region, sentinel, delay, seq_base, from_effect, clearing, aborted, found);
        write_edge = from_effect + 3;
        what = $sformatf("mark registered at %s, its write on port 0 at %s, STATUS at X+2 state %s", edge_name(from_effect),
                         edge_name(write_edge), clearing ? "CLEARING" : "IDLE");
        bench_note($sformatf("clear_command_mark: %s: stopped %0d, first region %0h", what, aborted, found));
        covered[from_effect] = 1;
        stops.push_back(aborted);
        if (aborted && found != region || !aborted && found != sentinel)
          bench_fail($sformatf("clear_command_mark, %s: CLEAR_ABORTED %0d with region %04h first, neither the mark erased nor kept",
                               what, aborted, found));
        else if (write_edge <= 0 && aborted)
          bench_fail($sformatf("clear_command_mark, %s: the clear stopped, though the write came before the clear was taken",
                               what));
        else if (write_edge >= 1 && clearing && !aborted)
          bench_fail($sformatf("clear_command_mark, %s: the clear completed and erased the mark, though the write came at or after the edge at which the clear was taken, on a word not yet cleared (such a mark must stop the sweep)",
                               what));
        else if (write_edge == 1 && !clearing && aborted)
          bench_fail($sformatf("clear_command_mark, %s: the clear stopped, though it was taken after the write", what));
      end
      for (int offset = COMMAND_MARK_FIRST; offset <= COMMAND_MARK_LAST; offset++)
        if (!covered.exists(offset))
          bench_fail($sformatf("clear_command_mark: no trial with the mark at %s", edge_name(offset)));
      foreach (stops[i])
        if (i > 0 && stops[i] < stops[i - 1])
          bench_fail("clear_command_mark: a later mark was erased after an earlier one had stopped the clear");
      if (stops[0] || !stops[stops.size() - 1])
        bench_fail("clear_command_mark: the marks do not span the edge at which the clear is taken");
      forget_directory(1'b1);
      clear_directory(1'b0);
    endtask

    // MODEL CASES: THE END OF A VAULT
    // The manifest alone, held on its channel first before its first beat and then before its
    // last. The vault must stay in CLOSING with the DRAM awake until the last beat has moved.
    task scenario_vault_done_last_beat();
      scenario("vault_done_last_beat");
      for (int channel = 0; channel < CHANNELS; channel++)
        vault_done_held_manifest(channel);
    endtask

    // Each channel in turn carries the manifest, so every framer's sent detection is held to
    // the last beat.
    task vault_done_held_manifest(input int channel);
      budget_t budget;
      int dumped [$];
      int none [$];
      bit [31:0] status;
      real deadline;
      budget.energy = 32'd300;
      budget.reserve = 32'd50;
      budget.line_cost = 32'd1;
      budget.program_cost = 32'd100;
      budget.seq_base = 32'h0000_5004 + 32'(channel);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      ready_low_until[channel] = 1.0e12;
      start_vault(budget, 1'b0);
      for (int hold = 0; hold < 2; hold++) begin
        if (hold == 1) begin
          ready_low_until[channel] = 0.0;
          deadline = $realtime + 30000.0;
          while (beats_taken[channel] < PAGE_BEATS - 12) begin
            @(posedge bus.sample_nand);
            if ($realtime > deadline)
              fatal("the manifest did not move");
          end
          ready_low_until[channel] = 1.0e12;
        end
        core_cycles(300);
        if (beats_taken[channel] >= PAGE_BEATS)
          fatal("the manifest's last beat moved while its channel was to be held");
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'd4)
          bench_fail($sformatf("state %0d with the manifest held on channel %0d after %0d beats, expected CLOSING",
                               status[3:0], channel, beats_taken[channel]));
        reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_VAULT_DONE}, "VAULT_DONE before the manifest's last beat");
        if (bus.dfi_cke !== 1'b1)
          bench_fail("DRAM put into self-refresh before the manifest's last beat");
      end
      ready_low_until[channel] = 0.0;
      finish_vault(100000.0);
      check_vault(budget, power_fail_time, 1'b0, 1'b0, none, none, dumped);
      if (received.size() != 1)
        bench_fail($sformatf("%0d pages in a vault of the manifest alone", received.size()));
    endtask

    // Energy for exactly two groups and the manifest, and a clk_nand reset in the first page.
    // The group sent again is checked again, so ENERGY_LEFT never drops below RESERVE plus
    // PROGRAM_COST before the manifest, and the vault closes truncated.
    task scenario_nand_reset_budget();
      budget_t budget;
      bit [31:0] state_before;
      bit [31:0] energy_left;
      bit [31:0] state_after;
      bit [39:0] floor;
      int pages;
      int channel;
      bit reset_done;
      real deadline;
      bit [15:0] region;
      scenario("nand_reset_budget");
      region = 16'h5A5A;
      queue_mark(region);
      drain_marks();
      budget.reserve = 32'd1000;
      budget.line_cost = 32'd1;
      budget.program_cost = 32'd10;
      budget.energy = 32'(vault_model::group_need(budget.reserve, budget.line_cost, budget.program_cost)
                          + vault_model::group_cost(budget.line_cost, budget.program_cost));
      budget.seq_base = 32'h0000_F000;
      channel = int'(budget.seq_base % CHANNELS);
      floor = {8'd0, budget.reserve} + {8'd0, budget.program_cost};
      start_vault(budget, 1'b0);
      reset_done = 1'b0;
      deadline = $realtime + 200000.0;
      do begin
        if ($realtime > deadline)
          fatal("nand_reset_budget: no VAULT_DONE within 200 us of the start (a vault goes on after a clk_nand reset and closes)");
        reg_read(ADDR_STATUS, state_before);
        reg_read(ADDR_ENERGY_LEFT, energy_left);
        reg_read(ADDR_STATUS, state_after);
        if (state_before[3:0] inside {4'd2, 4'd3} && state_after[3:0] inside {4'd2, 4'd3}
            && {8'd0, energy_left} < floor)
          bench_fail($sformatf("ENERGY_LEFT %0d in state %0d, below RESERVE plus PROGRAM_COST", energy_left,
                               state_after[3:0]));
        if (state_before[3:0] >= 4'd2 && state_before[3:0] <= 4'd5 && energy_left < budget.reserve)
          bench_fail($sformatf("ENERGY_LEFT %0d below RESERVE", energy_left));
        if (!reset_done && beats_taken[channel] >= 300) begin
          @(posedge bus.sample_nand);
          pulse_resets(1'b0, 1'b0, 1'b1, 8);
          reset_done = 1'b1;
        end
      end while (state_after[3:0] != STATE_VAULT_DONE);
      if (!reset_done)
        bench_fail("the vault ended before the clk_nand reset");
      finish_vault(100000.0);
      check_rewound_close(budget, region, pages);
      if (pages != 0 && pages != 4)
        bench_fail($sformatf("manifest counts %0d pages, the budget allows the first group at most", pages));
      reg_expect(ADDR_ENERGY_LEFT, budget.reserve, '1, "ENERGY_LEFT after the rewound close");
      clear_directory(1'b0);
    endtask

    // Energy for the region's four groups and the manifest, and channel 2 held in its last page.
    // The manifest must not start. A clk_nand reset then sends the last group again, which fails
    // its check, so the one manifest is truncated after three groups.
    task scenario_nand_reset_manifest();
      budget_t budget;
      bit [31:0] status;
      int pages;
      int held;
      real deadline;
      bit [15:0] region;
      scenario("nand_reset_manifest");
      region = 16'h6B6B;
      queue_mark(region);
      drain_marks();
      budget.reserve = 32'd1000;
      budget.line_cost = 32'd1;
      budget.program_cost = 32'd10;
      budget.energy = 32'(vault_model::group_need(budget.reserve, budget.line_cost, budget.program_cost)
                          + 3 * vault_model::group_cost(budget.line_cost, budget.program_cost));
      budget.seq_base = 32'h0001_F000;
      held = 2;
      start_vault(budget, 1'b0);
      deadline = $realtime + 100000.0;
      while (beats_taken[held] < 3 * PAGE_BEATS + 400) begin
        @(posedge bus.sample_nand);
        if ($realtime > deadline)
          fatal("channel 2 did not reach its last page");
      end
      ready_low_until[held] = 1.0e12;
      while (beats_taken[0] < 4 * PAGE_BEATS || beats_taken[1] < 4 * PAGE_BEATS
             || beats_taken[3] < 4 * PAGE_BEATS) begin
        @(posedge bus.sample_nand);
        if ($realtime > deadline)
          fatal("channels 0, 1 and 3 did not finish their pages");
      end
      nand_cycles(300);
      if (beats_taken[0] != 4 * PAGE_BEATS || bus.ch_tx_valid[0] !== 1'b0)
        bench_fail("manifest started while a data page was still on channel 2");
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != 4'd3 && status[3:0] != 4'd4)
        bench_fail($sformatf("state %0d while a data page is held, expected VAULTING or CLOSING", status[3:0]));
      @(posedge bus.sample_nand);
      pulse_resets(1'b0, 1'b0, 1'b1, 8);
      ready_low_until[held] = 0.0;
      finish_vault(200000.0);
      check_rewound_close(budget, region, pages);
      if (pages != 12)
        bench_fail($sformatf("manifest counts %0d pages, expected the 12 before the group sent again", pages));
      reg_expect(ADDR_ENERGY_LEFT, budget.reserve, '1, "ENERGY_LEFT after the rewound close");
      if (partial_drops[held] == 0)
        bench_fail("the clk_nand reset cut no page on channel 2");
      clear_directory(1'b0);
    endtask

    // MODEL CASES: SEQUENCE NUMBERS ACROSS 2^32
    // A vault from SEQ_BASE 0xFFFFFFFF whose first group is sent again, so that page 0xFFFFFFFF is
    // twice on channel 3. Restore must discard the repeat while it expects page 3. Restore of the
    // pages without page 0xFFFFFFFF must stop with a sequence error at it.
    task scenario_restore_wrap();
      vault_page pages [$];
      vault_page ordered [$];
      vault_page sent [$];
      vault_page none_written [$];
      int dumped [$];
      int none [$];
      int copies;
      budget_t budget;
      real deadline;
      scenario("restore_wrap");
      clear_directory(1'b0);
      queue_mark(16'h2D2D);
      drain_marks();
      budget = ample_budget(32'hFFFF_FFFF);
      ready_low_until[0] = 1.0e12;
      start_vault(budget, 1'b0);
      deadline = $realtime + 100000.0;
      copies = 0;
      while (copies == 0) begin
        @(posedge bus.sample_nand);
        foreach (received[i])
          if (received[i].seq() == 32'hFFFF_FFFF)
            copies++;
        if ($realtime > deadline)
          fatal("page FFFFFFFF of the vault never arrived");
      end
      pulse_resets(1'b0, 1'b0, 1'b1, 8);
      ready_low_until[0] = 0.0;
      finish_vault(300000.0);
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b1, 1'b0, none, none, dumped);
      copies = 0;
      foreach (received[i])
        if (received[i].seq() == 32'hFFFF_FFFF)
          copies++;
      if (copies < 2)
        bench_fail($sformatf("page FFFFFFFF sent %0d times, expected again after the clk_nand reset", copies));

      // the first eight pages, as the flash holds them
      captured_pages(pages);
      foreach (pages[i])
        if (pages[i].seq() - budget.seq_base < 8)
          sent.push_back(pages[i]);
      unique_pages(sent, budget.seq_base, ordered);
      start_restore(budget.seq_base, 8, 32'd0);
      foreach (sent[i])
        rx_pages[sent[i].seq() % CHANNELS].push_back(sent[i]);
      finish_restore(ordered, 0, budget.seq_base + 8, 200000.0, 1'b0);

      // page 0xFFFFFFFF withheld
      build_restore_pages(16'h2E00, 32'hFFFF_FFFF, 8, 64'h8, pages);
      sent = pages[1:$];
      start_restore(32'hFFFF_FFFF, 8, 32'd20000);
      queue_restore_pages(sent);
      finish_restore(none_written, CAUSE_SEQUENCE, 32'hFFFF_FFFF, 200000.0, 1'b0);
      flush_channels();
    endtask

    // RESTORE
    function void queue_restore_pages(vault_page pages [$]);
      foreach (pages[i])
        rx_pages[pages[i].seq() % CHANNELS].push_back(pages[i]);
    endfunction

    task start_restore(input bit [31:0] first, input bit [31:0] count, input bit [31:0] timeout);
      clear_write_log();
      reg_write(ADDR_RESTORE_FIRST, first);
      reg_write(ADDR_RESTORE_COUNT, count);
      reg_write(ADDR_RESTORE_TIMEOUT, timeout);
      reg_write(ADDR_CONTROL, CONTROL_RESTORE);
    endtask

    // Waits for the end of a restore and checks every DRAM write against the pages that must be written.
    task finish_restore(input vault_page written [$], input int cause, input bit [31:0] page_number,
                                  input real timeout_ns, input bit rewrites);
      bit [4:0] seen;
      bit [31:0] status;
      vault_page by_line [bit [19:0]];
      bit [31:0] count [bit [19:0]];
      wait_irq(IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR, timeout_ns, seen);
      reg_read(ADDR_STATUS, status);
      if (cause == 0) begin
        if (seen != IRQ_RESTORE_DONE || status[3:0] != STATE_RESTORE_DONE)
          bench_fail($sformatf("restore ended in state %0d cause %0d, expected RESTORE_DONE", status[3:0],
                               status[11:8]));
      end else begin
        if (seen != IRQ_RESTORE_ERROR || status[3:0] != STATE_RESTORE_ERROR || status[11:8] != cause)
          bench_fail($sformatf("restore ended in state %0d cause %0d, expected RESTORE_ERROR cause %0d",
                               status[3:0], status[11:8], cause));
      end
      reg_expect(ADDR_RESTORE_PAGE, page_number, '1, "RESTORE_PAGE");
      core_cycles(8);
      if (bus.dfi_cke !== 1'b0)
        bench_fail("dfi_cke high after the restore ended");

      // WRITES
      foreach (written[i]) begin
        bit [19:0] key;
        key = {written[i].region(), written[i].page_index()};
        by_line[key] = written[i];
        count[key] = 32'd0;
      end
      foreach (write_log[i]) begin
        bit [19:0] key;
        vault_page page;
        int line;
        key = write_log[i].line[24:5];
        line = write_log[i].line[4:0];
        if (!by_line.exists(key)) begin
          bench_fail($sformatf("restore wrote region %04h page %0d line %0d, not a written page", key[19:4],
                               key[3:0], line));
          continue;
        end
        page = by_line[key];
        if (count[key][line] && !rewrites)
          bench_fail($sformatf("restore wrote line %0d of page %08h twice", line, page.seq()));
        count[key][line] = 1'b1;
        for (int position = 0; position < WORDS_PER_LINE; position++) begin
          bit [71:0] expected;
          expected = vault_model::restore_word(page, line, position);
          if (write_log[i].word[position] !== expected)
            bench_fail($sformatf("page %08h line %0d word %0d written as %018h, expected %018h", page.seq(), line,
                                 position, write_log[i].word[position], expected));
        end
      end
      foreach (count[key])
        if (count[key] != 32'hFFFF_FFFF)
          bench_fail($sformatf("page %08h restored with lines %08h only", by_line[key].seq(), count[key]));
      bench_note($sformatf("restore of %0d pages checked, %0d line writes", written.size(), write_log.size()));
    endtask

    // Clears a stopped restore out of the framers and the channel sources.
    task flush_channels();
      @(posedge bus.sample_core);
      bus.rst_nand_n_drive = 1'b0;
      bus.rst_core_n_drive = 1'b0;
      pins_now();
      clear_sources();
      #(8 * core_period);
      bus.rst_nand_n_drive = 1'b1;
      bus.rst_core_n_drive = 1'b1;
      pins_now();
      core_cycles(8);
    endtask

    function vault_page corrupt_page(vault_page page, int word_index, bit [31:0] flip, bit reseal);
      vault_page bad;
      bad = page.copy();
      bad.word[word_index] = bad.word[word_index] ^ flip;
      if (reseal)
        bad.seal();
      return bad;
    endfunction

    function void build_restore_pages(input bit [15:0] region, input bit [31:0] first, input int count,
                                                input bit [63:0] seed, output vault_page pages [$]);
      pages.delete();
      for (int i = 0; i < count; i++) begin
        bit [31:0] trailer;
        trailer = (i % 5 == 2) ? (32'h1 << ((7 * i) % 32)) | 32'h8000_0000 : 32'd0;
        pages.push_back(vault_model::restore_page(region + 16'(i / PAGES_PER_REGION), 4'(i), first + i, trailer, seed));
      end
    endfunction

    // Whole pages of the last vault as a flash copy holds them, in the order they arrived.
    function void captured_pages(output vault_page pages [$]);
      pages.delete();
      foreach (received[i])
        if (received[i].kind() == KIND_DATA)
          pages.push_back(received[i]);
    endfunction

    function void unique_pages(input vault_page pages [$], input bit [31:0] base,
                                        output vault_page result [$]);
      vault_page by_offset [bit [31:0]];
      result.delete();
      foreach (pages[i])
        if (!by_offset.exists(pages[i].seq() - base))
          by_offset[pages[i].seq() - base] = pages[i];
      foreach (by_offset[offset])
        result.push_back(by_offset[offset]);
    endfunction

    // BENCH START
    // Every run starts with all three resets held for the minimum length.
    task bench_start(input bit clear_first);
      bus.rst_core_n_drive = 1'b0;
      bus.rst_ctl_n_drive = 1'b0;
      bus.rst_nand_n_drive = 1'b0;
      bus.test_mode_drive = 1'b0;
      #0.2;
      pins_now();
      fork
        begin
          core_cycles(2);
          bus.checks_on = 1'b1;
          dram_checks_on = 1'b1;
        end
      join_none
      #(8.0 * core_period);
      bus.rst_core_n_drive = 1'b1;
      bus.rst_ctl_n_drive = 1'b1;
      bus.rst_nand_n_drive = 1'b1;
      pins_now();
      core_cycles(6);
      if (clear_first) begin
        clear_directory(1'b0);
        reg_write(ADDR_MARK_COUNT, 32'd0);
        marks_accepted = 0;
      end
    endtask

    // WORKLOAD
    task run_workload();
      int dumped [$];
      int none [$];
      real megabytes_per_second;
      real goal;
      bench_start(1'b1);
      // two words of RAM 1 with two regions each
      queue_mark(vault_model::region_of(1, 9'h0AA, 9));
      queue_idle(3);
      queue_mark(vault_model::region_of(1, 9'h055, 31));
      queue_idle(7);
      queue_mark(vault_model::region_of(1, 9'h0AA, 3));
      queue_mark(vault_model::region_of(1, 9'h055, 16));
      drain_marks();
      run_vault(ample_budget(32'h0000_4000), 400000.0, 1'b1, none, none, dumped);
      if (data_pages_seen < 16 * CHANNELS)
        bench_fail($sformatf("only %0d data pages in the workload", data_pages_seen));
      if (last_data_time <= first_data_time) begin
        bench_fail("no data beats timed");
      end else begin
        megabytes_per_second = 1000.0 * real'(data_pages_seen) * real'(PAGE_DATA_BYTES)
                               / (last_data_time - first_data_time);
        $display("FIGURE vault_mbps %0.1f", megabytes_per_second);
        $display("FIGURE channels %0d", CHANNELS);
        goal = vault_model::stream_goal_mbps(nand_period);
        if (megabytes_per_second / CHANNELS < goal)
          bench_fail($sformatf("%0.1f MB/s per channel, below %0.1f", megabytes_per_second / CHANNELS, goal));
      end
    endtask

    // MARKS
    task run_marks();
      bit [31:0] status;
      int dumped [$];
      int none [$];
      int must_dump [$];
      int must_not_dump [$];
      budget_t budget;
      real cutoff;
      real start_time;
      bench_start(1'b1);

      // regions: C4 word 0 bits 3 and 7; word 1 bits 0, 1, 2, 4; the last word of RAM 3
      queue_mark(16'h0003);
      queue_idle(20);
      queue_mark(16'h0021);
      queue_mark(16'h0022);
      queue_mark(16'h0021);
      queue_mark(16'h0022);
      queue_idle(3);
      queue_mark(16'h0022);
      queue_mark(16'h0022);
      queue_mark(16'h0022);
      queue_idle(10);
      drain_marks();

      // GLITCHES SHORTER THAN THE FILTER
      budget = ample_budget(32'h0001_0000);
      write_budget(budget);
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      bus.cke_seen_high = 1'b0;
      @(posedge bus.sample_core);
      bus.power_fail_drive = 1'b1;
      queue_mark(16'h0003);
      #(14.5 * core_period);
      bus.power_fail_drive = 1'b0;
      pins_now();
      core_cycles(40);
      #3.7;
      bus.power_fail_drive = 1'b1;
      pins_now();
      #5.0;
      bus.power_fail_drive = 1'b0;
      pins_now();
      core_cycles(40);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != STATE_IDLE || status[7])
        bench_fail($sformatf("STATUS %08h after power_fail glitches", status));
      reg_expect(ADDR_CONTROL, CONTROL_ARM, 32'h1, "ARM after power_fail glitches");
      if (bus.cke_seen_high)
        bench_fail("DRAM woken by a power_fail glitch");

      // VAULT WITH MARKS THROUGHOUT
      // The mark for region 0024 is in the cycle before power_fail rises.
      write_budget(budget);
      read_seq_base = budget.seq_base;
      clear_sink_state();
      queue_mark(16'h0024);
      mark_queue.push_back('{ACTION_POWER_HIGH, 0});
      while (mark_queue.size() != 0)
        @(posedge bus.sample_core);
      cutoff = power_fail_time + 14.0 * core_period;
      start_time = $realtime;
      queue_mark(16'hFFFF);
      must_dump.push_back(16'hFFFF);
      for (int i = 0; i < 400; i++) begin
        int draw;
        draw = $urandom_range(99, 0);
        if (draw < 40)
          queue_mark(16'h0007);
        else if (draw < 50)
          queue_mark(16'h0003);
        else if (draw < 55)
          queue_mark(16'h0021);
        else
          queue_idle(1);
      end
      drain_marks();
      reg_read(ADDR_STATUS, status);
      if (status[7] != 1'b1)
        bench_fail("STATUS.POWER_FAIL low while power_fail is held");
      @(posedge bus.sample_core);
      bus.power_fail_drive = 1'b0;

      // region 0020 is marked once region 0021 streams, so its word has been read
      while (!(received.size() > 0 && received[received.size() - 1].region() >= 16'h0021)) begin
        nand_cycles(50);
        if ($realtime - start_time > 400000.0)
          fatal("region 0021 never streamed");
      end
      queue_mark(16'h0020);
      must_not_dump.push_back(16'h0020);
      for (int i = 0; i < 30; i++) begin
        queue_idle(100);
        queue_mark(16'h0022);
      end
      drain_marks();
      finish_vault(600000.0);
      check_vault(budget, cutoff, 1'b0, 1'b0, must_dump, must_not_dump, dumped);

      // NEXT VAULT FINDS THE KEPT MARKS
      // Three regions fit its budget: 0003, 0007 and 0020 come first in ascending order.
      budget.energy = 32'(12 * vault_model::group_cost(budget.line_cost, budget.program_cost) + 40'd1);
      budget.seq_base = 32'h0002_0000;
      run_vault(budget, 400000.0, 1'b0, none, none, dumped);
      if (dumped.size() != 3 || dumped[0] != 16'h0003 || dumped[1] != 16'h0007 || dumped[2] != 16'h0020)
        bench_fail("the second vault did not start with regions 0003, 0007 and 0020");
      reg_expect(ADDR_MARK_COUNT, marks_accepted[31:0], '1, "MARK_COUNT");

      scenario_vault_marks_stream();
      scenario_mark_at_power_fail(32'h0003_0000);
      scenario_vault_mark_on_walker_word(32'h0003_0000);
      scenario_mark_same_word(32'h0003_0000);
      scenario_vault_mark_cutoff();
    endtask

    // BUDGET
    task budget_vault(input bit [31:0] energy, input bit [31:0] reserve, input bit [31:0] line_cost,
                                input bit [31:0] program_cost, input bit [31:0] seq_base, input int expect_pages);
      budget_t budget;
      int dumped [$];
      int none [$];
      budget.energy = energy;
      budget.reserve = reserve;
      budget.line_cost = line_cost;
      budget.program_cost = program_cost;
      budget.seq_base = seq_base;
      run_vault(budget, 300000.0, 1'b0, none, none, dumped);
      if (int'(received.size()) != expect_pages + 1)
        bench_fail($sformatf("%0d pages sent, expected %0d and the manifest", received.size(), expect_pages));
    endtask

    task run_budget();
      bit [39:0] cost;
      bit [39:0] need;
      bench_start(1'b1);
      queue_mark(vault_model::region_of(0, 9'h07F, 23));
      queue_mark(vault_model::region_of(0, 9'h07F, 8));
      drain_marks();

      // reserve below one page program
      budget_vault(32'd300, 32'd50, 32'd1, 32'd100, 32'h0000_0000, 0);
      reg_expect(ADDR_ENERGY_LEFT, 32'd200, '1, "ENERGY_LEFT after the first check failed");

      // maximum line cost closes at once
      budget_vault(32'hFFFF_FFFF, 32'd0, 32'h8000_0000, 32'd1, 32'h0000_1000, 0);

      // a need above 2^32 that a 32-bit sum would wrap
      budget_vault(32'hFFFF_FFFF, 32'hFFFF_FF00, 32'd0, 32'h80, 32'h0000_2000, 0);

      // energy exactly at the threshold of the third group, across the sequence wrap
      cost = vault_model::group_cost(32'd3, 32'd10);
      need = vault_model::group_need(32'd100, 32'd3, 32'd10);
      budget_vault(32'(2 * cost + need), 32'd100, 32'd3, 32'd10, 32'hFFFF_FFF6, 12);

      // one unit less stops after the second group
      budget_vault(32'(2 * cost + need - 1), 32'd100, 32'd3, 32'd10, 32'h7FFF_FFFF, 8);

      // every group passes, the last one at the threshold
      budget_vault(32'(7 * cost + need), 32'd100, 32'd3, 32'd10, 32'h0000_0123, 32);

      // large costs that still pass one group
      budget_vault(32'hFFFF_FFFF, 32'h1000_0000, 32'h00FF_FFFF, 32'h0FFF_FFFF, 32'h0000_3000, 4);

      scenario_vault_done_last_beat();
    endtask

    // RESTORE
    task run_restore();
      vault_page pages [$];
      vault_page sent [$];
      vault_page bad [$];
      bit [31:0] status;
      int dumped [$];
      int none [$];
      int poisoned_lines;
      budget_t budget;
      bench_start(1'b1);

      // FULL RATE, ONE WHOLE REGION
      build_restore_pages(16'h8310, 32'h0000_0200, 16, 64'h0BAD_CAFE_0000_0001, pages);
      start_restore(32'h0000_0200, 16, 32'd0);
      queue_restore_pages(pages);
      core_cycles(300);
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      reg_expect(ADDR_CONTROL, 32'd0, 32'h1, "ARM written during restore");
      @(posedge bus.sample_core);
      bus.power_fail_drive = 1'b1;
      core_cycles(60);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != STATE_RESTORING || !status[7])
        bench_fail($sformatf("STATUS %08h during restore with power_fail high", status));
      @(posedge bus.sample_core);
      bus.power_fail_drive = 1'b0;
      finish_restore(pages, 0, 32'h0000_0210, 400000.0, 1'b0);

      // POISONED LINES READ BACK AS UNCORRECTABLE
      poisoned_lines = 0;
      for (int i = 0; i < 16; i++)
        poisoned_lines += $countones(pages[i].trailer());
      queue_mark(16'h8310);
      drain_marks();
      budget = ample_budget(32'h0000_0500);
      start_vault(budget, 1'b1);
      finish_vault(200000.0);
      check_vault(budget, power_fail_time, 1'b0, 1'b1, none, none, dumped);
      if (expected_uncorrectable != 8 * poisoned_lines)
        bench_fail($sformatf("%0d uncorrectable words read back, %0d poisoned lines", expected_uncorrectable,
                             poisoned_lines));

      // CRC ERROR
      build_restore_pages(16'h4400, 32'h0001_0000, 6, 64'h1, pages);
      sent = pages;
      sent[3] = corrupt_page(pages[3], 100, 32'h0000_0100, 1'b0);
      bad = pages[0:2];
      start_restore(32'h0001_0000, 6, 32'd0);
      queue_restore_pages(sent);
      finish_restore(bad, CAUSE_CRC, 32'h0001_0003, 200000.0, 1'b0);
      flush_channels();

      // HEADER ERRORS
      build_restore_pages(16'h4410, 32'h0001_0100, 4, 64'h2, pages);
      sent = pages;
      sent[2] = corrupt_page(pages[2], 0, 32'h0000_0001, 1'b1);
      bad = pages[0:1];
      start_restore(32'h0001_0100, 4, 32'd0);
      queue_restore_pages(sent);
      finish_restore(bad, CAUSE_HEADER, 32'h0001_0102, 200000.0, 1'b0);
      flush_channels();

      build_restore_pages(16'h4420, 32'h0001_0200, 3, 64'h3, pages);
      sent = pages;
      sent[1] = corrupt_page(pages[1], 0, 32'h0003_0000, 1'b1);
      bad = pages[0:0];
      start_restore(32'h0001_0200, 3, 32'd0);
      queue_restore_pages(sent);
      finish_restore(bad, CAUSE_HEADER, 32'h0001_0201, 200000.0, 1'b0);
      flush_channels();

      // SEQUENCE ERROR
      build_restore_pages(16'h4430, 32'h0001_0300, 8, 64'h4, pages);
      sent = pages[0:1];
      sent.push_back(pages[6]);
      bad = pages[0:1];
      start_restore(32'h0001_0300, 8, 32'd0);
      foreach (sent[i])
        rx_pages[i].push_back(sent[i]);
      finish_restore(bad, CAUSE_SEQUENCE, 32'h0001_0302, 200000.0, 1'b0);
      flush_channels();

      // WITHHELD PAGE ENDS IN THE TIMEOUT
      build_restore_pages(16'h4440, 32'h0001_0400, 6, 64'h5, pages);
      sent = pages;
      sent.delete(3);
      bad = pages[0:2];
      start_restore(32'h0001_0400, 6, 32'd1500);
      queue_restore_pages(sent);
      finish_restore(bad, CAUSE_MISSING, 32'h0001_0403, 300000.0, 1'b0);
      flush_channels();

      // DUPLICATES ARE DISCARDED
      build_restore_pages(16'h4450, 32'h0001_0500, 8, 64'h6, pages);
      start_restore(32'h0001_0500, 8, 32'd0);
      rx_pages[0].push_back(vault_model::restore_page(16'h4460, 4'd0, 32'h0001_04FC, 32'd0, 64'h7));
      queue_restore_pages(pages);
      rx_pages[1].insert(1, pages[1]);
      finish_restore(pages, 0, 32'h0001_0508, 300000.0, 1'b0);

      // NO PAGES
      start_restore(32'h0001_0600, 0, 32'd0);
      sent.delete();
      finish_restore(sent, 0, 32'h0001_0600, 50000.0, 1'b0);

      scenario_restore_held_pages();
      scenario_restore_rewind_carry();
      scenario_restore_wrap();
      scenario_restore_reset_accept();
      scenario_restore_reset_drain();
    endtask

    // HELD PAGES IN ONE BANK
    // Pages s+1 to s+3 arrive while page s is withheld, so they wait whole in their framers.
    // All four are page 7 of their region, in one bank, with row 0x1B9B taking turns with rows
    // 0x3FFF and 0, so each WRITE of the interleaved pages finds the bank open on another row.
    // Rows 0 and 0x3FFF are the start values of a row register from zeros and from ones.
    task scenario_restore_held_pages();
      vault_page pages [$];
      bit [15:0] regions [CHANNELS];
      real deadline;
      scenario("restore_held_pages");
      clear_sources();
      regions = '{16'h6E6C, 16'hFFFD, 16'h6E6F, 16'h0002};
      pages.delete();
      for (int k = 0; k < CHANNELS; k++)
        pages.push_back(vault_model::restore_page(regions[k], 4'd7, 32'h0002_0700 + k, 32'd0, 64'h10 + k));
      start_restore(32'h0002_0700, CHANNELS, 32'd0);
      for (int k = 1; k < CHANNELS; k++)
        rx_pages[k].push_back(pages[k]);

      deadline = $realtime + 40000.0;
      while (rx_next[1] == 0 || rx_next[2] == 0 || rx_next[3] == 0) begin
        @(posedge bus.sample_nand);
        if ($realtime > deadline)
          fatal("pages 00020701 to 00020703 were not taken");
      end
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(posedge bus.sample_nand);
        if (bus.ch_rx_ready[3:1] !== 3'b000) begin
          bench_fail($sformatf("ch_rx_ready %b while channels 1 to 3 hold a page", bus.ch_rx_ready));
          break;
        end
      end

      rx_pages[0].push_back(pages[0]);
      finish_restore(pages, 0, 32'h0002_0704, 100000.0, 1'b0);
    endtask

    // REWIND ACROSS A CARRY
    // A clk_nand reset while pages 0002FFFC to 0002FFFF are written, with 00030000 expected,
    // sends the expected page back across the carry out of the low half.
    task scenario_restore_rewind_carry();
      vault_page pages [$];
      bit [31:0] page_number;
      real deadline;
      scenario("restore_rewind_carry");
      clear_sources();
      build_restore_pages(16'h4470, 32'h0002_FFFC, 8, 64'h11, pages);
      start_restore(32'h0002_FFFC, 8, 32'd0);
      queue_restore_pages(pages);

      deadline = $realtime + 40000.0;
      page_number = 32'h0002_FFFC;
      while (page_number != 32'h0003_0000) begin
        reg_read(ADDR_RESTORE_PAGE, page_number);
        if ($realtime > deadline)
          fatal($sformatf("RESTORE_PAGE %08h, 00030000 never expected", page_number));
      end
      if (page_fully_written(pages[3].region(), pages[3].page_index()))
        fatal("page 0002FFFF written whole before the clk_nand reset");
      pulse_resets(1'b0, 1'b0, 1'b1, 8);
      core_cycles(20);
      reg_read(ADDR_RESTORE_PAGE, page_number);
      if (page_number - 32'h0002_FFFC > 32'd3)
        bench_fail($sformatf("RESTORE_PAGE %08h after the clk_nand reset, 0002FFFC to 0002FFFF expected",
                             page_number));
      finish_restore(pages, 0, 32'h0003_0004, 300000.0, 1'b1);
    endtask

    // CLK_NAND RESETS AGAINST THE RESTORE WRITES
    // Each pulse falls a stepped number of clk_core cycles after the first DFI WRITE that follows
    // the previous pulse, so that across the steps some pulse meets a WRITE that the sequencer has
    // taken but not yet issued. No page is written whole within the steps, so every pulse sends the
    // sources back to the same pages.
    localparam int RESET_ON_WRITE_STEPS = 16;

    task wait_dfi_write(input real timeout_ns);
      real deadline;
      deadline = $realtime + timeout_ns;
      do begin
        @(posedge bus.sample_core);
        if ($realtime > deadline)
          fatal("no DFI WRITE within the wait");
      end while (!(bus.dfi_cke === 1'b1 && bus.dfi_cs_n === 1'b0 && bus.dfi_act_n === 1'b1
                   && bus.dfi_address[16:14] === 3'b100));
    endtask

    task scenario_restore_reset_on_write();
      vault_page pages [$];
      int rewinds_before;
      scenario("restore_reset_on_write");
      clear_sources();
      build_restore_pages(16'h5A40, 32'h0003_1000, 8, 64'h21, pages);
      start_restore(32'h0003_1000, 8, 32'd0);
      queue_restore_pages(pages);
      rewinds_before = rx_rewinds;
      for (int step = 0; step < RESET_ON_WRITE_STEPS; step++) begin
        wait_dfi_write(60000.0);
        core_cycles(step);
        pulse_resets(1'b0, 1'b0, 1'b1, 8);
      end
      if (rx_rewinds - rewinds_before < RESET_ON_WRITE_STEPS)
        bench_fail($sformatf("%0d source rewinds for %0d clk_nand resets during the restore writes",
                             rx_rewinds - rewinds_before, RESET_ON_WRITE_STEPS));
      finish_restore(pages, 0, 32'h0003_1008, 300000.0, 1'b1);
    endtask

    // CLK_NAND RESET AS A PAGE IS JUDGED
    // Each trial restores two pages and ends with both resets, which also clear the sources. The
    // reset clears every page being received, held or written, so once it has ended every page
    // before RESTORE_PAGE must be in the DRAM whole, and a restore that has stopped on an error
    // must have written every page before the failing one.
    task wait_rx_last_beat(input int channel, input real timeout_ns, input string what, output real edge_time);
      real deadline;
      deadline = $realtime + timeout_ns;
      do begin
        @(posedge bus.clk_nand);
        if ($realtime > deadline)
          fatal($sformatf("%s: no last beat on ch_rx %0d", what, channel));
      end while (!(bus.ch_rx_valid[channel] === 1'b1 && bus.ch_rx_ready[channel] === 1'b1
                   && bus.ch_rx_last[channel] === 1'b1));
      edge_time = $realtime;
    endtask

    task check_restore_rewind(input vault_page pages [$], input bit [31:0] first, input string what);
      bit [31:0] status;
      bit [31:0] page_number;
      core_cycles(20);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_RESTORE_PAGE, page_number);
      if (status[3:0] != STATE_RESTORING && status[3:0] != STATE_RESTORE_ERROR && status[3:0] != STATE_RESTORE_DONE)
        bench_fail($sformatf("%s: state %0d after the clk_nand reset", what, status[3:0]));
      for (int i = 0; i < pages.size() && first + 32'(i) != page_number; i++)
        if (!page_fully_written(pages[i].region(), pages[i].page_index()))
          bench_fail($sformatf("%s: RESTORE_PAGE %08h in state %0d after the clk_nand reset while page %08h is not in the DRAM whole (a reset sends the expected page back to the oldest page being written)",
                               what, page_number, status[3:0], pages[i].seq()));
    endtask

    // ACCEPT
    // A trial without a reset finds the last beat of page F and the clk_ctl edges between which
    // RESTORE_PAGE moves on to F+1. rst_nand_n then falls in the middle of each cycle from one
    // before that window to one after it.
    task restore_reset_start(input vault_page pages [$], input bit [31:0] first);
      flush_channels();
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      start_restore(first, pages.size(), 32'd0);
      queue_restore_pages(pages);
    endtask

    task scenario_restore_reset_accept();
      vault_page pages [$];
      bit [31:0] first;
      bit [31:0] page_number;
      longint origin_count;
      real origin;
      real last_beat;
      real before_edge;
      real after_edge;
      real fall;
      int window_first;
      int window_last;
      string what;
      scenario("restore_reset_accept");
      first = 32'h0005_0002;
      build_restore_pages(16'h4C10, first, 2, 64'h31, pages);

      // window
      restore_reset_start(pages, first);
      @(posedge bus.sample_ctl);
      origin_count = bus.ctl_cycle;
      origin = bus.last_core_edge;
      wait_rx_last_beat(int'(first % CHANNELS), 40000.0, "restore_reset_accept", last_beat);
      before_edge = last_beat;
      page_number = first;
      while (page_number == first) begin
        reg_read(ADDR_RESTORE_PAGE, page_number);
        if (page_number == first)
          before_edge = origin + 2.0 * real'(read_accept_edge - origin_count) * core_period;
        if ($realtime > last_beat + 20000.0)
          fatal("restore_reset_accept: RESTORE_PAGE never moved on");
      end
      after_edge = origin + 2.0 * real'(read_accept_edge - origin_count) * core_period;
      window_first = int'($floor((before_edge - last_beat) / core_period)) - 1;
      window_last = int'($ceil((after_edge - last_beat) / core_period)) + 1;
      bench_note($sformatf("restore_reset_accept: RESTORE_PAGE moves on between %0.1f and %0.1f ns after the last beat",
                           before_edge - last_beat, after_edge - last_beat));

      // sweep
      for (int cycle = window_first; cycle <= window_last; cycle++) begin
        what = $sformatf("restore_reset_accept, fall %0.1f cycles after the last beat", real'(cycle) + 0.5);
        restore_reset_start(pages, first);
        wait_rx_last_beat(int'(first % CHANNELS), 40000.0, what, last_beat);
        nand_reset_at(last_beat + (real'(cycle) + 0.5) * core_period, fall);
        check_restore_rewind(pages, first, what);
      end

      // the fall in the middle of the window, then to the end
      restore_reset_start(pages, first);
      wait_rx_last_beat(int'(first % CHANNELS), 40000.0, "restore_reset_accept", last_beat);
      nand_reset_at(last_beat + (real'(window_first + window_last) / 2.0 + 0.5) * core_period, fall);
      check_restore_rewind(pages, first, "restore_reset_accept, to the end");
      finish_restore(pages, 0, first + 32'd2, 200000.0, 1'b1);
      flush_channels();
    endtask

    // ERROR DRAIN
    // Page F+1 fails its CRC while page F, on the channel before it, is being written. rst_nand_n
    // falls a stepped time from 20 to 200 ns after F+1's last beat.
    localparam int DRAIN_STEPS = 5;

    task scenario_restore_reset_drain();
      vault_page pages [$];
      vault_page sent [$];
      bit [31:0] first;
      real last_beat;
      real fall;
      string what;
      scenario("restore_reset_drain");
      first = 32'h0005_1003;
      build_restore_pages(16'h4C30, first, 2, 64'h33, pages);
      sent = pages;
      sent[1] = corrupt_page(pages[1], 200, 32'h0001_0000, 1'b0);
      for (int step = 0; step < DRAIN_STEPS; step++) begin
        real delay;
        delay = 20.0 + 45.0 * real'(step);
        what = $sformatf("restore_reset_drain, fall %0.0f ns after the failing page", delay);
        restore_reset_start(sent, first);
        wait_rx_last_beat(int'((first + 1) % CHANNELS), 40000.0, what, last_beat);
        nand_reset_at(last_beat + delay, fall);
        check_restore_rewind(pages, first, what);
      end

      // eight pages with F+5 failing, the fall 80 ns after its last beat
      build_restore_pages(16'h4C40, first, 8, 64'h34, pages);
      sent = pages;
      sent[5] = corrupt_page(pages[5], 300, 32'h0000_0040, 1'b0);
      restore_reset_start(sent, first);
      wait_rx_last_beat(int'((first + 5) % CHANNELS), 40000.0, "restore_reset_drain", last_beat);
      wait_rx_last_beat(int'((first + 5) % CHANNELS), 40000.0, "restore_reset_drain", last_beat);
      nand_reset_at(last_beat + 80.0, fall);
      check_restore_rewind(pages, first, "restore_reset_drain, eight pages");
      finish_restore(pages[0:4], CAUSE_CRC, first + 32'd5, 200000.0, 1'b1);
      flush_channels();
    endtask

    // ECC
    function void inject_error(bit [15:0] region, int page, int line, int position, bit [71:0] flips);
      dram_error_mask[vault_model::word_key(vault_model::line_key(region, 4'(page), 5'(line)), position)] = flips;
    endfunction

    task run_ecc();
      vault_page pages [$];
      int dumped [$];
      int none [$];
      bit [15:0] region;
      budget_t budget;
      bench_start(1'b1);
      region = 16'h3C3C;

      // one flipped bit in each of 72 words, covering every bit position
      for (int n = 0; n < 72; n++) begin
        bit [24:0] line;
        line = vault_model::line_key(region, 4'(n % 16), 5'(n / 4));
        dram_error_mask[vault_model::word_key(line, (n / 2) % 8)] = 72'd1 << n;
      end

      // two flipped bits: data, data and check, check only, and two words of one line
      inject_error(region, 3, 5, 1, (72'd1 << 0) | (72'd1 << 1));
      inject_error(region, 3, 20, 7, (72'd1 << 40) | (72'd1 << 66));
      inject_error(region, 7, 0, 0, (72'd1 << 64) | (72'd1 << 71));
      inject_error(region, 7, 31, 3, (72'd1 << 17) | (72'd1 << 62));
      inject_error(region, 12, 9, 2, (72'd1 << 63) | (72'd1 << 64));
      inject_error(region, 12, 9, 5, (72'd1 << 8) | (72'd1 << 9));

      // three flipped bits whose syndrome has weight 1 and pass as corrected
      inject_error(region, 14, 2, 4, (72'd1 << 0) | (72'd1 << 1) | (72'd1 << 2));

      queue_mark(region);
      drain_marks();
      budget = ample_budget(32'h0000_7000);
      run_vault(budget, 200000.0, 1'b1, none, none, dumped);
      if (expected_corrected < 72 || expected_uncorrectable != 6)
        bench_fail($sformatf("model counted %0d corrected and %0d uncorrectable words", expected_corrected,
                             expected_uncorrectable));
      reg_write(ADDR_CORRECTED_COUNT, 32'd0);
      reg_expect(ADDR_CORRECTED_COUNT, 32'd0, '1, "CORRECTED_COUNT after a clearing write");
      reg_write(ADDR_UNCORRECTABLE_COUNT, 32'd0);
      reg_expect(ADDR_UNCORRECTABLE_COUNT, 32'd0, '1, "UNCORRECTABLE_COUNT after a clearing write");

      // RESTORE WRITES THE TRAILER'S LINES POISONED
      captured_pages(pages);
      start_restore(budget.seq_base, 16, 32'd0);
      queue_restore_pages(pages);
      finish_restore(pages, 0, budget.seq_base + 16, 300000.0, 1'b0);

      // AND THEY READ BACK AS UNCORRECTABLE
      dram_error_mask.delete();
      budget.seq_base = 32'h0000_8000;
      run_vault(budget, 200000.0, 1'b1, none, none, dumped);
      if (expected_uncorrectable != 40)
        bench_fail($sformatf("%0d uncorrectable words after restore, expected 40", expected_uncorrectable));
    endtask

    // CLEAR
    task run_clear();
      int dumped [$];
      int none [$];
      bit [4:0] seen;
      bit [31:0] status;
      budget_t budget;
      int region_abort;
      int region_kept;
      bench_start(1'b1);
      budget = ample_budget(32'h0000_0100);

      // UNDISTURBED CLEAR EMPTIES THE DIRECTORY
      queue_mark(16'h0100);
      queue_mark(16'h7000);
      queue_mark(16'hC0DE);
      drain_marks();
      clear_directory(1'b0);
      run_vault(budget, 100000.0, 1'b0, none, none, dumped);
      if (dumped.size() != 0)
        bench_fail("a cleared directory still had regions");

      // A MARK ON A WORD NOT YET CLEARED STOPS THE CLEAR
      region_abort = vault_model::region_of(2, 511, 9);
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      queue_mark(region_abort);
      drain_marks();
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      reg_read(ADDR_STATUS, status);
      if (!status[4])
        bench_fail("clear not stopped by a mark on a word it had not cleared");
      budget.seq_base = 32'h0000_0200;
      run_vault(budget, 200000.0, 1'b0, none, none, dumped);
      if (dumped.size() != 1)
        bench_fail("the mark that stopped the clear was not dumped alone");

      // A MARK ON A WORD ALREADY CLEARED IS KEPT, AND CLEAR DURING A VAULT IS DROPPED
      region_kept = vault_model::region_of(1, 0, 17);
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      queue_idle(300);
      for (int i = 0; i < 100; i++) begin
        queue_mark(region_kept);
        queue_idle(1);
      end
      drain_marks();
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      reg_read(ADDR_STATUS, status);
      if (status[4])
        bench_fail("clear stopped by a mark on a word it had cleared");
      foreach (dir_first_mark[region])
        if (region != region_kept)
          dir_first_mark.delete(region);
      dir_uncertain.delete();
      budget.seq_base = 32'h0000_0300;
      start_vault(budget, 1'b0);
      core_cycles(200);
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      finish_vault(200000.0);
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped);
      reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_CLEAR_DONE}, "CLEAR_DONE after a clear written during a vault");

      // POWER FAIL STOPS A CLEAR AND STARTS THE VAULT
      budget.energy = 32'd0;
      budget.seq_base = 32'h0000_0400;
      write_budget(budget);
      read_seq_base = budget.seq_base;
      clear_sink_state();
      forget_directory(1'b1);
      reg_write(ADDR_CONTROL, CONTROL_ARM | CONTROL_CLEAR);
      core_cycles(100);
      mark_queue.push_back('{ACTION_POWER_HIGH, 0});
      drain_marks();
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      reg_read(ADDR_STATUS, status);
      if (!status[4])
        bench_fail("power fail did not stop the clear");
      finish_vault(100000.0);
      check_vault(budget, power_fail_time, 1'b0, 1'b0, none, none, dumped);

      // CLEAR AND RESTORE TOGETHER START THE CLEAR ONLY
      bus.cke_seen_high = 1'b0;
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_write(ADDR_CONTROL, CONTROL_CLEAR | CONTROL_RESTORE);
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      core_cycles(100);
      reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR}, "IRQ after CLEAR with RESTORE");
      if (bus.cke_seen_high)
        bench_fail("restore started by CONTROL with CLEAR and RESTORE set");
      forget_directory(1'b0);

      scenario_clear_mark_collision(32'h0000_0500);
      scenario_clear_abort(32'h0000_0500);
      scenario_clear_command_mark(32'h0000_0500);
    endtask

    // STREAM RATE WITH THE FIRST REGION LATE IN THE SCAN
    // Four regions 37 apart from bit 3 of a directory word, every ready high and the PHY at its
    // longest latency, so that the walker reaches the first region about when the DRAM's first
    // refresh falls due. The rate is measured as the workload's figure.
    localparam int RATE_WORDS [2] = '{508, 425};

    task stream_rate_vault(input int word, input bit [31:0] seq_base);
      int dumped [$];
      int none [$];
      int first;
      real rate;
      real goal;
      clear_directory(1'b0);
      first = 32 * word + 3;
      for (int i = 0; i < 4; i++)
        queue_mark(first + 37 * i);
      drain_marks();
      read_latency_min = 12;
      read_latency_max = 12;
      run_vault(ample_budget(seq_base), 400000.0, 1'b0, none, none, dumped);
      read_latency_min = 2;
      if (data_pages_seen < 16 * CHANNELS || last_data_time <= first_data_time) begin
        bench_fail($sformatf("%0d data pages with the first region in directory word %0d, 64 expected", data_pages_seen,
                             word));
        return;
      end
      rate = 1000.0 * real'(data_pages_seen) * real'(PAGE_DATA_BYTES) / (last_data_time - first_data_time) / CHANNELS;
      goal = vault_model::stream_goal_mbps(nand_period);
      bench_note($sformatf("first region in directory word %0d: %0.2f MB/s per channel", word, rate));
      if (rate < goal)
        bench_fail($sformatf("%0.2f MB/s per channel with the first dirty region in directory word %0d, below %0.1f (the stream rate with every ch_tx_ready high)",
                             rate, word, goal));
    endtask

    // STALLS
    task run_stalls();
      vault_page pages [$];
      int dumped [$];
      int none [$];
      budget_t budget;
      bench_start(1'b1);
      foreach (RATE_WORDS[i])
        stream_rate_vault(RATE_WORDS[i], 32'h0000_0A00 + 32'h100 * i);
      clear_directory(1'b0);

      // RANDOM READY
      queue_mark(16'h6543);
      drain_marks();
      ready_percent[0] = 70;
      ready_percent[1] = 100;
      ready_percent[2] = 90;
      ready_percent[3] = 50;
      read_return_bursts = 1'b1;
      budget = ample_budget(32'h0000_0901);
      start_vault(budget, 1'b1);
      ready_low_until[1] = $realtime + 25000.0;
      ready_low_until[2] = $realtime + 4000.0;
      core_cycles(3000);
      for (int k = 0; k < CHANNELS; k++)
        ready_low_until[k] = $realtime + 6000.0;
      finish_vault(500000.0);
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b1, none, none, dumped);

      // RESTORE FROM SOURCES WITH GAPS
      captured_pages(pages);
      rx_valid_percent[0] = 60;
      rx_valid_percent[1] = 95;
      rx_valid_percent[2] = 80;
      rx_valid_percent[3] = 100;
      start_restore(budget.seq_base, 16, 32'd20000);
      queue_restore_pages(pages);
      finish_restore(pages, 0, budget.seq_base + 16, 400000.0, 1'b0);

      // CLK_CORE CAPTURES FROM RESET
      test_mode_core_captures();
    endtask

    // REPORT WINDOW
    // A rst_core_n fall is placed in the middle of each clk_core cycle from five and a half periods
    // before a report's take edge to two and a half after it, so every fall is 6.7 ns from the
    // nearest clock edge and its outcome is fixed.
    localparam int SWEEP_FIRST = -5;
    localparam int SWEEP_LAST = 2;
    real ctl_origin;                        // a clk_ctl rising edge, set by find_ctl_origin

    function longint to_ps(real time_ns);
      return longint'(time_ns * 1000.0);
    endfunction

    task find_ctl_origin();
      @(posedge bus.sample_ctl);
      ctl_origin = bus.last_core_edge;
    endtask

    function real core_edge_after(real time_ns);
      longint period;
      longint steps;
      period = to_ps(core_period);
      steps = (to_ps(time_ns) - to_ps(ctl_origin) + period - 1) / period;
      return ctl_origin + real'(steps) * core_period;
    endfunction

    function bit on_ctl_edge(real edge_time);
      return ((to_ps(edge_time) - to_ps(ctl_origin) + to_ps(core_period) / 2) / to_ps(core_period)) % 2 == 0;
    endfunction

    // Checks one trial's outcome against its fall and returns 1 kept, 0 dropped, -1 neither.
    function int judge_fall(string what, real fall_from_take, bit kept, bit dropped, string seen);
      int expected;
      expected = vault_model::report_kept(fall_from_take);
      if (!kept && !dropped) begin
        bench_fail($sformatf("%s: fall %0.1f ns from the take edge left %s, neither the event nor nothing", what,
                             fall_from_take, seen));
        return -1;
      end
      if (expected == 1 && !kept)
        bench_fail($sformatf("%s: fall %0.1f ns from the take edge left %s, expected the event kept", what,
                             fall_from_take, seen));
      if (expected == 0 && kept)
        bench_fail($sformatf("%s: fall %0.1f ns from the take edge left %s, expected the event dropped", what,
                             fall_from_take, seen));
      return int'(kept);
    endfunction

    function string side_word(bit on_ctl);
      if (on_ctl)
        return "on";
      return "off";
    endfunction

    function string outcome_mark(int kept);
      if (kept > 0)
        return "k";
      if (kept == 0)
        return "-";
      return "x";
    endfunction

    // Waits for ctl_irq up to the given time and returns its rise as a take edge, or -1.
    task take_from_irq(input real until_time, output real take);
      take = -1.0;
      while ($realtime < until_time) begin
        @(posedge bus.sample_ctl);
        if (bus.ctl_irq === 1'b1) begin
          take = bus.last_core_edge - 2.0 * real'(TAKE_TO_IRQ) * core_period;
          return;
        end
      end
    endtask

    // COMMAND EVENTS
    // RESTORE with RESTORE_COUNT 0 ends right after the DFI entry, RESTORE with one page that no
    // source sends ends in RESTORE_ERROR at its timeout, and an undisturbed CLEAR ends after its
    // sweep; none waits for clk_nand. Each trial is counted from the clk_ctl edge at which the
    // command's write takes effect, where ctl_bvalid rises. Without a fall the trial measures the
    // take edge from the rise of ctl_irq.
    function string event_name(bit [4:0] irq_bit);
      case (irq_bit)
        IRQ_CLEAR_DONE: return "CLEAR_DONE";
        IRQ_RESTORE_ERROR: return "RESTORE_ERROR";
        default: return "RESTORE_DONE";
      endcase
    endfunction

    // STATUS at the end of a command event with no reset: the state, CLEAR_ABORTED and the cause.
    function bit [11:0] event_status(bit [4:0] irq_bit);
      case (irq_bit)
        IRQ_CLEAR_DONE: return 12'(STATE_IDLE);
        IRQ_RESTORE_ERROR: return {4'(CAUSE_MISSING), 4'd0, 4'(STATE_RESTORE_ERROR)};
        default: return 12'(STATE_RESTORE_DONE);
      endcase
    endfunction

    task command_report_trial(input bit [31:0] command, input bit [4:0] irq_bit, input bit with_fall,
                              input real fall_from_take, inout real take_from_write, output int kept);
      string what;
      real effect_edge;
      real take;
      real seen_take;
      real fall_time;
      bit [31:0] value;
      bit [31:0] status;
      what = event_name(irq_bit);
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      core_cycles(4);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_write(ADDR_IRQ_ENABLE, {27'd0, irq_bit});
      write_order = 0;
      fork
        reg_write(ADDR_CONTROL, command);
        begin
          @(posedge bus.sample_ctl);
          while (bus.ctl_bvalid !== 1'b1)
            @(posedge bus.sample_ctl);
          effect_edge = bus.last_core_edge;
        end
      join
      write_order = -1;

      if (!with_fall) begin
        wait_irq_level(1'b1, 20000.0, {what, " with no reset"});
        take_from_write = bus.last_core_edge - 2.0 * real'(TAKE_TO_IRQ) * core_period - effect_edge;
        reg_read(ADDR_IRQ_STATUS, value);
        if (value != {27'd0, irq_bit})
          bench_fail($sformatf("%s: IRQ_STATUS %08h with no reset", what, value));
        reg_read(ADDR_STATUS, status);
        if ((status[11:0] & 12'hF1F) != event_status(irq_bit))
          bench_fail($sformatf("%s: STATUS %08h with no reset", what, status));
        kept = 1;
        return;
      end

      take = effect_edge + take_from_write;
      fall_time = take + fall_from_take;
      fork
        begin
          #(fall_time - $realtime);
          pulse_resets(1'b1, 1'b0, 1'b0, 8);
        end
        take_from_irq(take + 2.0 * real'(TAKE_TO_IRQ + 3) * core_period, seen_take);
      join
      reg_read(ADDR_IRQ_STATUS, value);
      kept = judge_fall(what, fall_from_take, value == {27'd0, irq_bit}, value == 32'd0,
                        $sformatf("IRQ_STATUS %08h", value));
      if (kept == 1 && seen_take >= 0.0 && to_ps(seen_take) != to_ps(take))
        bench_fail($sformatf("%s: take edge %0.1f ns from the measured one", what, seen_take - take));
      if (kept == 0 && seen_take >= 0.0)
        bench_fail($sformatf("%s: ctl_irq rose with the event dropped", what));
      reg_expect(ADDR_STATUS, 32'd0, 32'hF, {what, ": state after the core reset"});
    endtask

    task command_report_sweep(input bit [31:0] command, input bit [4:0] irq_bit);
      real take_from_write;
      int kept;
      string outcomes;
      command_report_trial(command, irq_bit, 1'b0, 0.0, take_from_write, kept);
      outcomes = "";
      for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
        command_report_trial(command, irq_bit, 1'b1, (real'(step) + 0.5) * core_period, take_from_write, kept);
        outcomes = {outcomes, outcome_mark(kept)};
      end
      bench_note($sformatf("%s: take edge %0d clk_core cycles after the write, falls %0d.5 to %0d.5 cycles from it: %s",
                           event_name(irq_bit), int'(take_from_write / core_period), SWEEP_FIRST, SWEEP_LAST,
                           outcomes));
    endtask

    // MARK COUNT
    // The event edge is the clk_core edge that registers the mark, which the bench chooses, so the
    // take edge follows from the clk_ctl phase alone. The mark is queued just after the edge before
    // the event edge, and the fall is timed from the take edge.
    task mark_report_trial(input bit event_on_ctl, input real fall_from_take, output int kept);
      string what;
      real event_edge;
      real take;
      real fall_time;
      bit [31:0] value;
      reg_write(ADDR_MARK_COUNT, 32'd0);
      @(posedge bus.sample_core);
      event_edge = bus.last_core_edge + 8.0 * core_period;
      if (on_ctl_edge(event_edge) != event_on_ctl)
        event_edge += core_period;
      take = event_edge + real'(vault_model::take_delay(event_on_ctl)) * core_period;
      fall_time = take + fall_from_take;
      fork
        begin
          #(event_edge - core_period + 1.0 - $realtime);
          queue_mark(vault_model::region_of(1, 9'h1F0, 5));
        end
        begin
          #(fall_time - $realtime);
          pulse_resets(1'b1, 1'b0, 1'b0, 8);
        end
      join
      core_cycles(4);
      ctl_cycles(2);
      reg_read(ADDR_MARK_COUNT, value);
      what = "MARK_COUNT, event edge off a clk_ctl edge";
      if (event_on_ctl)
        what = "MARK_COUNT, event edge on a clk_ctl edge";
      kept = judge_fall(what, fall_from_take, value == 32'd1, value == 32'd0, $sformatf("MARK_COUNT %0d", value));
    endtask

    task mark_report_sweep();
      int kept;
      string outcomes;
      for (int phase = 0; phase < 2; phase++) begin
        string what;
        what = "off";
        if (phase == 0)
          what = "on";
        outcomes = "";
        for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
          mark_report_trial(phase == 0, (real'(step) + 0.5) * core_period, kept);
          outcomes = {outcomes, outcome_mark(kept)};
        end
        bench_note($sformatf("MARK_COUNT, event edge %s a clk_ctl edge: falls %0d.5 to %0d.5 cycles from the take edge: %s",
                             what, SWEEP_FIRST, SWEEP_LAST, outcomes));
      end
      marks_accepted = 0;
      forget_directory(1'b1);
    endtask

    // REGISTERS
    task check_register_values(input bit [31:0] values [21], input string what);
      bit [31:0] value;
      bit [11:0] address;
      for (int i = 0; i < 21; i++) begin
        address = 12'(4 * i);
        if (address == ADDR_STATUS || address == ADDR_IRQ_STATUS)
          continue;
        reg_read(address, value);
        if (value !== values[i])
          bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, values[i]));
      end
    endtask

    task run_regs();
      bit [31:0] values [21];
      bit [31:0] value;
      bit [31:0] previous;
      bit [1:0] response;
      bit [11:0] unmapped [6];
      bit [11:0] read_only [6];
      bit [11:0] writable [8];
      bit [1:0] outcomes;
      bench_start(1'b0);

      // RESET VALUES
      foreach (values[i])
        values[i] = 32'd0;
      values[0] = ID_VALUE;
      check_register_values(values, "reset value");
      reg_expect(ADDR_STATUS, 32'd0, '1, "STATUS after reset");
      reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after reset");
      clear_directory(1'b0);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});

      // READ AND WRITE EVERY RW REGISTER
      writable = '{ADDR_ENERGY, ADDR_RESERVE, ADDR_LINE_COST, ADDR_PROGRAM_COST, ADDR_SEQ_BASE, ADDR_RESTORE_FIRST,
                   ADDR_RESTORE_COUNT, ADDR_RESTORE_TIMEOUT};
      for (int order = 0; order < 3; order++) begin
        write_order = order;
        foreach (writable[i]) begin
          bit [63:0] pattern;
          pattern = vault_model::mix64({32'(order), 20'd0, writable[i]});
          value = pattern[31:0];
          reg_write(writable[i], value);
          values[writable[i] / 4] = value;
        end
        check_register_values(values, $sformatf("write order %0d", order));
      end
      write_order = -1;
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS}, '1, "IRQ_ENABLE unlisted bits");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFF9);
      reg_expect(ADDR_CONTROL, 32'h1, '1, "CONTROL with ARM and unlisted bits");
      reg_write(ADDR_CONTROL, 32'd0);
      reg_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL after ARM cleared");

      // BYTE STROBES
      for (int strobe = 0; strobe < 16; strobe++) begin
        bit [31:0] expected;
        reg_write(ADDR_RESERVE, 32'hFFFF_FFFF);
        axi_write(ADDR_RESERVE, 32'h1122_3344, 4'(strobe), response);
        if (response !== 2'b00)
          bench_fail("strobed write not OKAY");
        for (int b = 0; b < 4; b++)
          expected[8*b +: 8] = strobe[b] ? 8'(32'h1122_3344 >> (8 * b)) : 8'hFF;
        reg_expect(ADDR_RESERVE, expected, '1, $sformatf("RESERVE after strobes %04b", strobe));
      end
      values[ADDR_RESERVE / 4] = 32'h1122_3344;

      // LOW ADDRESS BITS ARE IGNORED
      axi_write(ADDR_ENERGY | 12'h3, 32'hCAFE_F00D, 4'hF, response);
      values[ADDR_ENERGY / 4] = 32'hCAFE_F00D;
      axi_read(ADDR_SEQ_BASE | 12'h2, value, response);
      if (value !== values[ADDR_SEQ_BASE / 4] || response !== 2'b00)
        bench_fail("read with low address bits set");

      // UNMAPPED ADDRESSES AND READ-ONLY REGISTERS
      unmapped = '{12'h054, 12'h058, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
        if (response !== 2'b10)
          bench_fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], response));
        axi_read(unmapped[i], value, response);
        if (response !== 2'b10 || value !== 32'd0)
          bench_fail($sformatf("read of unmapped %03h gave %08h response %0d", unmapped[i], value, response));
      end
      read_only = '{ADDR_ID, ADDR_ENERGY_LEFT, ADDR_PAGES_WRITTEN, ADDR_FIRST_SEQ, ADDR_LAST_SEQ, ADDR_RESTORE_PAGE};
      foreach (read_only[i]) begin
        axi_write(read_only[i], 32'hA5A5_5A5A, 4'hF, response);
        if (response !== 2'b00)
          bench_fail($sformatf("write to read-only %03h answered %0d", read_only[i], response));
      end
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
      check_register_values(values, "after unmapped and read-only writes");
      reg_expect(ADDR_STATUS, 32'd0, '1, "STATUS after a write");

      // W1 AND W1C BITS NEED THEIR BYTE STROBE
      bus.cke_seen_high = 1'b0;
      axi_write(ADDR_CONTROL, CONTROL_CLEAR | CONTROL_RESTORE, 4'b1110, response);
      ctl_cycles(600);
      reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after commands without their strobe");
      if (bus.cke_seen_high)
        bench_fail("a command without its strobe started a restore");
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      reg_expect(ADDR_CONTROL, 32'd0, 32'h6, "CONTROL command bits read 0");
      reg_read(ADDR_STATUS, value);
      ctl_cycles(600);
      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after a clear");
      reg_write(ADDR_IRQ_STATUS, 32'd0);
      axi_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS}, 4'b1110, response);
      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after writes that must not clear");

      // INTERRUPT OUTPUT
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq high with no enable");
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE | IRQ_RESTORE_DONE | IRQ_VAULT_TRUNCATED});
      ctl_cycles(3);
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq high for a bit that is not set");
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_CLEAR_DONE});
      ctl_cycles(3);
      if (bus.ctl_irq !== 1'b1)
        bench_fail("ctl_irq low with CLEAR_DONE set and enabled");
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE});
      ctl_cycles(3);
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq high after CLEAR_DONE was cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);

      // COUNTERS
      for (int i = 0; i < 37; i++)
        queue_mark(16'h0400 + 16'(i % 3));
      drain_marks();
      reg_expect(ADDR_MARK_COUNT, marks_accepted[31:0], '1, "MARK_COUNT");
      axi_write(ADDR_MARK_COUNT, 32'd0, 4'b0000, response);
      reg_expect(ADDR_MARK_COUNT, marks_accepted[31:0], '1, "MARK_COUNT after a write with no strobe");
      axi_write(ADDR_MARK_COUNT, 32'hFFFF_FFFF, 4'b0100, response);
      reg_expect(ADDR_MARK_COUNT, 32'd0, '1, "MARK_COUNT after a clearing write");
      marks_accepted = 0;

      // A CLEARING WRITE IN A STREAM OF MARKS
      for (int i = 0; i < 200; i++)
        queue_mark(16'h0400);
      fork
        drain_marks();
        begin
          core_cycles(100);
          reg_write(ADDR_MARK_COUNT, 32'd0);
        end
      join
      reg_read(ADDR_MARK_COUNT, value);
      if (value < 60 || value > 110)
        bench_fail($sformatf("MARK_COUNT %0d after a clear in a stream of 200 marks", value));
      values[ADDR_MARK_COUNT / 4] = value;

      // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
      for (int round = 0; round < 6; round++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [31:0] read_value;
        bit [1:0] read_code;
        old_value = values[ADDR_LINE_COST / 4];
        new_value = old_value + 32'h0101_0101;
        write_order = 0;
        fork
          axi_write(ADDR_LINE_COST, new_value, 4'hF, response);
          begin
            ctl_cycles(round / 2);
            axi_read(ADDR_LINE_COST, read_value, read_code);
          end
        join
        write_order = -1;
        if (read_code !== 2'b00 || response !== 2'b00)
          bench_fail("read or write of LINE_COST in one cycle not OKAY");
        if (read_accept_edge <= write_accept_edge && read_value !== old_value)
          bench_fail($sformatf("read taken with or before the write returned %08h, expected %08h", read_value,
                               old_value));
        if (read_accept_edge > write_response_edge && read_value !== new_value)
          bench_fail($sformatf("read taken after the write response returned %08h, expected %08h", read_value,
                               new_value));
        if (read_value !== old_value && read_value !== new_value)
          bench_fail($sformatf("read during a write returned %08h", read_value));
        values[ADDR_LINE_COST / 4] = new_value;
      end

      // W1C AGAINST THE HARDWARE SET OF CLEAR_DONE
      // The clear write is timed so that the W1C write lands on each cycle around the event.
      previous = 32'hF;
      outcomes = 2'b00;
      for (int offset = 0; offset < 12; offset++) begin
        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
        reg_write(ADDR_CONTROL, CONTROL_CLEAR);
        ctl_cycles(250 + offset);
        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_CLEAR_DONE});
        ctl_cycles(30);
        reg_read(ADDR_IRQ_STATUS, value);
        if (value[3] && !previous[3])
          bench_fail($sformatf("CLEAR_DONE kept at offset %0d but lost at an earlier one", offset));
        outcomes[value[3]] = 1'b1;
        previous = value;
      end
      if (outcomes != 2'b11)
        bench_note("the W1C sweep did not reach the cycle of the CLEAR_DONE event");
      reg_read(ADDR_STATUS, value);
      if (value[3:0] != STATE_IDLE)
        bench_fail("clears of the sweep did not end");
      check_register_values(values, "at the end");

      // ID OF RELEASE 4.0
      reg_expect(ADDR_ID, 32'h5645_0404, '1, "ID");

      // CORE RESET AGAINST THE REPORT OF EACH EVENT
      find_ctl_origin();
      reg_write(ADDR_RESTORE_FIRST, 32'h0000_0040);
      reg_write(ADDR_RESTORE_COUNT, 32'd0);
      reg_write(ADDR_RESTORE_TIMEOUT, 32'd0);
      command_report_sweep(CONTROL_RESTORE, IRQ_RESTORE_DONE);
      reg_write(ADDR_RESTORE_COUNT, 32'd1);
      reg_write(ADDR_RESTORE_TIMEOUT, 32'd20);
      command_report_sweep(CONTROL_RESTORE, IRQ_RESTORE_ERROR);
      reg_write(ADDR_RESTORE_COUNT, 32'd0);
      reg_write(ADDR_RESTORE_TIMEOUT, 32'd0);
      command_report_sweep(CONTROL_CLEAR, IRQ_CLEAR_DONE);
      mark_report_sweep();
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
    endtask

    // RESETS
    // Each source offers a page outside restore, which the block takes and drops, and rst_core_n
    // is pulsed eight times. Each release is placed a stepped time before a clk_nand edge and as
    // soon after a clk_core edge as that allows, which is where an early release of the nand half
    // would let ch_rx_ready rise before the clk_core reset has ended.
    task core_reset_against_rx();
      vault_page pages [$];
      int rewinds_before;
      build_restore_pages(16'h0300, 32'd0, CHANNELS, 64'h5151, pages);
      queue_restore_pages(pages);
      rewinds_before = rx_rewinds;
      nand_cycles(40);
      for (int step = 0; step < 8; step++) begin
        real lead;
        real best_release;
        real best_offset;
        real now;
        lead = nand_period * (0.06 + 0.125 * real'(step));
        @(posedge bus.sample_core);
        now = $realtime;
        best_release = 0.0;
        best_offset = 1.0e9;
        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
          real release_time;
          real offset;
          release_time = bus.last_nand_edge + nand_period * real'(edge_index) - lead + 8.0 * core_period;
          offset = release_time - bus.last_core_edge;
          while (offset >= core_period)
            offset -= core_period;
          if (release_time > now + 8.0 * core_period + 0.5 && offset > 0.3 && offset < best_offset) begin
            best_release = release_time;
            best_offset = offset;
          end
        end
        #(best_release - 8.0 * core_period - now);
        pulse_resets(1'b1, 1'b0, 1'b0, 8);
        nand_cycles(30);
      end
      if (rx_rewinds - rewinds_before < 8)
        bench_fail("the pages offered on ch_rx were not taken between the clk_core resets");
      flush_channels();
    endtask

    // CORE STATUS IN THE FIRST READ AFTER A CLK_CTL RESET
    // rst_ctl_n keeps the clk_core logic, so each core status value must read as before the reset
    // in the read whose address is taken at the fourth clk_ctl edge after the pin rises, the first
    // edge that can take it.
    task core_status_first_read();
      bit [11:0] addresses [6];
      bit [31:0] earlier;
      bit [31:0] value;
      bit [1:0] response;
      longint release_edge;
      addresses = '{ADDR_STATUS, ADDR_ENERGY_LEFT, ADDR_PAGES_WRITTEN, ADDR_FIRST_SEQ, ADDR_LAST_SEQ,
                    ADDR_RESTORE_PAGE};
      foreach (addresses[i]) begin
        reg_read(addresses[i], earlier);
        @(posedge bus.sample_ctl);
        pulse_resets(1'b0, 1'b1, 1'b0, 8);
        release_edge = bus.ctl_cycle;
        axi_read(addresses[i], value, response);
        if (read_accept_edge != release_edge + 4)
          bench_fail($sformatf("read of %03h taken %0d clk_ctl edges after rst_ctl_n rose, not at the fourth",
                               addresses[i], read_accept_edge - release_edge));
        else if (response !== 2'b00 || value !== earlier)
          bench_fail($sformatf("register %03h reads %08h (response %0d) in the first read after a clk_ctl reset and %08h before it (rst_ctl_n keeps the clk_core logic and its status values)",
                               addresses[i], value, response, earlier));
      end
    endtask

    // CORE RESET DURING A MARK'S WRITE
    // Region A is set in RAM 0 word 6, and region B of the same word is marked with rst_core_n
    // falling in the middle of each cycle from B's registration edge to five edges later, across
    // its read-modify-write. The reset keeps the directory, so word 6 must still hold A, whatever
    // becomes of B, and no other word may take its bits.
    localparam int MARK_WRITE_CYCLES = 6;

    task core_reset_on_mark_write();
      int region_a;
      int region_b;
      int sentinel;
      int found;
      real mark_edge;
      region_a = vault_model::region_of(0, 6, 1);
      region_b = vault_model::region_of(0, 6, 9);
      sentinel = vault_model::region_of(0, 9, 0);
      clear_directory(1'b0);
      queue_mark(sentinel);
      drain_marks();
      for (int cycle = 0; cycle < MARK_WRITE_CYCLES; cycle++) begin
        mark_edge = -1.0;
        queue_mark(region_a);
        queue_idle(6);
        queue_mark(region_b);
        while (mark_edge < 0.0) begin
          @(posedge bus.clk_core);
          if (bus.mark_valid === 1'b1 && bus.mark_region === 16'(region_b))
            mark_edge = $realtime;
        end
        #((real'(cycle) + 0.5) * core_period);
        pulse_resets(1'b1, 1'b0, 1'b0, 8);
        core_cycles(4);
        probe_directory(32'h0000_0E00, found);
        if (found != region_a)
          bench_fail($sformatf("rst_core_n %0d.5 cycles after the mark of region %04h: the first dirty region is %04h, not %04h of the same word (a clk_core reset keeps the directory)",
                               cycle, region_b, found, region_a));
      end
      forget_directory(1'b1);
      clear_directory(1'b0);
    endtask

    // CLK_CTL RESET AT THE START EDGE
    // An empty directory, so that a vault sends the manifest alone. rst_ctl_n falls in the middle
    // of each cycle from three before the start edge to one after it. Either the vault starts whole
    // with the configuration as written, or no vault starts.
    task ctl_reset_on_start();
      budget_t budget;
      bit [31:0] status;
      bit [31:0] value;
      real start_edge;
      real deadline;
      vault_page expected;
      clear_directory(1'b0);
      for (int cycle = -3; cycle <= 0; cycle++) begin
        string what;
        what = $sformatf("rst_ctl_n %0.1f cycles from the start edge", real'(cycle) + 0.5);
        budget.energy = 32'd5000 + 32'(cycle + 3);
        budget.reserve = 32'd0;
        budget.line_cost = 32'd1;
        budget.program_cost = 32'd7;
        budget.seq_base = 32'h00E8_0000 + 32'h10 * 32'(cycle + 3);
        pulse_resets(1'b1, 1'b0, 1'b0, 8);
        core_cycles(4);
        write_budget(budget);
        read_seq_base = budget.seq_base;
        clear_sink_state();
        bus.cke_seen_high = 1'b0;
        reg_write(ADDR_CONTROL, CONTROL_ARM);
        @(posedge bus.sample_core);
        start_edge = bus.last_core_edge + real'(1 + START_EDGE) * core_period;
        bus.power_fail_drive = 1'b1;
        power_fail_time = $realtime;
        #(start_edge + (real'(cycle) + 0.5) * core_period - $realtime);
        pulse_resets(1'b0, 1'b1, 1'b0, 8);
        core_cycles(20);
        reg_read(ADDR_STATUS, status);
        if (status[3:0] == STATE_IDLE) begin
          core_cycles(200);
          if (bus.cke_seen_high || received.size() != 0)
            bench_fail($sformatf("%s: the DRAM woke or a page came out with the state IDLE", what));
          reg_expect(ADDR_STATUS, 32'd0, 32'hF, {what, ": no vault started, state"});
        end else begin
          deadline = $realtime + 40000.0;
          while (received.size() == 0) begin
            @(posedge bus.sample_nand);
            if ($realtime > deadline)
              fatal($sformatf("%s: state %0d and no manifest within 40 us", what, status[3:0]));
          end
          wait_streams_quiet();
          expected = vault_model::manifest_page(budget.seq_base, 32'd0, 1'b1);
          if (received.size() != 1 || received[0].compare(expected) >= 0)
            bench_fail($sformatf("%s: the vault sent %0d pages, the first %08h of kind %0d, not the manifest from SEQ_BASE %08h as written (a vault starts whole with its configuration or not at all)",
                                 what, received.size(), received[0].seq(), received[0].kind(), budget.seq_base));
          core_cycles(60);
          reg_expect(ADDR_STATUS, {26'd0, 1'b1, 1'b0, 4'(STATE_VAULT_DONE)}, 32'h2F, {what, ": STATUS after the vault"});
          reg_expect(ADDR_FIRST_SEQ, budget.seq_base, '1, {what, ": FIRST_SEQ"});
          reg_expect(ADDR_ENERGY_LEFT, budget.energy - budget.program_cost, '1, {what, ": ENERGY_LEFT"});
        end
        bus.power_fail_drive = 1'b0;
        reg_expect(ADDR_CONTROL, 32'd0, 32'h1, {what, ": CONTROL.ARM after the clk_ctl reset"});
      end
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      core_cycles(4);
    endtask

    task run_resets();
      bit [31:0] value;
      bit [31:0] status;
      bit [1:0] response;
      int dumped [$];
      int none [$];
      budget_t budget;
      int kept_region;
      bench_start(1'b1);
      budget = ample_budget(32'h0000_0A00);
      reg_expect(ADDR_CORRECTED_COUNT, 32'd0, '1, "CORRECTED_COUNT after reset");
      reg_expect(ADDR_UNCORRECTABLE_COUNT, 32'd0, '1, "UNCORRECTABLE_COUNT after reset");
      reg_expect(ADDR_ENERGY_LEFT, 32'd0, '1, "ENERGY_LEFT after reset");
      reg_expect(ADDR_RESTORE_PAGE, 32'd0, '1, "RESTORE_PAGE after reset");
      reg_expect(ADDR_PAGES_WRITTEN, 32'd0, '1, "PAGES_WRITTEN after reset");
      reg_expect(ADDR_ENERGY, 32'd0, '1, "ENERGY after reset");
      write_budget(budget);

      // CLK_CTL RESET ALONE, THEN A READ IN THE FIRST CYCLE
      reg_write(ADDR_IRQ_ENABLE, 32'h15);
      @(posedge bus.sample_ctl);
      pulse_resets(1'b0, 1'b1, 1'b0, 8);
      axi_read(ADDR_ID, value, response);
      if (value !== ID_VALUE || response !== 2'b00)
        bench_fail("first read after the clk_ctl reset");
      reg_expect(ADDR_ENERGY, 32'd0, '1, "ENERGY after the clk_ctl reset");
      reg_expect(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after the clk_ctl reset");
      write_budget(budget);

      // CLK_NAND RESET ALONE
      @(posedge bus.sample_nand);
      pulse_resets(1'b0, 1'b0, 1'b1, 8);
      nand_cycles(4);

      // CLK_CORE RESET ALONE WITH PAGES OFFERED ON CH_RX
      core_reset_against_rx();

      // ALL THREE TOGETHER, THEN STAGGERED
      @(posedge bus.sample_core);
      pulse_resets(1'b1, 1'b1, 1'b1, 8);
      reg_expect(ADDR_ID, ID_VALUE, '1, "ID after all resets");
      write_budget(budget);
      bus.rst_core_n_drive = 1'b0;
      pins_now();
      #(3.3 * core_period);
      bus.rst_nand_n_drive = 1'b0;
      pins_now();
      #(2.1 * core_period);
      bus.rst_ctl_n_drive = 1'b0;
      pins_now();
      #(8.0 * core_period);
      bus.rst_core_n_drive = 1'b1;
      pins_now();
      #(1.7 * core_period);
      bus.rst_ctl_n_drive = 1'b1;
      pins_now();
      #(0.6 * core_period);
      bus.rst_nand_n_drive = 1'b1;
      pins_now();
      reg_expect(ADDR_ID, ID_VALUE, '1, "ID after staggered resets");
      write_budget(budget);

      // COMMAND CROSSING TO CLK_CORE UNDER EACH RESET
      write_order = 0;
      for (int target = 0; target < 2; target++) begin
        for (int offset = 0; offset < 8; offset++) begin
          fork
            reg_write(ADDR_CONTROL, CONTROL_CLEAR);
            begin
              longint start;
              start = bus.ctl_cycle;
              while (!(bus.ctl_awvalid_drive === 1'b1 && bus.ctl_wvalid_drive === 1'b1))
                @(posedge bus.sample_core);
              while (bus.ctl_cycle == start || bus.ctl_awvalid_drive === 1'b1 || bus.ctl_wvalid_drive === 1'b1)
                @(posedge bus.sample_core);
              core_cycles(offset);
              pulse_resets(target == 0, target == 1, 1'b0, 8);
            end
          join
          core_cycles(600);
          reg_read(ADDR_STATUS, status);
          if (status[3:0] != STATE_IDLE || status[6])
            bench_fail($sformatf("STATUS %08h after a reset at offset %0d of a command", status, offset));
          reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
          if (target == 1)
            write_budget(budget);
        end
      end
      write_order = -1;
      forget_directory(1'b1);
      clear_directory(1'b0);

      // CLK_CORE RESET ALONE: CONFIGURATION KEPT, MARKS FROM THE THIRD EDGE, COMMANDS DROPPED
      reg_write(ADDR_MARK_COUNT, 32'd0);
      marks_accepted = 0;
      @(posedge bus.sample_core);
      bus.rst_core_n_drive = 1'b0;
      core_cycles(8);
      reg_expect(ADDR_STATUS, 32'h40, 32'h4F, "STATUS during the clk_core reset");
      reg_write(ADDR_CONTROL, CONTROL_CLEAR);
      core_cycles(4);
      mark_queue.push_back('{ACTION_RELEASE_CORE, 16'h9001});
      queue_mark(16'h9002);
      queue_mark(16'h9003);
      drain_marks();
      core_cycles(800);
      reg_expect(ADDR_ENERGY, budget.energy, '1, "ENERGY after the clk_core reset");
      reg_expect(ADDR_IRQ_STATUS, 32'd0, {27'd0, IRQ_CLEAR_DONE}, "clear written during the clk_core reset");
      reg_expect(ADDR_MARK_COUNT, 32'd1, '1, "MARK_COUNT for marks on the first three edges");
      kept_region = 16'h9003;

      // CLK_CTL RESET DURING A VAULT
      start_vault(budget, 1'b0);
      while (received.size() < 2)
        nand_cycles(20);
      @(posedge bus.sample_ctl);
      pulse_resets(1'b0, 1'b1, 1'b0, 8);
      finish_vault(300000.0);
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped);
      if (dumped.size() != 1 || dumped[0] != kept_region)
        bench_fail("vault after the resets did not dump exactly the mark taken on the third edge");
      core_status_first_read();
      write_budget(budget);

      // CLK_CORE RESET DURING A VAULT ABANDONS IT
      start_vault(budget, 1'b0);
      while (received.size() < 2)
        nand_cycles(20);
      @(posedge bus.sample_core);
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      @(posedge bus.sample_core);
      bus.power_fail_drive = 1'b0;
      core_cycles(4);
      if (bus.dfi_cke !== 1'b0)
        bench_fail("dfi_cke high after the clk_core reset");
      core_cycles(1500);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != STATE_IDLE)
        bench_fail($sformatf("state %0d after a clk_core reset in a vault", status[3:0]));
      for (int k = 0; k < CHANNELS; k++)
        if (bus.ch_tx_valid[k] !== 1'b0)
          bench_fail("channel still sending after a clk_core reset in a vault");
      budget.seq_base = 32'h0000_0B00;
      run_vault(budget, 300000.0, 1'b0, none, none, dumped);

      // ALL RESETS DURING A VAULT
      budget.seq_base = 32'h0000_0C00;
      start_vault(budget, 1'b0);
      while (received.size() < 1)
        nand_cycles(20);
      #(0.31 * nand_period);
      pulse_resets(1'b1, 1'b1, 1'b1, 8);
      @(posedge bus.sample_core);
      bus.power_fail_drive = 1'b0;
      core_cycles(1000);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != STATE_IDLE)
        bench_fail($sformatf("state %0d after all resets in a vault", status[3:0]));
      write_budget(budget);
      budget.seq_base = 32'h0000_0D00;
      run_vault(budget, 300000.0, 1'b0, none, none, dumped);

      // RESETS ACROSS THE DIRECTORY WRITE AND THE VAULT START
      core_reset_on_mark_write();
      ctl_reset_on_start();

      // TEST MODE ENTRY AND EXIT
      test_mode_entry_exit();
    endtask

    // TEST MODE
    // Every run also runs on the stitched netlists, so scan_en is high only while clk_shift is
    // still, and clk_shift pulses only with scan_en low. No chain moves, and the clk_ctl flops
    // take their functional inputs.
    localparam real SHIFT_MARGIN = 10.0;    // scan_en and the AXI inputs change this far from clk_shift edges
    localparam real SHIFT_HIGH = 20.0;
    localparam int CAPTURE_EDGES = 10;      // scan_en rises after this many edges of the selected clock
    localparam int NAND_CAPTURES = 12;

    logic [190:0] held_value [4];
    bit [3:0] held_groups;
    bit [3:0] moved_groups;
    real moved_at [4];
    bit watch_on;
    int power_rise_edge;                    // power_fail rises just before this edge of a clk_core capture
    bit offer_pattern;                      // channel beats on chosen edges of a clk_nand capture

    // OUTPUTS BY DOMAIN
    function logic [190:0] output_group(int group);
      case (group)
        0: return {bus.dfi_address, bus.dfi_bank, bus.dfi_bg, bus.dfi_act_n, bus.dfi_cs_n, bus.dfi_cke, bus.dfi_odt,
                   bus.dfi_reset_n, bus.dfi_wrdata, bus.dfi_wrdata_en, bus.dfi_wrdata_mask, bus.dfi_rddata_en};
        1: return 191'({bus.ch_tx_data, bus.ch_tx_valid, bus.ch_tx_last, bus.ch_rx_ready});
        2: return 191'({bus.ctl_awready, bus.ctl_wready, bus.ctl_bresp, bus.ctl_bvalid, bus.ctl_arready, bus.ctl_rdata,
                        bus.ctl_rresp, bus.ctl_rvalid, bus.ctl_irq});
        default: return 191'(bus.scan_out);
      endcase
    endfunction

    function string group_name(int group);
      case (group)
        0: return "DFI outputs";
        1: return "channel outputs";
        2: return "AXI outputs";
        default: return "scan_out";
      endcase
    endfunction

    function void compare_held();
      for (int group = 0; group < 4; group++)
        if (held_groups[group] && !moved_groups[group] && output_group(group) !== held_value[group]) begin
          moved_groups[group] = 1'b1;
          moved_at[group] = $realtime;
        end
    endfunction

    // Groups 0 to 3: clk_core, clk_nand and clk_ctl outputs, scan_out.
    function void hold_outputs(bit [3:0] groups);
      for (int group = 0; group < 4; group++)
        held_value[group] = output_group(group);
      held_groups = groups;
      moved_groups = '0;
    endfunction

    function void expect_held(string step);
      compare_held();
      for (int group = 0; group < 4; group++)
        if (moved_groups[group])
          bench_fail($sformatf("%s: %s changed at %0.1f ns", step, group_name(group), moved_at[group]));
      held_groups = '0;
    endfunction

    task watch_outputs();
      while (watch_on) begin
        @(posedge bus.sample_core or posedge bus.sample_nand or posedge bus.sample_ctl or negedge bus.clk_shift);
        compare_held();
      end
    endtask

    function void expect_reset_outputs(string step);
      if (bus.ctl_awready !== 1'b0 || bus.ctl_wready !== 1'b0 || bus.ctl_arready !== 1'b0 || bus.ctl_bvalid !== 1'b0
          || bus.ctl_rvalid !== 1'b0 || bus.ctl_irq !== 1'b0)
        bench_fail($sformatf("%s: AXI ready %b%b%b, valid %b%b, ctl_irq %b, all 0 expected", step, bus.ctl_awready,
                             bus.ctl_wready, bus.ctl_arready, bus.ctl_bvalid, bus.ctl_rvalid, bus.ctl_irq));
      if (bus.dfi_cke !== 1'b0 || bus.dfi_reset_n !== 1'b0 || bus.dfi_cs_n !== 1'b1)
        bench_fail($sformatf("%s: dfi_cke %b dfi_reset_n %b dfi_cs_n %b, 0 0 1 expected", step, bus.dfi_cke,
                             bus.dfi_reset_n, bus.dfi_cs_n));
      if (bus.ch_tx_valid !== 4'd0 || bus.ch_rx_ready !== 4'd0)
        bench_fail($sformatf("%s: ch_tx_valid %b ch_rx_ready %b, both 0 expected", step, bus.ch_tx_valid,
                             bus.ch_rx_ready));
    endfunction

    // ENTRY AND EXIT
    // Resets and scan_en low from two clk_core periods before test_mode changes until ten after.
    task set_resets(input bit level);
      bus.rst_core_n_drive = level;
      bus.rst_ctl_n_drive = level;
      bus.rst_nand_n_drive = level;
      pins_now();
    endtask

    task enter_test_mode();
      bus.scan_en_drive = 1'b0;
      bus.capture_core_drive = 1'b0;
      bus.capture_nand_drive = 1'b0;
      bus.clk_shift_drive = 1'b0;
      set_resets(1'b0);
      #(2.0 * core_period);
      expect_reset_outputs("resets low before test_mode rises");
      bus.test_mode_drive = 1'b1;
      pins_now();
      #(10.0 * core_period);
      expect_reset_outputs("resets low in test mode");

      // The DFI keeps its reset values while clk_core is stopped, which the DRAM model would reject.
      dram_checks_on = 1'b0;
      set_resets(1'b1);
      power_rise_edge = 0;
      offer_pattern = 1'b0;
      watch_on = 1'b1;
      held_groups = '0;
      fork
        watch_outputs();
      join_none
      hold_outputs(4'b1111);
      #(6.0 * core_period);
      expect_held("resets released in test mode with scan_en low and clk_shift still");
    endtask

    task leave_test_mode();
      // scan_en high for five clk_core periods before it falls
      #(5.0 * core_period);
      bus.scan_en_drive = 1'b0;
      bus.capture_core_drive = 1'b0;
      bus.capture_nand_drive = 1'b0;
      bus.ctl_arvalid_drive = 1'b0;
      bus.ctl_rready_drive = 1'b0;
      bus.power_fail_drive = 1'b0;
      pins_now();
      #(SHIFT_MARGIN);
      watch_on = 1'b0;
      set_resets(1'b0);
      #(2.0 * core_period);
      bus.test_mode_drive = 1'b0;
      pins_now();
      dram_checks_on = 1'b1;
      #(10.0 * core_period);
      expect_reset_outputs("resets low after test_mode falls");
      clear_sources();
      for (int k = 0; k < CHANNELS; k++)
        rx_valid_percent[k] = 100;
      set_resets(1'b1);
      core_cycles(16);
    endtask

    // AXI ON CLK_SHIFT
    // clk_ctl takes clk_shift whenever test_mode is high. Inputs change SHIFT_MARGIN after a fall.
    task shift_cycle();
      #(SHIFT_MARGIN);
      bus.clk_shift_drive = 1'b1;
      pins_now();
      #(SHIFT_HIGH);
      bus.clk_shift_drive = 1'b0;
      pins_now();
      #(SHIFT_MARGIN);
    endtask

    task shift_read(input bit [11:0] address, input string step, output bit [31:0] data);
      bit address_taken;
      bit data_taken;
      bus.ctl_araddr_drive = address;
      bus.ctl_arvalid_drive = 1'b1;
      bus.ctl_rready_drive = 1'b1;
      pins_now();
      address_taken = 1'b0;
      data_taken = 1'b0;
      data = '0;
      for (int cycle = 0; cycle < 8 && !data_taken; cycle++) begin
        bit address_fire;
        address_fire = !address_taken && bus.ctl_arready === 1'b1;
        if (bus.ctl_rvalid === 1'b1) begin
          if (!address_taken)
            bench_fail($sformatf("%s: ctl_rvalid high before the address was taken", step));
          if (bus.ctl_rresp !== 2'b00)
            bench_fail($sformatf("%s: read of %03h answered %0d", step, address, bus.ctl_rresp));
          data = bus.ctl_rdata;
          data_taken = 1'b1;
        end
        shift_cycle();
        if (address_fire) begin
          address_taken = 1'b1;
          bus.ctl_arvalid_drive = 1'b0;
          pins_now();
        end
      end
      bus.ctl_arvalid_drive = 1'b0;
      bus.ctl_rready_drive = 1'b0;
      pins_now();
      if (!data_taken)
        bench_fail($sformatf("%s: read of %03h not answered in 8 clk_shift cycles", step, address));
    endtask

    task shift_write(input bit [11:0] address, input bit [31:0] data, input string step);
      bit address_taken;
      bit data_taken;
      bit response_taken;
      bus.ctl_awaddr_drive = address;
      bus.ctl_wdata_drive = data;
      bus.ctl_wstrb_drive = 4'hF;
      bus.ctl_awvalid_drive = 1'b1;
      bus.ctl_wvalid_drive = 1'b1;
      bus.ctl_bready_drive = 1'b1;
      pins_now();
      address_taken = 1'b0;
      data_taken = 1'b0;
      response_taken = 1'b0;
      for (int cycle = 0; cycle < 8 && !response_taken; cycle++) begin
        bit address_fire;
        bit data_fire;
        address_fire = !address_taken && bus.ctl_awready === 1'b1;
        data_fire = !data_taken && bus.ctl_wready === 1'b1;
        if (bus.ctl_bvalid === 1'b1) begin
          if (!(address_taken && data_taken))
            bench_fail($sformatf("%s: ctl_bvalid high before the address and data were taken", step));
          if (bus.ctl_bresp !== 2'b00)
            bench_fail($sformatf("%s: write of %03h answered %0d", step, address, bus.ctl_bresp));
          response_taken = 1'b1;
        end
        shift_cycle();
        if (address_fire) begin
          address_taken = 1'b1;
          bus.ctl_awvalid_drive = 1'b0;
        end
        if (data_fire) begin
          data_taken = 1'b1;
          bus.ctl_wvalid_drive = 1'b0;
        end
        pins_now();
      end
      bus.ctl_awvalid_drive = 1'b0;
      bus.ctl_wvalid_drive = 1'b0;
      bus.ctl_bready_drive = 1'b0;
      pins_now();
      if (!response_taken)
        bench_fail($sformatf("%s: write of %03h not answered in 8 clk_shift cycles", step, address));
    endtask

    // SHIFT WITH CLK_SHIFT STILL
    task shift_hold(input string step, input real duration);
      bus.scan_en_drive = 1'b1;
      pins_now();
      hold_outputs(4'b1111);
      #(duration);
      expect_held(step);
    endtask

    // STATUS is read with both selects low, which is a capture of the clk_ctl flops alone. scan_en
    // has been high for at least four clk_core periods.
    task status_read(input string step, output bit [31:0] status);
      bus.scan_en_drive = 1'b0;
      pins_now();
      hold_outputs(4'b0011);
      shift_read(ADDR_STATUS, step, status);
      expect_held({step, ": read of STATUS on clk_shift"});
      bus.scan_en_drive = 1'b1;
      pins_now();
      if (status[3:0] != STATE_IDLE)
        bench_fail($sformatf("%s: STATUS %08h, state IDLE expected", step, status));
    endtask

    // In test mode STATUS.CORE_IN_RESET falls only after a clk_core capture, and the core status
    // values read 0 until it does, so this comes before any count.
    task core_out_of_reset();
      bit [31:0] status;
      test_capture(0, "first clk_core capture from reset", status);
      for (int read = 1; read <= 4 && status[6] !== 1'b0; read++) begin
        shift_hold("shift between reads of STATUS", 5.0 * core_period);
        status_read($sformatf("read %0d of STATUS after the first clk_core capture", read), status);
      end
      if (status[6] !== 1'b0)
        bench_fail($sformatf("STATUS %08h after a clk_core capture and five reads, CORE_IN_RESET 0 expected", status));
    endtask

    function void expect_power_fail(string step, bit [31:0] status, bit expected);
      if (status[6] !== 1'b0 || status[7] !== expected)
        bench_fail($sformatf("%s: STATUS %08h, CORE_IN_RESET 0 and POWER_FAIL %0d expected", step, status, expected));
    endfunction

    // FAST CAPTURES
    // Beats on channel 0 at every clk_nand edge, on 1 at the fourth after scan_en falls, on 2 at
    // the fifth and on 3 at every other. The channel model sets valid 30% of a period after the edge
    // before.
    function void offer_for_edge(int domain, int edge_number);
      if (domain == 0 && edge_number == power_rise_edge) begin
        bus.power_fail_drive = 1'b1;
        pins_now();
      end
      if (domain == 1 && offer_pattern) begin
        rx_valid_percent[0] = 100;
        rx_valid_percent[1] = (edge_number == 4) ? 100 : 0;
        rx_valid_percent[2] = (edge_number == 5) ? 100 : 0;
        rx_valid_percent[3] = (edge_number == 4 || edge_number == 5) ? 0 : 100;
      end
    endfunction

    task wait_domain_edge(input int domain);
      if (domain == 0)
        @(posedge bus.clk_core);
      else
        @(posedge bus.clk_nand);
    endtask

    // Capture of clk_core (domain 0) or clk_nand (domain 1), then a read of STATUS. scan_en falls
    // 0.4 of a period after an edge, so the pulses are due on the fourth and fifth edges. The read
    // is presented throughout, and no AXI output may move before clk_shift pulses.
    task test_capture(input int domain, input string step, output bit [31:0] status);
      real period;
      period = (domain == 0) ? core_period : nand_period;
      bus.ctl_araddr_drive = ADDR_STATUS;
      bus.ctl_arvalid_drive = 1'b1;
      bus.ctl_rready_drive = 1'b1;
      bus.capture_core_drive = (domain == 0);
      bus.capture_nand_drive = (domain == 1);
      shift_hold({step, ": select set in shift"}, 6.0 * core_period);

      wait_domain_edge(domain);
      #1.0;
      offer_for_edge(domain, 1);
      #(0.4 * period - 1.0);
      bus.scan_en_drive = 1'b0;
      pins_now();
      hold_outputs(domain == 0 ? 4'b0110 : 4'b0101);
      for (int edge_number = 1; edge_number <= CAPTURE_EDGES; edge_number++) begin
        wait_domain_edge(domain);
        #1.0;
        offer_for_edge(domain, edge_number + 1);
      end
      #(0.4 * period - 1.0);
      bus.scan_en_drive = 1'b1;
      pins_now();
      expect_held(step);

      hold_outputs(4'b1111);
      #(period);
      bus.capture_core_drive = 1'b0;
      bus.capture_nand_drive = 1'b0;
      pins_now();
      #(5.0 * core_period);
      expect_held({step, ": shift after the capture"});
      status_read(step, status);
    endtask

    // ENTRY, AXI ON CLK_SHIFT AND EXIT
    // Memory contents are not kept across test mode, so the directory is cleared before the vault.
    task test_mode_entry_exit();
      bit [31:0] value;
      int dumped [$];
      int none [$];
      enter_test_mode();
      expect_reset_outputs("resets released in test mode");

      bus.ctl_araddr_drive = ADDR_ID;
      bus.ctl_arvalid_drive = 1'b1;
      bus.ctl_rready_drive = 1'b1;
      pins_now();
      hold_outputs(4'b1111);
      #(4.0 * 2.0 * core_period);
      expect_held("read of ID presented for four clk_ctl periods with clk_shift still");

      hold_outputs(4'b0011);
      shift_read(ADDR_ID, "ID in test mode", value);
      if (value !== ID_VALUE)
        bench_fail($sformatf("ID in test mode reads %08h, expected %08h", value, ID_VALUE));
      shift_write(ADDR_SEQ_BASE, 32'hC3A5_0F96, "SEQ_BASE in test mode");
      shift_read(ADDR_SEQ_BASE, "SEQ_BASE in test mode", value);
      if (value !== 32'hC3A5_0F96)
        bench_fail($sformatf("SEQ_BASE written in test mode reads %08h", value));
      expect_held("AXI accesses on clk_shift");
      shift_hold("shift with clk_shift still", 6.0 * core_period);
      leave_test_mode();

      reg_expect(ADDR_SEQ_BASE, 32'd0, '1, "SEQ_BASE after test mode");
      reg_expect(ADDR_STATUS, 32'd0, 32'hFFF, "STATUS after test mode");
      forget_directory(1'b1);
      clear_directory(1'b0);
      queue_mark(16'h7123);
      drain_marks();
      run_vault(ample_budget(32'h0000_0E00), 300000.0, 1'b0, none, none, dumped);
      if (dumped.size() != 1 || dumped[0] != 16'h7123)
        bench_fail("vault after test mode did not dump exactly the one region marked");
    endtask

    // CLK_NAND CAPTURES
    // The FIFO depth and the ready latency are open, so the channels are judged against each
    // other. power_fail is high throughout, and the filter rises on the 18th clk_core edge.
    task test_mode_nand_captures();
      vault_page pages [$];
      bit [31:0] status;
      logic [3:0] ready;
      logic [3:0] ready_before;
      int full_after [CHANNELS];
      int rose;
      build_restore_pages(16'h0400, 32'd0, CHANNELS, 64'h7E57, pages);
      queue_restore_pages(pages);
      for (int k = 0; k < CHANNELS; k++) begin
        rx_valid_percent[k] = 0;
        full_after[k] = 0;
      end
      enter_test_mode();
      core_out_of_reset();
      bus.power_fail_drive = 1'b1;
      pins_now();

      test_capture(1, "clk_nand capture with no beat offered", status);
      if (bus.ch_rx_ready !== 4'b1111)
        bench_fail($sformatf("ch_rx_ready %b after a clk_nand capture from reset, 1111 expected", bus.ch_rx_ready));
      ready_before = bus.ch_rx_ready;
      offer_pattern = 1'b1;
      for (int capture = 1; capture <= NAND_CAPTURES; capture++) begin
        test_capture(1, $sformatf("clk_nand capture %0d", capture), status);
        expect_power_fail($sformatf("after clk_nand capture %0d", capture), status, 1'b0);
        ready = bus.ch_rx_ready;
        for (int k = 0; k < CHANNELS; k++) begin
          if (ready[k] !== 1'b0 && ready[k] !== 1'b1)
            bench_fail($sformatf("ch_rx_ready[%0d] unknown after clk_nand capture %0d", k, capture));
          else if (ready[k] && !ready_before[k])
            bench_fail($sformatf("ch_rx_ready[%0d] rose after clk_nand capture %0d with clk_core stopped", k, capture));
          else if (!ready[k] && ready_before[k])
            full_after[k] = capture;
        end
        ready_before = ready;
      end
      bench_note($sformatf("clk_nand captures: channels full after captures %0d %0d %0d %0d (0 for none)", full_after[0],
                           full_after[1], full_after[2], full_after[3]));
      if (full_after[3] != 0)
        bench_fail($sformatf("channel 3, offered beats off the pulse edges only, full after clk_nand capture %0d",
                             full_after[3]));
      for (int k = 1; k < 3; k++)
        if (full_after[k] == 0)
          bench_fail($sformatf("channel %0d, offered a beat on edge %0d only, still ready after %0d clk_nand captures", k,
                               k + 3, NAND_CAPTURES));
      if (full_after[1] - full_after[2] > 1 || full_after[2] - full_after[1] > 1)
        bench_fail($sformatf("channels 1 and 2, one beat a capture each, full after clk_nand captures %0d and %0d",
                             full_after[1], full_after[2]));
      if (full_after[0] == 0 || (full_after[1] != 0 && full_after[0] > full_after[1])
          || (full_after[2] != 0 && full_after[0] > full_after[2]))
        bench_fail($sformatf("channel 0, offered a beat on every edge, full after clk_nand capture %0d", full_after[0]));

      // clk_core captures, with channel 3 offered a beat on every edge
      offer_pattern = 1'b0;
      for (int k = 0; k < CHANNELS; k++)
        rx_valid_percent[k] = (k == 3) ? 100 : 0;
      rose = 0;
      for (int capture = 1; capture <= 10 && rose == 0; capture++) begin
        test_capture(0, $sformatf("clk_core capture %0d after the clk_nand captures", capture), status);
        if (status[6] !== 1'b0)
          bench_fail($sformatf("STATUS %08h after clk_core capture %0d, CORE_IN_RESET 0 expected", status, capture));
        if (status[7] === 1'b1)
          rose = capture;
      end
      if (rose != 9)
        bench_fail($sformatf("power_fail high from before the clk_nand captures: STATUS.POWER_FAIL set after clk_core %s",
                             rose == 0 ? "capture 10 still not" : $sformatf("capture %0d, 9 expected", rose)));
      else
        bench_note("power_fail high from before the clk_nand captures: power-fail filter up after clk_core capture 9");
      if (bus.ch_rx_ready !== ready_before)
        bench_fail($sformatf("ch_rx_ready %b after the clk_core captures, %b before", bus.ch_rx_ready, ready_before));
      leave_test_mode();
      reg_expect(ADDR_STATUS, 32'd0, 32'hFFF, "STATUS after test mode");
    endtask

    // CLK_CORE CAPTURE PULSE POSITIONS
    // The filter rises on the 18th edge that samples power_fail high: after capture 9 when it
    // rises before the fourth edge, after capture 10 when it rises between the pulses.
    task core_capture_series(input string step, input int rise_edge, input int expected);
      bit [31:0] status;
      int rose;
      rose = 0;
      power_rise_edge = rise_edge;
      for (int capture = 1; capture <= expected + 1 && rose == 0; capture++) begin
        test_capture(0, $sformatf("%s, clk_core capture %0d", step, capture), status);
        power_rise_edge = 0;
        if (status[6] !== 1'b0)
          bench_fail($sformatf("%s: STATUS %08h after clk_core capture %0d, CORE_IN_RESET 0 expected", step, status,
                               capture));
        if (status[7] === 1'b1)
          rose = capture;
      end
      if (rose != expected)
        bench_fail($sformatf("%s: STATUS.POWER_FAIL set after clk_core %s", step,
                             rose == 0 ? $sformatf("capture %0d still not", expected + 1)
                                       : $sformatf("capture %0d, %0d expected", rose, expected)));
      else
        bench_note($sformatf("%s: power-fail filter up after clk_core capture %0d", step, rose));
    endtask

    task test_mode_core_captures();
      bit [31:0] status;
      enter_test_mode();
      core_out_of_reset();
      core_capture_series("power_fail rising after the third edge", 4, 9);

      bus.power_fail_drive = 1'b0;
      pins_now();
      for (int capture = 1; capture <= 2; capture++) begin
        test_capture(0, $sformatf("clk_core capture %0d with power_fail low", capture), status);
        expect_power_fail($sformatf("after clk_core capture %0d with power_fail low", capture), status, capture == 1);
      end

      core_capture_series("power_fail rising between the pulses", 5, 10);
      leave_test_mode();
      reg_expect(ADDR_STATUS, 32'd0, 32'hFFF, "STATUS after test mode");
    endtask

    // GROUPS SENT AGAIN AFTER A CLK_NAND RESET
    // Each trial starts from a clk_core reset, which abandons the last trial's vault and keeps the
    // directory, and lets the trial stop as soon as the pages after its resets have been judged.
    task vault_trial_start(input budget_t budget);
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      bus.power_fail_drive = 1'b0;
      pins_now();
      core_cycles(4);
      read_seq_base = budget.seq_base;
      clear_sink_state();
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      mark_queue.push_back('{ACTION_POWER_HIGH, 0});
      drain_marks();
    endtask

    task vault_trial_abandon();
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      bus.power_fail_drive = 1'b0;
      pins_now();
      core_cycles(4);
    endtask

    task nand_reset_at(input real fall_time, output real fall);
      if (fall_time > $realtime)
        #(fall_time - $realtime);
      fall = $realtime;
      pulse_resets(1'b0, 1'b0, 1'b1, 8);
    endtask

    // Oldest group of the vault with a page that had not moved whole by the given time.
    function int oldest_open_group(bit [31:0] seq_base, real fall);
      bit whole [int];
      int group;
      foreach (received[i])
        if (received_time[i] < fall && received[i].kind() == KIND_DATA)
          whole[int'(received[i].seq() - seq_base)] = 1'b1;
      group = 0;
      while (whole.exists(4 * group) && whole.exists(4 * group + 1) && whole.exists(4 * group + 2)
             && whole.exists(4 * group + 3))
        group++;
      return group;
    endfunction

    // Latest clk_nand edge at which a page of the group moved its last beat after the given time,
    // or -1 while one of its pages has not.
    function real group_whole_after(bit [31:0] seq_base, int group, real after);
      real latest [GROUP_PAGES];
      real result;
      foreach (latest[slot])
        latest[slot] = -1.0;
      foreach (received[i]) begin
        int offset;
        offset = int'(received[i].seq() - seq_base);
        if (received_time[i] > after && received[i].kind() == KIND_DATA && offset / GROUP_PAGES == group)
          latest[offset % GROUP_PAGES] = received_time[i];
      end
      result = 0.0;
      foreach (latest[slot]) begin
        if (latest[slot] < 0.0)
          return -1.0;
        if (latest[slot] > result)
          result = latest[slot];
      end
      return result;
    endfunction

    task wait_group_whole(input bit [31:0] seq_base, input int group, input real after, input string what,
                          output real whole);
      real deadline;
      int pages_seen;
      deadline = $realtime + 100000.0;
      pages_seen = received.size();
      whole = group_whole_after(seq_base, group, after);
      while (whole < 0.0) begin
        @(posedge bus.sample_nand);
        if ($realtime > deadline)
          fatal($sformatf("%s: group %0d never moved whole", what, group));
        if (received.size() != pages_seen) begin
          pages_seen = received.size();
          whole = group_whole_after(seq_base, group, after);
        end
      end
    endtask

    // Every data page header must carry the region and page_in_region of its sequence number.
    function void check_page_labels(bit [31:0] seq_base, int regions [$], string what);
      foreach (page_starts[i]) begin
        int offset;
        bit [15:0] region;
        if (page_starts[i].kind != KIND_DATA)
          continue;
        offset = int'(page_starts[i].seq - seq_base);
        if (offset < 0 || offset >= PAGES_PER_REGION * regions.size()) begin
          bench_fail($sformatf("%s: data page %08h beyond the %0d pages of the dirty regions", what, page_starts[i].seq,
                               PAGES_PER_REGION * regions.size()));
          continue;
        end
        region = 16'(regions[offset / PAGES_PER_REGION]);
        if (page_starts[i].region != region || page_starts[i].page_index != 4'(offset % PAGES_PER_REGION))
          bench_fail($sformatf("%s: page %08h carries region %04h page %0d, where that number is region %04h page %0d (every dirty region is dumped in ascending order, and a group sent again keeps its own numbers)",
                               what, page_starts[i].seq, page_starts[i].region, page_starts[i].page_index, region,
                               offset % PAGES_PER_REGION));
      end
    endfunction

    // The first page that each channel starts once the pin has risen must belong to one group, no
    // later than the oldest group that had not moved whole when it fell. A manifest counts as the
    // group after the last data page. A beat that the sink took at its sample just before the fall
    // is logged at the next edge, which the fall has cut, so pages are counted from the rise.
    task check_resume(input bit [31:0] seq_base, input real fall, input string what, output int group);
      int oldest;
      int first [CHANNELS];
      int starts_seen;
      bit manifest_seen;
      bit complete;
      real deadline;
      string pages;
      oldest = oldest_open_group(seq_base, fall);
      deadline = $realtime + 60000.0;
      starts_seen = -1;
      do begin
        @(posedge bus.sample_nand);
        if ($realtime > deadline)
          fatal($sformatf("%s: not every channel started a page within 60 us of the clk_nand reset", what));
        if (page_starts.size() == starts_seen)
          continue;
        starts_seen = page_starts.size();
        foreach (first[k])
          first[k] = -1;
        manifest_seen = 1'b0;
        foreach (page_starts[i]) begin
          if (page_starts[i].time_ns > fall + 8.0 * core_period && first[page_starts[i].channel] < 0) begin
            first[page_starts[i].channel] = i;
            if (page_starts[i].kind == KIND_MANIFEST)
              manifest_seen = 1'b1;
          end
        end
        complete = 1'b1;
        foreach (first[k])
          if (first[k] < 0)
            complete = 1'b0;
      end while (!complete && !manifest_seen);
      group = -1;
      pages = "";
      foreach (first[k]) begin
        int offset;
        if (first[k] < 0)
          continue;
        offset = int'(page_starts[first[k]].seq - seq_base);
        pages = {pages, $sformatf(" %08h", page_starts[first[k]].seq)};
        if (group < 0 || offset / GROUP_PAGES < group)
          group = offset / GROUP_PAGES;
      end
      foreach (first[k]) begin
        if (first[k] >= 0 && page_starts[first[k]].kind == KIND_DATA
            && int'(page_starts[first[k]].seq - seq_base) / GROUP_PAGES != group)
          bench_fail($sformatf("%s: after the clk_nand reset the channels started pages%s, not the pages of one group",
                               what, pages));
      end
      if (group > oldest)
        bench_fail($sformatf("%s: after the clk_nand reset the vault went on at group %0d (pages%s) while group %0d had not moved whole (the vault must go back to the oldest group not sent whole)",
                             what, group, pages, oldest));
    endtask

    // RESET AS THE HEAD GROUP RETIRES
    // One region and no costs. rst_nand_n falls a stepped time after the clk_nand edge at which the
    // last of group 0's pages moved whole, across the cycles in which its page-sent report reaches
    // vault control. A second fall 100 ns after the resumed group has moved whole again must send
    // the next group again under its own numbers.
    localparam int RETIRE_STEPS = 6;
    localparam int RETIRE_WHOLE_STEP = 2;   // the step at 53.3 ns runs to the manifest

    task scenario_nand_reset_retire();
      budget_t budget;
      int regions [$];
      int dumped [$];
      int none [$];
      int resumed;
      real whole;
      real fall;
      string what;
      scenario("nand_reset_retire");
      regions = {int'(vault_model::region_of(0, 5, 11))};
      queue_mark(regions[0]);
      drain_marks();
      budget.energy = 32'hFFFF_FFFF;
      budget.reserve = 32'd0;
      budget.line_cost = 32'd0;
      budget.program_cost = 32'd0;
      budget.seq_base = 32'h0004_1000;
      write_budget(budget);
      for (int step = 0; step < RETIRE_STEPS; step++) begin
        real delay;
        int errors_before;
        errors_before = error_count;
        delay = 40.0 + real'(step) * core_period / 2.0;
        what = $sformatf("nand_reset_retire, fall %0.1f ns after group 0 moved whole", delay);
        vault_trial_start(budget);
        wait_group_whole(budget.seq_base, 0, 0.0, what, whole);
        nand_reset_at(whole + delay, fall);
        check_resume(budget.seq_base, fall, what, resumed);
        wait_group_whole(budget.seq_base, resumed, fall, what, whole);
        nand_reset_at(whole + 100.0, fall);
        check_resume(budget.seq_base, fall, {what, ", second reset"}, resumed);
        check_page_labels(budget.seq_base, regions, what);
        if (step == RETIRE_WHOLE_STEP && error_count == errors_before) begin
          finish_vault(200000.0);
          check_page_labels(budget.seq_base, regions, what);
          check_vault(budget, power_fail_time, 1'b1, 1'b0, regions, none, dumped);
        end
      end
      vault_trial_abandon();
      clear_directory(1'b0);
    endtask

    // RESET IN A BUDGET CHECK
    // Two regions with every ready high and the PHY latency fixed. A first vault measures the
    // cycles from group 0's first READ (bank 0) to group 1's first READ (bank 1), and rst_nand_n
    // then falls a stepped number of cycles before the latter, while vault control checks group
    // 1's budget and group 0's pages are still on the channels.
    localparam int CHECK_FIRST = 13;        // cycles before group 1's first READ
    localparam int CHECK_LAST = 34;
    localparam int CHECK_STEP = 3;
    localparam int CHECK_WHOLE = 22;        // the step that runs to the manifest

    task wait_dfi_read(input bit [1:0] bank, input real timeout_ns, input string what, output real edge_time);
      real deadline;
      deadline = $realtime + timeout_ns;
      do begin
        @(posedge bus.sample_core);
        if ($realtime > deadline)
          fatal($sformatf("%s: no READ of bank %0d", what, bank));
      end while (!(bus.dfi_cke === 1'b1 && bus.dfi_cs_n === 1'b0 && bus.dfi_act_n === 1'b1
                   && bus.dfi_address[16:14] === 3'b101 && bus.dfi_bank === bank));
      edge_time = bus.last_core_edge;
    endtask

    task scenario_nand_reset_check();
      budget_t budget;
      int regions [$];
      int dumped [$];
      int none [$];
      int resumed;
      int gap;
      real first_read;
      real second_read;
      real fall;
      string what;
      scenario("nand_reset_check");
      regions = {int'(vault_model::region_of(0, 7, 2)), int'(vault_model::region_of(1, 3, 30))};
      foreach (regions[i])
        queue_mark(regions[i]);
      drain_marks();
      budget = ample_budget(32'h0004_2000);
      write_budget(budget);
      read_latency_min = 7;
      read_latency_max = 7;
      vault_trial_start(budget);
      wait_dfi_read(2'd0, 20000.0, "nand_reset_check", first_read);
      wait_dfi_read(2'd1, 20000.0, "nand_reset_check", second_read);
      gap = int'((second_read - first_read) / core_period);
      bench_note($sformatf("group 1's first READ %0d cycles after group 0's", gap));
      for (int lead = CHECK_FIRST; lead <= CHECK_LAST; lead += CHECK_STEP) begin
        int errors_before;
        errors_before = error_count;
        what = $sformatf("nand_reset_check, fall %0d cycles before group 1's first READ", lead);
        vault_trial_start(budget);
        wait_dfi_read(2'd0, 20000.0, what, first_read);
        nand_reset_at(first_read + (real'(gap - lead) + 0.5) * core_period, fall);
        check_resume(budget.seq_base, fall, what, resumed);
        check_page_labels(budget.seq_base, regions, what);
        if (lead == CHECK_WHOLE && error_count == errors_before) begin
          finish_vault(400000.0);
          check_page_labels(budget.seq_base, regions, what);
          check_vault(budget, power_fail_time, 1'b1, 1'b0, regions, none, dumped);
        end
      end
      vault_trial_abandon();
      read_latency_min = 2;
      read_latency_max = 12;
      clear_directory(1'b0);
    endtask

    // RESET AS A REGION IS TAKEN
    // Two regions, the first in RAM 0 word 3. The start edge follows from the rise of power_fail,
    // and rst_nand_n falls in the middle of each cycle from the start edge to 16 cycles after it,
    // while the walker queues the first region and vault control takes it.
    localparam int TAKE_CYCLES = 16;

    task scenario_nand_reset_take();
      budget_t budget;
      int regions [$];
      int resumed;
      real start_edge;
      real fall;
      string what;
      scenario("nand_reset_take");
      regions = {int'(vault_model::region_of(0, 3, 6)), int'(vault_model::region_of(0, 40, 1))};
      foreach (regions[i])
        queue_mark(regions[i]);
      drain_marks();
      budget = ample_budget(32'h0004_3000);
      write_budget(budget);
      for (int cycle = 0; cycle < TAKE_CYCLES; cycle++) begin
        what = $sformatf("nand_reset_take, fall %0d.5 cycles after the start edge", cycle);
        pulse_resets(1'b1, 1'b0, 1'b0, 8);
        bus.power_fail_drive = 1'b0;
        pins_now();
        core_cycles(4);
        read_seq_base = budget.seq_base;
        clear_sink_state();
        reg_write(ADDR_CONTROL, CONTROL_ARM);
        @(posedge bus.sample_core);
        start_edge = bus.last_core_edge + real'(1 + START_EDGE) * core_period;
        bus.power_fail_drive = 1'b1;
        power_fail_time = $realtime;
        nand_reset_at(start_edge + (real'(cycle) + 0.5) * core_period, fall);
        check_resume(budget.seq_base, fall, what, resumed);
        check_page_labels(budget.seq_base, regions, what);
      end
      vault_trial_abandon();
      clear_directory(1'b0);
    endtask

    // CLK_NAND RESETS DURING A VAULT
    task run_nand_resets();
      vault_page pages [$];
      vault_page ordered [$];
      int dumped [$];
      int none [$];
      budget_t budget;
      real cutoff;
      bench_start(1'b1);
      scenario_nand_reset_budget();
      scenario_nand_reset_manifest();
      scenario_nand_reset_retire();
      scenario_nand_reset_check();
      scenario_nand_reset_take();

      queue_mark(16'h2468);
      queue_mark(16'hACE0);
      drain_marks();
      budget = ample_budget(32'h0000_0D02);
      budget.energy = 32'd10000000;
      start_vault(budget, 1'b1);
      cutoff = power_fail_time + 14.0 * core_period;

      // one reset in each part of a beat transfer, timed from a beat on channel 0
      for (int step = 0; step < 8; step++) begin
        longint target;
        target = beats_taken[0] + 200 + 97 * step;
        while (beats_taken[0] < target)
          @(posedge bus.sample_nand);
        #(nand_period / 8.0 * real'(step));
        pulse_resets(1'b0, 1'b0, 1'b1, 8);
      end
      finish_vault(800000.0);
      check_vault(budget, cutoff, 1'b1, 1'b1, none, none, dumped);
      if (partial_drops[0] == 0)
        bench_fail("no page was cut by the clk_nand resets");

      // THE FLASH COPY, REPEATS INCLUDED, RESTORES IN SEQUENCE
      captured_pages(pages);
      unique_pages(pages, budget.seq_base, ordered);
      start_restore(budget.seq_base, ordered.size(), 32'd0);
      foreach (pages[i])
        rx_pages[pages[i].seq() % CHANNELS].push_back(pages[i]);
      while (rx_next[1] < 2)
        nand_cycles(20);
      nand_cycles(300);
      pulse_resets(1'b0, 1'b0, 1'b1, 8);
      finish_restore(ordered, 0, budget.seq_base + ordered.size(), 800000.0, 1'b1);
      if (rx_rewinds == 0)
        bench_fail("the clk_nand reset in restore cut no page");

      // CLK_NAND RESETS AGAINST THE RESTORE WRITES
      scenario_restore_reset_on_write();

      // CLK_NAND CAPTURES FROM RESET
      test_mode_nand_captures();
    endtask

    // INTERRUPT OUTPUT CHECKS
    task irq_watch();
      forever begin
        @(posedge bus.sample_ctl);
        if (irq_hold >= 0 && bus.ctl_irq !== 1'(irq_hold)) begin
          bench_fail($sformatf("ctl_irq %b %s", bus.ctl_irq, irq_hold_reason));
          irq_hold = -1;
        end
      end
    endtask

    function void hold_irq(int level, string reason);
      irq_hold = level;
      irq_hold_reason = reason;
    endfunction

    task wait_irq_level(input bit level, input real timeout_ns, input string what);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (bus.ctl_irq !== level) begin
        @(posedge bus.sample_ctl);
        if ($realtime > deadline)
          fatal($sformatf("ctl_irq not %0d within %0.0f ns: %s", level, timeout_ns, what));
      end
    endtask

    // A write after which ctl_irq must take the given level one clk_ctl cycle after the write
    // takes effect, and not before.
    task irq_after_write(input bit [11:0] address, input bit [31:0] data, input bit level, input string what);
      bit [1:0] response;
      bit written;
      longint irq_edge;
      int after;
      if (bus.ctl_irq === level)
        bench_fail($sformatf("%s: ctl_irq already %0d before the write", what, level));
      irq_edge = -1;
      written = 1'b0;
      fork
        begin
          axi_write(address, data, 4'hF, response);
          written = 1'b1;
        end
        begin
          after = 0;
          while (irq_edge < 0 && after < 16) begin
            @(posedge bus.sample_ctl);
            if (bus.ctl_irq === level)
              irq_edge = bus.ctl_cycle;
            else if (written)
              after++;
          end
        end
      join
      if (response !== 2'b00)
        bench_fail($sformatf("%s: write of %03h answered %0d", what, address, response));
      if (irq_edge < 0)
        bench_fail($sformatf("%s: ctl_irq did not go to %0d", what, level));
      else if (irq_edge != write_response_edge + 1)
        bench_fail($sformatf("%s: ctl_irq went to %0d %0d cycles after the write took effect, expected 1", what, level,
                             irq_edge - write_response_edge));
    endtask

    // Reads IRQ_STATUS until VAULT_DONE shows, and returns that read.
    task poll_vault_done(input real timeout_ns, output bit [31:0] value);
      real deadline;
      deadline = $realtime + timeout_ns;
      do begin
        reg_read(ADDR_IRQ_STATUS, value);
        if ($realtime > deadline)
          fatal($sformatf("VAULT_DONE not set within %0.0f ns", timeout_ns));
      end while (!value[0]);
    endtask

    // TRUNCATING BUDGETS
    // The first check fails, so a vault with a dirty region sends a truncated manifest alone.
    function budget_t failing_budget(bit [31:0] seq_base);
      budget_t budget;
      budget.energy = 32'd300;
      budget.reserve = 32'd50;
      budget.line_cost = 32'd1;
      budget.program_cost = 32'd100;
      budget.seq_base = seq_base;
      return budget;
    endfunction

    function budget_t one_group_budget(bit [31:0] seq_base);
      budget_t budget;
      budget.reserve = 32'd1000;
      budget.line_cost = 32'd1;
      budget.program_cost = 32'd10;
      budget.energy = 32'(vault_model::group_need(budget.reserve, budget.line_cost, budget.program_cost));
      budget.seq_base = seq_base;
      return budget;
    endfunction

    // COMPLETE VAULT
    // Both vault bits are enabled. Clearing VAULT_DONE must then drop ctl_irq, which it would not
    // with VAULT_TRUNCATED set.
    task complete_vault_irq(input budget_t budget);
      int dumped [$];
      int none [$];
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE | IRQ_VAULT_TRUNCATED});
      start_vault(budget, 1'b0);
      wait_irq_level(1'b1, 300000.0, "end of a complete vault");
      reg_expect(ADDR_IRQ_STATUS, {27'd0, vault_model::vault_irq(1'b1)}, '1, "IRQ_STATUS after a complete vault");
      irq_after_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE}, 1'b0, "VAULT_DONE cleared after a complete vault");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
      after_vault_done();
      reg_expect(ADDR_STATUS, 32'h20, 32'h20, "MANIFEST_COMPLETE of a vault planned complete");
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped);
    endtask

    // W1C AGAINST THE SET OF VAULT_TRUNCATED
    // A vault of the manifest alone ends a nearly fixed number of clk_ctl cycles after power_fail
    // rises, as only the clk_nand crossings move it. The first trial measures that delay with no
    // write, and each later one aims a W1C of bit 4 alone at an offset from it. With VAULT_DONE
    // alone enabled, its set edge is one cycle before ctl_irq rises, and bit 4 must survive every
    // write that takes effect at that edge or before it.
    task scenario_truncated_w1c();
      budget_t budget;
      bit [31:0] value;
      bit expected;
      longint start_edge;
      longint done_edge;
      longint write_edge;
      longint delay;
      int hits;
      int trials;
      int dumped [$];
      int none [$];
      scenario("truncated_w1c");
      delay = -1;
      hits = 0;
      trials = 0;
      for (int trial = 0; trial < 11; trial++) begin
        int offset;
        offset = (trial + 4) % 5 - 2;
        budget = failing_budget(32'h0000_8000 + 32'(trial));
        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
        reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE});
        write_budget(budget);
        read_seq_base = budget.seq_base;
        clear_sink_state();
        reg_write(ADDR_CONTROL, CONTROL_ARM);

        @(posedge bus.sample_ctl);
        bus.power_fail_drive = 1'b1;
        pins_now();
        power_fail_time = $realtime;
        start_edge = bus.ctl_cycle;
        write_edge = -1;
        done_edge = -1;
        fork
          if (delay >= 0) begin
            while (bus.ctl_cycle < start_edge + delay + offset - 3)
              @(posedge bus.sample_ctl);
            #1.0;
            write_order = 0;
            reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED});
            write_order = -1;
            write_edge = write_response_edge;
          end
          begin
            wait_irq_level(1'b1, 100000.0, "end of a vault of the manifest alone");
            done_edge = bus.ctl_cycle - 1;
          end
        join
        after_vault_done();
        check_vault(budget, power_fail_time, 1'b0, 1'b0, none, none, dumped, 1'b0);

        reg_read(ADDR_IRQ_STATUS, value);
        if (delay < 0) begin
          delay = done_edge - start_edge;
          expected = 1'b1;
          bench_note($sformatf("VAULT_DONE %0d clk_ctl cycles after power_fail, no write", delay));
        end else begin
          trials++;
          expected = write_edge <= done_edge;
          if (write_edge == done_edge)
            hits++;
          bench_note($sformatf("VAULT_DONE %0d cycles after power_fail, W1C %0d cycles from it, VAULT_TRUNCATED %0d",
                               done_edge - start_edge, write_edge - done_edge, value[4]));
        end
        if (!value[0])
          bench_fail($sformatf("IRQ_STATUS %08h after a truncated vault lacks VAULT_DONE", value));
        if (value[4] != expected)
          bench_fail($sformatf("VAULT_TRUNCATED %0d with its W1C %0d cycles from the set, expected %0d", value[4],
                               write_edge - done_edge, expected));
      end
      bench_note($sformatf("W1C of VAULT_TRUNCATED in the cycle of its set: %0d of %0d trials", hits, trials));
      if (hits == 0)
        bench_fail("no W1C of VAULT_TRUNCATED took effect in the cycle of its set");
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
    endtask

    // NEXT VAULT'S MARGIN
    // The first vault runs from an empty directory and completes. ARM is set again and power_fail
    // held during it, so the second vault starts from VAULT_DONE. Its region is marked once the
    // first manifest shows on its channel, after the walker's scan, and its first check fails. The
    // margin is counted from the first vault's VAULT_DONE edge, one clk_ctl edge after the take
    // edge found from ctl_irq, to the second vault's DRAM entry and manifest as the ports show
    // them. FIRST_SEQ takes the manifest's value when the manifest starts.
    task scenario_next_vault_margin();
      budget_t first;
      budget_t second;
      bit [31:0] value;
      bit [31:0] energy_left;
      real cke_falls [$];
      real cke_rises [$];
      bit cke_level;
      bit watching;
      real done_edge;
      longint done_index;
      longint last_old_read;
      longint first_new_read;
      real beat_time;
      real deadline;
      int cke_fall;
      int cke_rise;
      vault_page expected;
      int manifests;
      scenario("next_vault_margin");
      clear_directory(1'b0);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE | IRQ_VAULT_TRUNCATED});
      first = failing_budget(32'h0000_9000);
      second = failing_budget(32'h0000_9101);
      start_vault(first, 1'b0);
      deadline = $realtime + 2000.0;
      do begin
        reg_read(ADDR_STATUS, value);
        if ($realtime > deadline)
          fatal("next_vault_margin: the first vault did not start");
      end while (value[3:0] == STATE_IDLE);
      ctl_cycles(4);
      reg_expect(ADDR_CONTROL, 32'd0, 32'h1, "ARM after the first vault started");
      write_budget(second);
      reg_write(ADDR_CONTROL, CONTROL_ARM);

      // MARK FOR THE SECOND VAULT
      deadline = $realtime + 60000.0;
      while (beats_taken[first.seq_base % CHANNELS] == 0) begin
        nand_cycles(10);
        if ($realtime > deadline)
          fatal("next_vault_margin: no manifest from the first vault");
      end
      queue_mark(vault_model::region_of(0, 9'h000, 7));
      drain_marks();

      // PORT SIGNS OF THE SECOND VAULT
      watching = 1'b1;
      cke_level = bus.dfi_cke;
      beat_time = -1.0;
      last_old_read = -1;
      first_new_read = -1;
      fork
        while (watching) begin
          @(posedge bus.sample_core);
          if (bus.dfi_cke !== cke_level) begin
            cke_level = bus.dfi_cke;
            if (cke_level)
              cke_rises.push_back(bus.last_core_edge);
            else
              cke_falls.push_back(bus.last_core_edge);
          end
        end
        while (watching && beat_time < 0.0) begin
          @(posedge bus.sample_nand);
          if (bus.ch_tx_valid[second.seq_base % CHANNELS] === 1'b1)
            beat_time = bus.last_nand_edge;
        end
        begin
          wait_irq_level(1'b1, 60000.0, "end of the first vault");
          done_index = bus.ctl_cycle - longint'(TAKE_TO_IRQ) + 1;
          done_edge = bus.last_core_edge - 2.0 * real'(TAKE_TO_IRQ - 1) * core_period;
          reg_read(ADDR_IRQ_STATUS, value);
          if (value != {27'd0, vault_model::vault_irq(1'b1)})
            bench_fail($sformatf("next_vault_margin: IRQ_STATUS %08h after the first vault, which completed", value));
          reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
          deadline = $realtime + 5000.0;
          do begin
            reg_read(ADDR_FIRST_SEQ, value);
            if (value == first.seq_base)
              last_old_read = read_accept_edge;
            else if (value == second.seq_base)
              first_new_read = read_accept_edge;
            else
              bench_fail($sformatf("next_vault_margin: FIRST_SEQ %08h", value));
            if ($realtime > deadline)
              fatal("next_vault_margin: the second vault's manifest did not start");
          end while (first_new_read < 0);
          wait_irq_level(1'b0, 1000.0, "VAULT_DONE of the first vault cleared");
          wait_irq_level(1'b1, 30000.0, "end of the second vault");
          reg_read(ADDR_IRQ_STATUS, value);
          if (value != {27'd0, vault_model::vault_irq(1'b0)})
            bench_fail($sformatf("next_vault_margin: IRQ_STATUS %08h after the second vault, which was truncated",
                                 value));
          reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
          watching = 1'b0;
        end
      join
      after_vault_done();

      // FIGURES
      cke_fall = -1;
      cke_rise = -1;
      foreach (cke_falls[i])
        if (cke_fall < 0 && cke_falls[i] > done_edge)
          cke_fall = int'((cke_falls[i] - done_edge) / core_period);
      foreach (cke_rises[i])
        if (cke_rise < 0 && cke_rises[i] > done_edge)
          cke_rise = int'((cke_rises[i] - done_edge) / core_period);
      bench_note($sformatf("next vault: from the first vault's VAULT_DONE edge, dfi_cke falls after %0d and rises after %0d clk_core cycles, FIRST_SEQ changes after %0d to %0d, the manifest's first beat moves after %0.1f",
                           cke_fall, cke_rise, last_old_read < 0 ? -1 : 2 * (last_old_read - done_index),
                           2 * (first_new_read - done_index), (beat_time - done_edge) / core_period));
      if (beat_time < 0.0 || cke_rise < 0)
        bench_fail("next_vault_margin: no DRAM entry or manifest of the second vault seen");

      // BOTH MANIFESTS
      manifests = 0;
      foreach (received[i]) begin
        int mismatch;
        if (received[i].kind() != KIND_MANIFEST)
          continue;
        manifests++;
        if (received[i].seq() == first.seq_base)
          expected = vault_model::manifest_page(first.seq_base, 32'd0, 1'b1);
        else
          expected = vault_model::manifest_page(second.seq_base, 32'd0, 1'b0);
        mismatch = received[i].compare(expected);
        if (mismatch >= 0)
          bench_fail($sformatf("next_vault_margin: manifest %08h word %0d is %08h, expected %08h", received[i].seq(),
                               mismatch, received[i].word[mismatch], expected.word[mismatch]));
      end
      if (manifests != 2 || received.size() != 2)
        bench_fail($sformatf("next_vault_margin: %0d pages, %0d of them manifests, expected two manifests",
                             received.size(), manifests));
      void'(vault_model::budget_groups(second.energy, second.reserve, second.line_cost, second.program_cost, 1,
                                       energy_left));
      reg_expect(ADDR_STATUS, STATE_VAULT_DONE, 32'h3F, "STATUS after the second vault");
      reg_expect(ADDR_PAGES_WRITTEN, 32'd0, '1, "PAGES_WRITTEN after the second vault");
      reg_expect(ADDR_FIRST_SEQ, second.seq_base, '1, "FIRST_SEQ after the second vault");
      reg_expect(ADDR_LAST_SEQ, second.seq_base - 32'd1, '1, "LAST_SEQ after the second vault");
      reg_expect(ADDR_ENERGY_LEFT, energy_left, '1, "ENERGY_LEFT after the second vault");
      reg_expect(ADDR_CONTROL, 32'd0, 32'h1, "ARM after the second vault");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
    endtask

    // VAULT_TRUNCATED AND ITS ENABLE
    task run_truncated_irq();
      bit [31:0] value;
      bit [1:0] response;
      int dumped [$];
      int none [$];
      budget_t budget;
      bench_start(1'b1);

      // REGISTER BITS
      reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
      reg_expect(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after reset");
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED});
      reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_ENABLE with bit 4 alone");
      axi_write(ADDR_IRQ_ENABLE, 32'h0000_000F, 4'b1110, response);
      reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_ENABLE after a write without its strobe");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFEF);
      reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, '1, "IRQ_ENABLE with bit 4 written 0");
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after a W1C of every bit");
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq high with IRQ_STATUS clear");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);

      // COMPLETE VAULTS NEVER SET IT
      // the manifest alone from an empty directory with no energy, then a region with ample energy
      budget = failing_budget(32'h0000_6000);
      budget.energy = 32'd0;
      complete_vault_irq(budget);
      queue_mark(vault_model::region_of(1, 9'h033, 12));
      drain_marks();
      complete_vault_irq(ample_budget(32'h0000_6100));

      // A TRUNCATED VAULT SETS IT WITH VAULT_DONE
      // Bits 1 to 3 are enabled but never set, so ctl_irq must stay low with bit 4 set.
      queue_mark(vault_model::region_of(0, 9'h002, 9));
      drain_marks();
      budget = one_group_budget(32'h0000_6200);
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR | IRQ_CLEAR_DONE});
      hold_irq(0, "with VAULT_TRUNCATED and VAULT_DONE disabled");
      start_vault(budget, 1'b0);
      poll_vault_done(200000.0, value);
      if (value[4:0] != vault_model::vault_irq(1'b0))
        bench_fail($sformatf("IRQ_STATUS %08h at the first read with VAULT_DONE of a truncated vault", value));
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE});
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS & ~IRQ_VAULT_TRUNCATED});
      ctl_cycles(4);
      hold_irq(-1, "");
      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_STATUS after VAULT_DONE was cleared");

      // ITS ENABLE DRIVES CTL_IRQ ONE CYCLE LATER
      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS}, 1'b1, "VAULT_TRUNCATED enabled");
      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_BITS & ~IRQ_VAULT_TRUNCATED}, 1'b0, "VAULT_TRUNCATED disabled");
      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b1, "VAULT_TRUNCATED alone enabled");

      // WRITES THAT MUST NOT CLEAR IT, THEN ITS W1C
      hold_irq(1, "after writes that must not clear VAULT_TRUNCATED");
      axi_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, 4'b1110, response);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS & ~IRQ_VAULT_TRUNCATED});
      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFE0);
      ctl_cycles(3);
      hold_irq(-1, "");
      reg_expect(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "VAULT_TRUNCATED after writes that must not clear it");
      irq_after_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b0, "VAULT_TRUNCATED cleared");
      reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after the W1C of VAULT_TRUNCATED");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);
      after_vault_done();
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped, 1'b0);
      if (dumped.size() != 1)
        bench_fail($sformatf("vault of one group dumped %0d regions", dumped.size()));

      scenario_truncated_w1c();
      scenario_next_vault_margin();
    endtask

    // VAULT END AGAINST A CORE RESET
    // A vault of the manifest alone. When the last beat of the manifest is offered, the sink holds
    // it and lets it move at a clk_nand edge 3.3 to 6.7 ns before a clk_ctl edge, the release edge.
    // The block is then idle until that beat, and the beat's crossing back to clk_core meets the
    // same order of clock edges in every trial, which the drifting clk_nand phase would not give
    // otherwise. Without a fall the trial measures the take edge from the rise of ctl_irq and
    // returns it counted from the release edge.
    task vault_report_trial(input budget_t budget, input bit complete, input bit with_fall, input real fall_from_take,
                            inout real take_from_release, output int kept);
      string what;
      int channel;
      real release_nand;
      real release_edge;
      real take;
      real seen_take;
      real fall_time;
      real deadline;
      bit [31:0] value;
      int dumped [$];
      int none [$];
      what = "truncated vault";
      if (complete)
        what = "complete vault";
      channel = int'(budget.seq_base % CHANNELS);
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      core_cycles(4);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
      reg_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_DONE | IRQ_VAULT_TRUNCATED});
      write_budget(budget);
      read_seq_base = budget.seq_base;
      clear_sink_state();
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      @(posedge bus.sample_ctl);
      bus.power_fail_drive = 1'b1;
      pins_now();
      power_fail_time = $realtime;

      // HOLD THE LAST BEAT
      // The sink decides its ready 30% of a period after each clk_nand edge for the next one, so a
      // count of 1,033 beats seen at an edge still leaves the last beat to be held.
      deadline = $realtime + 60000.0;
      while (beats_taken[channel] < PAGE_BEATS - 1) begin
        @(posedge bus.clk_nand);
        if ($realtime > deadline)
          fatal($sformatf("%s: the manifest did not reach its last beat", what));
      end
      release_nand = -1.0;
      for (int k = 10; k < 400 && release_nand < 0.0; k++) begin
        real candidate;
        real lead;
        candidate = bus.last_nand_edge + real'(k) * nand_period;
        release_edge = core_edge_after(candidate);
        lead = release_edge - candidate;
        if (on_ctl_edge(release_edge) && lead > core_period / 4.0 + 0.01 && lead < core_period / 2.0 - 0.01)
          release_nand = candidate;
      end
      if (release_nand < 0.0)
        fatal($sformatf("%s: no clk_nand edge to release the last beat", what));
      ready_low_until[channel] = release_nand - nand_period;

      if (!with_fall) begin
        wait_irq_level(1'b1, 5000.0, {what, " with no reset"});
        take_from_release = bus.last_core_edge - 2.0 * real'(TAKE_TO_IRQ) * core_period - release_edge;
        if (beats_taken[channel] != PAGE_BEATS || ready_low_until[channel] > $realtime)
          bench_fail($sformatf("%s: the last beat was not held", what));
        ready_low_until[channel] = 0.0;
        reg_read(ADDR_IRQ_STATUS, value);
        if (value != {27'd0, vault_model::vault_irq(complete)})
          bench_fail($sformatf("%s: IRQ_STATUS %08h with no reset", what, value));
        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_BITS});
        after_vault_done();
        check_vault(budget, power_fail_time, 1'b0, 1'b0, none, none, dumped, 1'b0);
        kept = 1;
        return;
      end

      // RESET
      take = release_edge + take_from_release;
      fall_time = take + fall_from_take;
      fork
        begin
          #(fall_time - $realtime);
          pulse_resets(1'b1, 1'b0, 1'b0, 8);
          bus.power_fail_drive = 1'b0;
        end
        begin
          #(release_nand + 1.0 - $realtime);
          if (fall_time > release_nand && beats_taken[channel] != PAGE_BEATS)
            bench_fail($sformatf("%s: the last beat did not move at the chosen clk_nand edge", what));
        end
        take_from_irq(take + 2.0 * real'(TAKE_TO_IRQ + 3) * core_period, seen_take);
      join
      ready_low_until[channel] = 0.0;
      reg_read(ADDR_IRQ_STATUS, value);
      kept = judge_fall(what, fall_from_take, value == {27'd0, vault_model::vault_irq(complete)}, value == 32'd0,
                        $sformatf("IRQ_STATUS %08h", value));
      if (kept == 1 && seen_take >= 0.0 && to_ps(seen_take) != to_ps(take))
        bench_fail($sformatf("%s: take edge %0.1f ns from the measured one", what, seen_take - take));
      if (kept == 0 && seen_take >= 0.0)
        bench_fail($sformatf("%s: ctl_irq rose with the event dropped", what));
      reg_expect(ADDR_STATUS, 32'd0, 32'hF, {what, ": state after the core reset"});
    endtask

    task vault_report_sweep(input budget_t budget, input bit complete);
      string what;
      real take_from_release;
      int kept;
      string outcomes;
      vault_report_trial(budget, complete, 1'b0, 0.0, take_from_release, kept);
      outcomes = "";
      for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
        vault_report_trial(budget, complete, 1'b1, (real'(step) + 0.5) * core_period, take_from_release, kept);
        outcomes = {outcomes, outcome_mark(kept)};
      end
      what = "truncated";
      if (complete)
        what = "complete";
      bench_note($sformatf("%s vault: take edge %0d clk_core cycles after the release edge, falls %0d.5 to %0d.5 cycles from it: %s",
                           what, int'(take_from_release / core_period), SWEEP_FIRST, SWEEP_LAST, outcomes));
    endtask

    // VAULT START AGAINST A CORE RESET
    // The bench raises power_fail 0.2 ns after a bench edge, so the next clk_core edge is the first
    // to sample it high, and the start edge follows from the interface's schedule. The rise is
    // moved by a cycle where needed to put the start edge on or off a clk_ctl edge. power_fail
    // falls with rst_core_n, so no second vault starts after the reset. A kept start has cleared
    // CONTROL.ARM, and a dropped one leaves it set.
    task start_report_trial(input bit event_on_ctl, input real fall_from_take, output int kept);
      real event_edge;
      real take;
      real fall_time;
      bit [31:0] value;
      bit arm;
      string what;
      what = {"vault start, event edge ", side_word(event_on_ctl), " a clk_ctl edge"};
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      core_cycles(4);
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      @(posedge bus.sample_core);
      event_edge = bus.last_core_edge + real'(1 + START_EDGE) * core_period;
      if (on_ctl_edge(event_edge) != event_on_ctl) begin
        @(posedge bus.sample_core);
        event_edge += core_period;
      end
      take = event_edge + real'(vault_model::take_delay(event_on_ctl)) * core_period;
      fall_time = take + fall_from_take;
      bus.power_fail_drive = 1'b1;
      power_fail_time = $realtime;
      #(fall_time - $realtime);
      bus.power_fail_drive = 1'b0;
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      core_cycles(4);
      ctl_cycles(2);
      reg_read(ADDR_CONTROL, value);
      arm = value[0];
      kept = judge_fall(what, fall_from_take, arm == vault_model::start_reset_arm(1'b1),
                        arm == vault_model::start_reset_arm(1'b0), $sformatf("CONTROL.ARM %0d", arm));
      reg_expect(ADDR_STATUS, 32'd0, 32'hF, {what, ": state after the core reset"});
    endtask

    task start_report_sweep();
      int kept;
      string outcomes;
      for (int phase = 0; phase < 2; phase++) begin
        outcomes = "";
        for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
          start_report_trial(phase == 0, (real'(step) + 0.5) * core_period, kept);
          outcomes = {outcomes, outcome_mark(kept)};
        end
        bench_note($sformatf("vault start, event edge %s a clk_ctl edge: falls %0d.5 to %0d.5 cycles from the take edge: %s",
                             side_word(phase == 0), SWEEP_FIRST, SWEEP_LAST, outcomes));
      end
      reg_write(ADDR_CONTROL, 32'd0);
    endtask

    // SEC-DED COUNTS AGAINST A CORE RESET
    // Line 0 of the region's first page holds a corrected word and an uncorrectable one in the
    // same read beat, so both counts share one event edge. The bench finds the beat at the port,
    // as the clk_core edge at which dfi_rddata_valid is high with a nonzero syndrome, with the DRAM
    // latency held fixed. A trial without a fall measures that edge from the first edge that
    // samples power_fail high, and the later trials move the rise by a cycle where needed to put
    // the event edge on or off a clk_ctl edge. Both counts must read 1 or both 0.
    localparam int COUNT_LATENCY = 4;       // DRAM read latency in the count trials

    task count_report_trial(input bit with_fall, input bit event_on_ctl, input real fall_from_take,
                            inout real beat_from_rise, output int kept);
      string what;
      real rise_edge;
      real beat_edge;
      real event_edge;
      real take;
      real fall_time;
      bit watching;
      bit [31:0] corrected;
      bit [31:0] uncorrectable;
      bit [63:0] counts;
      what = {"SEC-DED counts, event edge ", side_word(event_on_ctl), " a clk_ctl edge"};
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      core_cycles(4);
      reg_write(ADDR_CORRECTED_COUNT, 32'd0);
      reg_write(ADDR_UNCORRECTABLE_COUNT, 32'd0);
      clear_sink_state();
      reg_write(ADDR_CONTROL, CONTROL_ARM);
      @(posedge bus.sample_core);
      rise_edge = bus.last_core_edge + core_period;
      event_edge = rise_edge + beat_from_rise + real'(COUNT_EVENT_DELAY) * core_period;
      if (with_fall && on_ctl_edge(event_edge) != event_on_ctl) begin
        @(posedge bus.sample_core);
        rise_edge += core_period;
        event_edge += core_period;
      end
      take = event_edge + real'(vault_model::take_delay(event_on_ctl)) * core_period;
      fall_time = take + fall_from_take;
      bus.power_fail_drive = 1'b1;
      power_fail_time = $realtime;
      beat_edge = -1.0;
      watching = 1'b1;

      // The DRAM model drives each beat 0.3 of a period after an edge, so it is steady at the next.
      fork
        while (watching && beat_edge < 0.0) begin
          @(posedge bus.clk_core);
          if (bus.dfi_rddata_valid === 1'b1 && bus.rst_core_n === 1'b1) begin
            bit [63:0] data;
            if (vault_model::secded_decode(bus.dfi_rddata[71:0], data) != 0
                || vault_model::secded_decode(bus.dfi_rddata[143:72], data) != 0)
              beat_edge = $realtime;
          end
        end
        begin
          if (!with_fall) begin
            #(rise_edge + 400.0 * core_period - $realtime);
            if (beat_edge < 0.0)
              fatal("SEC-DED counts: no read beat with an error within 400 cycles of the first sample of power_fail");
            beat_from_rise = beat_edge - rise_edge;
          end else begin
            #(fall_time - $realtime);
            bus.power_fail_drive = 1'b0;
            pulse_resets(1'b1, 1'b0, 1'b0, 8);
          end
          watching = 1'b0;
        end
      join
      bus.power_fail_drive = 1'b0;
      if (with_fall && beat_edge >= 0.0 && to_ps(beat_edge - rise_edge) != to_ps(beat_from_rise))
        bench_fail($sformatf("%s: the read beat came %0.1f ns from the measured one", what,
                             beat_edge - rise_edge - beat_from_rise));
      if (with_fall && beat_edge < 0.0 && fall_time > rise_edge + beat_from_rise + 1.0)
        bench_fail($sformatf("%s: no read beat with an error before the fall", what));
      core_cycles(4);
      ctl_cycles(2);
      reg_read(ADDR_CORRECTED_COUNT, corrected);
      reg_read(ADDR_UNCORRECTABLE_COUNT, uncorrectable);
      counts = {uncorrectable, corrected};
      if (!with_fall) begin
        if (counts != vault_model::count_reset_values(1, 1, 1'b1))
          bench_fail($sformatf("SEC-DED counts with no reset: CORRECTED_COUNT %0d and UNCORRECTABLE_COUNT %0d, 1 and 1 expected",
                               corrected, uncorrectable));
        kept = 1;
        return;
      end
      kept = judge_fall(what, fall_from_take, counts == vault_model::count_reset_values(1, 1, 1'b1),
                        counts == vault_model::count_reset_values(1, 1, 1'b0),
                        $sformatf("CORRECTED_COUNT %0d and UNCORRECTABLE_COUNT %0d", corrected, uncorrectable));
      reg_expect(ADDR_STATUS, 32'd0, 32'hF, {what, ": state after the core reset"});
    endtask

    task count_report_sweep(input bit [15:0] region);
      budget_t budget;
      real beat_from_rise;
      int kept;
      string outcomes;
      budget = ample_budget(32'h0000_7600);
      write_budget(budget);
      read_seq_base = budget.seq_base;
      inject_error(region, 0, 0, 0, 72'd1 << 17);
      inject_error(region, 0, 0, 1, (72'd1 << 5) | (72'd1 << 40));
      read_latency_min = COUNT_LATENCY;
      read_latency_max = COUNT_LATENCY;
      beat_from_rise = 0.0;
      count_report_trial(1'b0, 1'b0, 0.0, beat_from_rise, kept);
      bench_note($sformatf("SEC-DED counts: error beat registered %0d clk_core cycles after power_fail is first sampled",
                           int'(beat_from_rise / core_period)));
      for (int phase = 0; phase < 2; phase++) begin
        outcomes = "";
        for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
          count_report_trial(1'b1, phase == 0, (real'(step) + 0.5) * core_period, beat_from_rise, kept);
          outcomes = {outcomes, outcome_mark(kept)};
        end
        bench_note($sformatf("SEC-DED counts, event edge %s a clk_ctl edge: falls %0d.5 to %0d.5 cycles from the take edge: %s",
                             side_word(phase == 0), SWEEP_FIRST, SWEEP_LAST, outcomes));
      end
      pulse_resets(1'b1, 1'b0, 1'b0, 8);
      read_latency_min = 2;
      read_latency_max = 12;
      inject_error(region, 0, 0, 0, 72'd0);
      inject_error(region, 0, 0, 1, 72'd0);
      reg_write(ADDR_CONTROL, 32'd0);
    endtask

    // CLK_CTL RESET IN A TRUNCATED VAULT
    // Bit 4 and its enable are set before each reset, so the reset must clear both. The first
    // reset falls in the first data pages and the second in the manifest. The accesses after each
    // reset are presented so that their handshakes come at the first edge that may take them.
    task run_truncated_reset();
      bit [31:0] value;
      bit [31:0] status;
      bit [1:0] read_code;
      bit [1:0] write_code;
      longint release_edge;
      int dumped [$];
      int none [$];
      int channel;
      budget_t budget;
      real cutoff;
      bench_start(1'b1);
      queue_mark(vault_model::region_of(0, 9'h000, 3));
      queue_mark(vault_model::region_of(2, 9'h064, 7));
      drain_marks();

      // BIT 4 SET AND ENABLED
      budget = failing_budget(32'h0000_7000);
      start_vault(budget, 1'b0);
      poll_vault_done(100000.0, value);
      if (value[4:0] != vault_model::vault_irq(1'b0))
        bench_fail($sformatf("IRQ_STATUS %08h after a truncated vault", value));
      after_vault_done();
      check_vault(budget, power_fail_time + 14.0 * core_period, 1'b0, 1'b0, none, none, dumped, 1'b0);
      reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE});
      irq_after_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b1, "VAULT_TRUNCATED enabled");

      for (int place = 0; place < 2; place++) begin
        budget = one_group_budget(32'h0000_7100 + 32'h100 * place);
        channel = int'(budget.seq_base % CHANNELS);
        start_vault(budget, 1'b0);
        cutoff = power_fail_time + 14.0 * core_period;
        while (beats_taken[channel] < 300 + place * PAGE_BEATS)
          nand_cycles(10);
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'(3 + place))
          bench_fail($sformatf("state %0d before the clk_ctl reset, expected %0d", status[3:0], 3 + place));
        if (bus.ctl_irq !== 1'b1)
          bench_fail("ctl_irq low before the clk_ctl reset with VAULT_TRUNCATED set and enabled");

        // RESET, THEN A READ AND A WRITE IN THE FIRST CYCLE
        // Both are queued after the first edge, so that their valids rise just after the second
        // edge, at which the reset ends.
        @(posedge bus.sample_ctl);
        pulse_resets(1'b0, 1'b1, 1'b0, 8);
        release_edge = bus.ctl_cycle;
        @(posedge bus.sample_ctl);
        #1.0;
        write_order = 0;
        fork
          axi_read(ADDR_IRQ_ENABLE, value, read_code);
          axi_write(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, 4'hF, write_code);
        join
        write_order = -1;
        bench_note($sformatf("read and write of IRQ_ENABLE taken %0d and %0d clk_ctl edges after rst_ctl_n rose",
                             read_accept_edge - release_edge, write_accept_edge - release_edge));
        if (read_code !== 2'b00 || write_code !== 2'b00)
          bench_fail($sformatf("first accesses after the clk_ctl reset answered %0d and %0d", read_code, write_code));
        if (read_accept_edge <= write_accept_edge + 1 && value !== 32'd0)
          bench_fail($sformatf("IRQ_ENABLE %08h in the first cycle after the clk_ctl reset", value));
        hold_irq(0, "after the clk_ctl reset, before the vault ends");
        reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after the clk_ctl reset");
        reg_expect(ADDR_IRQ_ENABLE, {27'd0, IRQ_VAULT_TRUNCATED}, '1, "IRQ_ENABLE written after the clk_ctl reset");
        reg_expect(ADDR_ENERGY, 32'd0, '1, "ENERGY after the clk_ctl reset");
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'(3 + place))
          bench_fail($sformatf("state %0d after the clk_ctl reset, expected %0d", status[3:0], 3 + place));
        hold_irq(-1, "");

        // THE VAULT GOES ON AND ITS END SETS BIT 4 AGAIN
        wait_irq_level(1'b1, 200000.0, "end of the vault across the clk_ctl reset");
        reg_expect(ADDR_STATUS, STATE_VAULT_DONE, 32'h2F, "STATUS once ctl_irq rose");
        reg_expect(ADDR_IRQ_STATUS, {27'd0, vault_model::vault_irq(1'b0)}, '1, "IRQ_STATUS after the vault");
        reg_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_DONE});
        after_vault_done();
        check_vault(budget, cutoff, 1'b0, 1'b0, none, none, dumped, 1'b0);
        if (dumped.size() != 1)
          bench_fail($sformatf("vault across the clk_ctl reset dumped %0d regions, expected 1", dumped.size()));
      end
      irq_after_write(ADDR_IRQ_STATUS, {27'd0, IRQ_VAULT_TRUNCATED}, 1'b0, "VAULT_TRUNCATED cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'd0);

      // CORE RESET AGAINST THE VAULT'S END
      // complete from an empty directory, then truncated at the first check by one region
      find_ctl_origin();
      clear_directory(1'b0);
      budget = failing_budget(32'h0000_7400);
      budget.energy = 32'd0;
      vault_report_sweep(budget, 1'b1);
      queue_mark(vault_model::region_of(0, 9'h000, 3));
      drain_marks();
      vault_report_sweep(failing_budget(32'h0000_7500), 1'b0);
      reg_write(ADDR_IRQ_ENABLE, 32'd0);

      // CORE RESET AGAINST THE VAULT START AND THE SEC-DED COUNTS
      start_report_sweep();
      count_report_sweep(vault_model::region_of(0, 9'h000, 3));
    endtask

    // WATCHDOG
    task watchdog();
      #(run_limit_ns);
      bench_fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, run_limit_ns));
      finish_bench();
    endtask

    // MAIN
    task main();
      init_bench_state();
      bus.checks_on = 1'b0;
      write_order = -1;
      write_issued = 0;
      write_completed = 0;
      read_issued = 0;
      read_completed = 0;
      write_response = 2'b00;
      read_response = 2'b00;
      read_data = '0;
      write_requests.delete();
      read_requests.delete();
      write_accept_edge = 0;
      write_response_edge = 0;
      read_accept_edge = 0;
      power_fail_time = 0.0;
      marks_accepted = 0;
      bus.cke_seen_high = 1'b0;
      bus.rst_core_n_drive = 1'b0;
      bus.rst_ctl_n_drive = 1'b0;
      bus.rst_nand_n_drive = 1'b0;
      bus.power_fail_drive = 1'b0;
      bus.mark_valid_drive = 1'b0;
      bus.mark_region_drive = '0;
      bus.ctl_awaddr_drive = '0;
      bus.ctl_awvalid_drive = 1'b0;
      bus.ctl_wdata_drive = '0;
      bus.ctl_wstrb_drive = '0;
      bus.ctl_wvalid_drive = 1'b0;
      bus.ctl_bready_drive = 1'b0;
      bus.ctl_araddr_drive = '0;
      bus.ctl_arvalid_drive = 1'b0;
      bus.ctl_rready_drive = 1'b0;
      bus.clk_shift_drive = 1'b0;
      bus.test_mode_drive = 1'b0;
      bus.scan_en_drive = 1'b0;
      bus.capture_core_drive = 1'b0;
      bus.capture_nand_drive = 1'b0;
      bus.scan_in_drive = '0;
      irq_hold = -1;
      irq_hold_reason = "";
      mark_queue.delete();
      dir_first_mark.delete();
      dir_uncertain.delete();

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 13.333;
      nand_period = nand_period_ns();
      vault_model::reset_dram(vault_model::mix64({32'h5641_554C, $urandom}));

      // model self-checks against the documented column codes and CRC
      if (vault_model::column_code(0) != 8'h07 || vault_model::column_code(55) != 8'hE0
          || vault_model::column_code(56) != 8'h1F || vault_model::column_code(63) != 8'h57)
        bench_fail("SEC-DED column codes");
      begin
        bit [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < 9; i++)
          crc = vault_model::crc32_byte(crc, 8'h31 + 8'(i));
        if (~crc != 32'hCBF4_3926)
          bench_fail("CRC-32 of 123456789");
      end

      run_limit_ns = 3000000.0;
      fork
        write_master();
        read_master();
        mark_driver();
        irq_watch();
        watchdog();
      join_none
      bench_note($sformatf("test %s, clk_core %0.3f ns, clk_nand %0.3f ns", test_name, core_period, nand_period));
      case (test_name)
        "workload": run_workload();
        "marks": run_marks();
        "budget": run_budget();
        "restore": run_restore();
        "ecc": run_ecc();
        "clear": run_clear();
        "stalls": run_stalls();
        "regs": run_regs();
        "resets": run_resets();
        "nand_resets": run_nand_resets();
        "truncated_irq": run_truncated_irq();
        "truncated_reset": run_truncated_reset();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

  endclass

endpackage
