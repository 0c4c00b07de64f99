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
  localparam bit [31:0] ID_VALUE = 32'h5645_0104;

  // STATES AND FLAGS
  localparam int STATE_IDLE = 0;
  localparam int STATE_VAULT_DONE = 5;
  localparam int STATE_RESTORING = 6;
  localparam int STATE_RESTORE_DONE = 7;
  localparam int STATE_RESTORE_ERROR = 8;
  localparam bit [31:0] CONTROL_ARM = 32'h1;
  localparam bit [31:0] CONTROL_CLEAR = 32'h2;
  localparam bit [31:0] CONTROL_RESTORE = 32'h4;
  localparam bit [3:0] IRQ_VAULT_DONE = 4'b0001;
  localparam bit [3:0] IRQ_RESTORE_DONE = 4'b0010;
  localparam bit [3:0] IRQ_RESTORE_ERROR = 4'b0100;
  localparam bit [3:0] IRQ_CLEAR_DONE = 4'b1000;
  localparam int CAUSE_CRC = 1;
  localparam int CAUSE_HEADER = 2;
  localparam int CAUSE_SEQUENCE = 3;
  localparam int CAUSE_MISSING = 4;

  // MARK QUEUE ACTIONS
  localparam int ACTION_MARK = 0;
  localparam int ACTION_IDLE = 1;
  localparam int ACTION_POWER_HIGH = 2;
  localparam int ACTION_RELEASE_CORE = 3;     // raise rst_core_n and mark in the same cycle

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
    task wait_irq(input bit [3:0] mask, input real timeout_ns, output bit [3:0] seen);
      real deadline;
      bit [31:0] value;
      reg_write(ADDR_IRQ_ENABLE, {28'd0, mask});
      deadline = $realtime + timeout_ns;
      while (bus.ctl_irq !== 1'b1) begin
        @(posedge bus.sample_ctl);
        if ($realtime > deadline) begin
          bench_note($sformatf("READs %0d, line writes %0d, pages received %0d, beats %0d %0d %0d %0d, cke %b",
                               reads_issued, write_log.size(), received.size(), beats_taken[0], beats_taken[1],
                               beats_taken[2], beats_taken[3], bus.dfi_cke));
          reg_read(ADDR_STATUS, value);
          bench_note($sformatf("STATUS %08h", value));
          fatal($sformatf("no interrupt for IRQ bits %04b within %0.0f ns", mask, timeout_ns));
        end
      end
      reg_read(ADDR_IRQ_STATUS, value);
      seen = value[3:0] & mask;
      if (seen == 4'd0)
        bench_fail($sformatf("ctl_irq high with IRQ_STATUS %08h and enables %04b", value, mask));
      reg_write(ADDR_IRQ_STATUS, {28'd0, seen});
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
      bit [3:0] seen;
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
      bit [3:0] seen;
      wait_irq(IRQ_VAULT_DONE, timeout_ns, seen);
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
                               input int must_dump [$], input int must_not_dump [$], output int dumped [$]);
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
      bit [3:0] seen;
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

    // The walker's first read of RAM 0 word 0 is registered four edges after the filter edge. A
    // mark's write to that word in the same cycle holds the walker one cycle, so the mark is
    // dumped. After a later write the walker has read the old word, and the mark stays in the
    // directory for the next vault.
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
      for (int from_read = -1; from_read <= 2; from_read++) begin
        clear_directory(1'b0);
        queue_mark(sentinel);
        drain_marks();
        probe_arm(seq_base);
        regions = {target};
        offsets = {from_read + 1};
        power_fail_with_marks(regions, offsets);
        probe_region(found);
        bench_note($sformatf("write %0d cycles from the walker's read: first region %0h", from_read, found));
        if (from_read <= 0 && found != target)
          bench_fail($sformatf("mark written %0d cycles from the walker's read not dumped", from_read));
        if (from_read > 0) begin
          if (found != sentinel)
            bench_fail($sformatf("mark written %0d cycles after the walker's read dumped", from_read));
          probe_directory(seq_base, found);
          if (found != target)
            bench_fail($sformatf("mark written %0d cycles after the walker's read not kept", from_read));
        end
      end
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
      for (int offset = 1; offset <= 8; offset++) begin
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
      reg_write(ADDR_IRQ_STATUS, 32'hF);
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
        reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_VAULT_DONE}, "VAULT_DONE before the manifest's last beat");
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
      do begin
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
      bit [3:0] seen;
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
        if (megabytes_per_second / CHANNELS < 197.5)
          bench_fail($sformatf("%0.1f MB/s per channel, below 197.5", megabytes_per_second / CHANNELS));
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

      scenario_restore_wrap();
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
      bit [3:0] seen;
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
      reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_CLEAR_DONE}, "CLEAR_DONE after a clear written during a vault");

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
      reg_write(ADDR_IRQ_STATUS, 32'hF);
      reg_write(ADDR_CONTROL, CONTROL_CLEAR | CONTROL_RESTORE);
      wait_irq(IRQ_CLEAR_DONE, 40000.0, seen);
      core_cycles(100);
      reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_RESTORE_DONE | IRQ_RESTORE_ERROR}, "IRQ after CLEAR with RESTORE");
      if (bus.cke_seen_high)
        bench_fail("restore started by CONTROL with CLEAR and RESTORE set");
      forget_directory(1'b0);

      scenario_clear_mark_collision(32'h0000_0500);
      scenario_clear_abort(32'h0000_0500);
    endtask

    // STALLS
    task run_stalls();
      vault_page pages [$];
      int dumped [$];
      int none [$];
      budget_t budget;
      bench_start(1'b1);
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
      reg_write(ADDR_IRQ_STATUS, 32'hF);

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
      reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, '1, "IRQ_ENABLE unlisted bits");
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
      reg_expect(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after a clear");
      reg_write(ADDR_IRQ_STATUS, 32'd0);
      axi_write(ADDR_IRQ_STATUS, 32'hF, 4'b1110, response);
      reg_expect(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE}, '1, "IRQ_STATUS after writes that must not clear");

      // INTERRUPT OUTPUT
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq high with no enable");
      reg_write(ADDR_IRQ_ENABLE, {28'd0, IRQ_VAULT_DONE | IRQ_RESTORE_DONE});
      ctl_cycles(3);
      if (bus.ctl_irq !== 1'b0)
        bench_fail("ctl_irq high for a bit that is not set");
      reg_write(ADDR_IRQ_ENABLE, {28'd0, IRQ_CLEAR_DONE});
      ctl_cycles(3);
      if (bus.ctl_irq !== 1'b1)
        bench_fail("ctl_irq low with CLEAR_DONE set and enabled");
      reg_write(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE});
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
        reg_write(ADDR_IRQ_STATUS, 32'hF);
        reg_write(ADDR_CONTROL, CONTROL_CLEAR);
        ctl_cycles(250 + offset);
        reg_write(ADDR_IRQ_STATUS, {28'd0, IRQ_CLEAR_DONE});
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
        lead = 0.6 + 1.25 * step;
        @(posedge bus.sample_core);
        now = $realtime;
        best_release = 0.0;
        best_offset = 1.0e9;
        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
          real release_time;
          real offset;
          release_time = bus.last_nand_edge + 10.0 * real'(edge_index) - lead + 8.0 * core_period;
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
      reg_write(ADDR_IRQ_ENABLE, 32'h5);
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
          reg_write(ADDR_IRQ_STATUS, 32'hF);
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
      reg_expect(ADDR_IRQ_STATUS, 32'd0, {28'd0, IRQ_CLEAR_DONE}, "clear written during the clk_core reset");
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
      #3.1;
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
        #(1.25 * step);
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
      mark_queue.delete();
      dir_first_mark.delete();
      dir_uncertain.delete();

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 13.333;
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
        watchdog();
      join_none
      bench_note($sformatf("test %s, clk_core %0.3f ns", test_name, core_period));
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
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

  endclass

endpackage
