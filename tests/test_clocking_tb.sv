// Test-mode clocking seen at the ports and at the clock pins of the kit's clock cells.

// CLOCK PIN RECORDS
// Sign-off flattens the design for its mutants, so the bench cannot name a
// net inside it. A probe is bound instead to the output of every kit AND-OR
// and latch clock gate, which both forms keep, and the runs pick their pins
// by instance name.
package clock_pin_records;

  string pin_name [$];
  int edge_pin [$];
  real edge_at [$];
  bit edge_level [$];
  bit recording;

  function automatic int enrol(string name);
    pin_name.push_back(name);
    return pin_name.size() - 1;
  endfunction

  function automatic void note(int pin, bit level);
    if (recording) begin
      edge_pin.push_back(pin);
      edge_at.push_back($realtime);
      edge_level.push_back(level);
    end
  endfunction

endpackage

module clock_pin_probe (
  input wire pin
);

  int index;

  initial
    index = clock_pin_records::enrol($sformatf("%m"));

  always @(posedge pin)
    clock_pin_records::note(index, 1'b1);

  always @(negedge pin)
    clock_pin_records::note(index, 1'b0);

endmodule

bind sky130_fd_sc_hd__a22o_1 clock_pin_probe u_pin_probe (.pin (X));
bind sky130_fd_sc_hd__sdlclkp_1 clock_pin_probe u_pin_probe (.pin (GCLK));

module test_clocking_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real CTL_PERIOD = 26.666;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real DRIVE = 0.3;              // inputs change this share of a period after an edge
  localparam int CHAINS = 16;
  localparam int CHAIN_BOUND = 600;
  localparam logic [31:0] SEQ_BASE = 32'h4A3C_2D11;
  localparam int MANIFEST_CHANNEL = SEQ_BASE % 4;
  localparam int HELD_BEAT = 8;             // first data word of the manifest, low half
  localparam real WATCHDOG_NS = 800000.0;

  real nand_period;                         // +nand_period_ns, 10 ns when it is not given

  // CLOCKS
  // The generators run free. Each pin is gated on the clock's own low phase,
  // so a stop or a restart never cuts a pulse.
  logic clock_core;
  logic clock_ctl;
  logic clock_nand;
  logic functional_running;
  logic nand_pulses;                        // clk_nand alone, for bench-made pulses
  logic core_enable;
  logic ctl_enable;
  logic nand_enable;
  logic clk_core;
  logic clk_ctl;
  logic clk_nand;

  bench_clocks u_clocks (
    .clk_core (clock_core),
    .clk_ctl  (clock_ctl),
    .clk_nand (clock_nand)
  );

  always @(negedge clock_core)
    core_enable <= functional_running;

  always @(negedge clock_ctl)
    ctl_enable <= functional_running;

  always @(negedge clock_nand)
    nand_enable <= functional_running || nand_pulses;

  assign clk_core = clock_core && core_enable;
  assign clk_ctl = clock_ctl && ctl_enable;
  assign clk_nand = clock_nand && nand_enable;

  // DUT
  logic rst_n;
  logic clk_shift;
  logic test_mode;
  logic scan_en;
  logic capture_core;
  logic capture_nand;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic power_fail;
  logic [3:0] ch_tx_ready;
  logic [3:0] ch_rx_valid;
  logic [11:0] ctl_awaddr;
  logic ctl_awvalid;
  logic [31:0] ctl_wdata;
  logic ctl_wvalid;
  logic ctl_bready;
  logic [11:0] ctl_araddr;
  logic ctl_arvalid;
  logic ctl_rready;

  logic [17:0] dfi_address;
  logic [1:0] dfi_bank;
  logic [1:0] dfi_bg;
  logic dfi_act_n;
  logic dfi_cs_n;
  logic dfi_cke;
  logic dfi_odt;
  logic dfi_reset_n;
  logic [143:0] dfi_wrdata;
  logic dfi_wrdata_en;
  logic [17:0] dfi_wrdata_mask;
  logic dfi_rddata_en;
  logic [63:0] ch_tx_data;
  logic [3:0] ch_tx_valid;
  logic [3:0] ch_tx_last;
  logic [3:0] ch_rx_ready;
  logic ctl_awready;
  logic ctl_wready;
  logic [1:0] ctl_bresp;
  logic ctl_bvalid;
  logic ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;
  logic ctl_rvalid;
  logic ctl_irq;

  vault_engine dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_n),
    .clk_ctl          (clk_ctl),
    .rst_ctl_n        (rst_n),
    .clk_nand         (clk_nand),
    .rst_nand_n       (rst_n),
    .dfi_address      (dfi_address),
    .dfi_bank         (dfi_bank),
    .dfi_bg           (dfi_bg),
    .dfi_act_n        (dfi_act_n),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_cke          (dfi_cke),
    .dfi_odt          (dfi_odt),
    .dfi_reset_n      (dfi_reset_n),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (144'd0),
    .dfi_rddata_valid (1'b0),
    .ch_tx_data       (ch_tx_data),
    .ch_tx_valid      (ch_tx_valid),
    .ch_tx_last       (ch_tx_last),
    .ch_tx_ready      (ch_tx_ready),
    .ch_rx_data       (64'd0),
    .ch_rx_valid      (ch_rx_valid),
    .ch_rx_last       (4'd0),
    .ch_rx_ready      (ch_rx_ready),
    .mark_region      (16'd0),
    .mark_valid       (1'b0),
    .ctl_awaddr       (ctl_awaddr),
    .ctl_awvalid      (ctl_awvalid),
    .ctl_awready      (ctl_awready),
    .ctl_wdata        (ctl_wdata),
    .ctl_wstrb        (4'hF),
    .ctl_wvalid       (ctl_wvalid),
    .ctl_wready       (ctl_wready),
    .ctl_bresp        (ctl_bresp),
    .ctl_bvalid       (ctl_bvalid),
    .ctl_bready       (ctl_bready),
    .ctl_araddr       (ctl_araddr),
    .ctl_arvalid      (ctl_arvalid),
    .ctl_arready      (ctl_arready),
    .ctl_rdata        (ctl_rdata),
    .ctl_rresp        (ctl_rresp),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rready       (ctl_rready),
    .ctl_irq          (ctl_irq),
    .power_fail       (power_fail),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .capture_core     (capture_core),
    .capture_nand     (capture_nand),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // OUTPUTS BY DOMAIN
  logic [190:0] core_outputs;
  logic [75:0] nand_outputs;
  logic [41:0] ctl_outputs;

  assign core_outputs = {dfi_address, dfi_bank, dfi_bg, dfi_act_n, dfi_cs_n, dfi_cke, dfi_odt, dfi_reset_n, dfi_wrdata,
                         dfi_wrdata_en, dfi_wrdata_mask, dfi_rddata_en};
  assign nand_outputs = {ch_tx_data, ch_tx_valid, ch_tx_last, ch_rx_ready};
  assign ctl_outputs = {ctl_awready, ctl_wready, ctl_bresp, ctl_bvalid, ctl_arready, ctl_rdata, ctl_rresp, ctl_rvalid,
                        ctl_irq};

  function automatic logic [24:0] dfi_command();
    return {dfi_cs_n, dfi_act_n, dfi_cke, dfi_address, dfi_bank, dfi_bg};
  endfunction

  // CHANGE RECORDS
  // Every output comes from a flop, so it can change only after an edge of
  // one of the four bench clocks. Each clock's process compares the outputs
  // with the last snapshot 1.5 ns after its edge and books a change at that
  // edge. Edges of two clocks less than 1.5 ns apart can book a change at
  // either edge.
  localparam int GROUPS = 4;                // clk_core, clk_nand, clk_ctl outputs, scan_out
  localparam real SETTLE = 1.5;
  bit watching;
  int changes [GROUPS];
  real change_time [GROUPS][$];
  logic [190:0] last_core;
  logic [75:0] last_nand;
  logic [41:0] last_ctl;
  logic [15:0] last_scan;
  logic [15:0] lane_after [$];              // manifest channel's data after each change
  logic [24:0] command_after [$];           // DFI command after each change
  logic lane_valid_after [$];
  int errors;

  function automatic string group_name(int group);
    case (group)
      0: return "clk_core outputs";
      1: return "clk_nand outputs";
      2: return "clk_ctl outputs";
      default: return "scan_out";
    endcase
  endfunction

  task automatic start_watch();
    for (int group = 0; group < GROUPS; group++) begin
      changes[group] = 0;
      change_time[group].delete();
    end
    lane_after.delete();
    lane_valid_after.delete();
    command_after.delete();
    last_core = core_outputs;
    last_nand = nand_outputs;
    last_ctl = ctl_outputs;
    last_scan = scan_out;
    watching = 1'b1;
  endtask

  function automatic void compare_outputs(real edge_time);
    if (!watching)
      return;
    if (core_outputs !== last_core) begin
      changes[0]++;
      change_time[0].push_back(edge_time);
      command_after.push_back(dfi_command());
    end
    if (nand_outputs !== last_nand) begin
      changes[1]++;
      change_time[1].push_back(edge_time);
      lane_after.push_back(ch_tx_data[16*MANIFEST_CHANNEL +: 16]);
      lane_valid_after.push_back(ch_tx_valid[MANIFEST_CHANNEL]);
    end
    if (ctl_outputs !== last_ctl) begin
      changes[2]++;
      change_time[2].push_back(edge_time);
    end
    if (scan_out !== last_scan) begin
      changes[3]++;
      change_time[3].push_back(edge_time);
    end
    last_core = core_outputs;
    last_nand = nand_outputs;
    last_ctl = ctl_outputs;
    last_scan = scan_out;
  endfunction

  always begin
    real edge_time;
    @(posedge clock_core);
    edge_time = $realtime;
    #(SETTLE);
    compare_outputs(edge_time);
  end

  always begin
    real edge_time;
    @(posedge clock_nand);
    edge_time = $realtime;
    #(SETTLE);
    compare_outputs(edge_time);
  end

  always begin
    real edge_time;
    @(posedge clock_ctl);
    edge_time = $realtime;
    #(SETTLE);
    compare_outputs(edge_time);
  end

  always begin
    real edge_time;
    @(posedge clk_shift);
    edge_time = $realtime;
    #(SETTLE);
    compare_outputs(edge_time);
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // scan_out follows the last flop of each chain, so it moves with the domain that is clocked.
  function automatic void expect_still(string step, int moving);
    for (int group = 0; group < GROUPS; group++)
      if (!(moving >= 0 && group inside {moving, 3}) && changes[group] != 0)
        fail($sformatf("%s: %s changed %0d times, first at %0.3f ns", step, group_name(group), changes[group],
                       change_time[group][0]));
  endfunction

  // AXI4-LITE MASTER
  task automatic ctl_drive_wait();
    @(posedge clock_ctl);
    #(DRIVE * CTL_PERIOD);
  endtask

  task automatic ctl_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    ctl_awaddr = address;
    ctl_wdata = data;
    ctl_awvalid = 1'b1;
    ctl_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(posedge clock_ctl);
      if (ctl_awvalid && ctl_awready)
        address_taken = 1'b1;
      if (ctl_wvalid && ctl_wready)
        data_taken = 1'b1;
      #(DRIVE * CTL_PERIOD);
      if (address_taken)
        ctl_awvalid = 1'b0;
      if (data_taken)
        ctl_wvalid = 1'b0;
    end
    ctl_bready = 1'b1;
    do
      @(posedge clock_ctl);
    while (!ctl_bvalid);
    if (ctl_bresp != 2'd0)
      fail($sformatf("write of 0x%03h answered %0d", address, ctl_bresp));
    #(DRIVE * CTL_PERIOD);
    ctl_bready = 1'b0;
  endtask

  task automatic ctl_read(input logic [11:0] address, output logic [31:0] data);
    ctl_araddr = address;
    ctl_arvalid = 1'b1;
    do
      @(posedge clock_ctl);
    while (!ctl_arready);
    #(DRIVE * CTL_PERIOD);
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b1;
    do
      @(posedge clock_ctl);
    while (!ctl_rvalid);
    data = ctl_rdata;
    #(DRIVE * CTL_PERIOD);
    ctl_rready = 1'b0;
  endtask

  // DFI COMMANDS IN FUNCTIONAL MODE
  // Every clk_core edge is numbered and the command after it kept. A REF is
  // cs_n 0, act_n 1 and RAS, CAS, WE 0, 0, 1.
  int core_edge;
  int refresh_edge [$];
  logic [24:0] command_at [int];

  always @(posedge clk_core)
    if (!test_mode)
      core_edge++;

  function automatic bit dfi_refresh();
    return dfi_cs_n == 1'b0 && dfi_act_n == 1'b1 && dfi_address[16:14] == 3'b001;
  endfunction

  always begin
    @(posedge clk_core);
    #(DRIVE * CORE_PERIOD);
    if (!test_mode && rst_n) begin
      command_at[core_edge] = dfi_command();
      if (dfi_refresh())
        refresh_edge.push_back(core_edge);
    end
  end

  // MANIFEST SINK
  // The sink takes the manifest's first beats and then holds the stream, so
  // that HELD_BEAT stays on the pins with valid high and the FIFO behind it fills.
  logic [15:0] manifest_beat [$];
  bit sink_on;

  function automatic logic [15:0] expected_beat(int beat);
    logic [31:0] word;
    case (beat / 2)
      0: word = {8'h01, 8'h02, 16'h5644};
      1: word = 32'd0;
      2: word = SEQ_BASE;
      3: word = 32'd0;
      4: word = SEQ_BASE;
      5: word = SEQ_BASE - 32'd1;
      default: word = 32'hFFFF_FFFF;
    endcase
    return (beat % 2) ? word[31:16] : word[15:0];
  endfunction

  always begin
    @(posedge clk_nand);
    if (sink_on && !test_mode && ch_tx_valid[MANIFEST_CHANNEL] && ch_tx_ready[MANIFEST_CHANNEL]) begin
      manifest_beat.push_back(ch_tx_data[16*MANIFEST_CHANNEL +: 16]);
      #(DRIVE * nand_period);
      if (manifest_beat.size() == HELD_BEAT)
        ch_tx_ready[MANIFEST_CHANNEL] = 1'b0;
    end
  end

  // TEST MODE ENTRY AND EXIT
  // test_mode and scan_en rise together with clk_shift low and the resets
  // released, which the interface does not allow. In the RTL a clock that is
  // high at that moment falls early, and none gives another rising edge.
  task automatic enter_shift();
    clk_shift = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  // The resets fall in test mode, where they reach every flop at once, and
  // are held the minimum length after test_mode falls.
  task automatic reset_block();
    scan_en = 1'b0;
    capture_core = 1'b0;
    capture_nand = 1'b0;
    rst_n = 1'b0;
    #(2.0 * CORE_PERIOD);
    test_mode = 1'b0;
    functional_running = 1'b1;
    power_fail = 1'b0;
    #(10.0 * CORE_PERIOD);
    @(posedge clock_core);
    #(DRIVE * CORE_PERIOD);
    rst_n = 1'b1;
    #(6.0 * CTL_PERIOD);
  endtask

  // SHIFT WITHOUT CLK_SHIFT
  task automatic hold_shift(string step, real duration);
    start_watch();
    #(duration);
    #(SETTLE + 0.1);
    watching = 1'b0;
    expect_still(step, -1);
  endtask

  // CAPTURE OF ONE FAST DOMAIN
  // The select is set in shift, scan_en falls offset ns after an edge of the
  // selected clock, and rises 12 periods later, with clk_shift low throughout.
  task automatic capture_fast(input bit core, input real offset, output real fall_time);
    real period;
    period = core ? CORE_PERIOD : nand_period;
    capture_core = core;
    capture_nand = !core;
    hold_shift(core ? "clk_core select set in shift" : "clk_nand select set in shift", 6.0 * period);
    if (core)
      @(posedge clock_core);
    else
      @(posedge clock_nand);
    #(offset);
    start_watch();
    scan_en = 1'b0;
    fall_time = $realtime;
    #(12.0 * period);
    #(SETTLE + 0.1);
    watching = 1'b0;
    scan_en = 1'b1;
    expect_still(core ? "clk_core capture" : "clk_nand capture", core ? 0 : 1);
  endtask

  // The selects fall only after the records of the capture have been read.
  task automatic finish_capture();
    hold_shift("shift after the capture", 4.0 * CORE_PERIOD);
    capture_core = 1'b0;
    capture_nand = 1'b0;
  endtask

  // CAPTURE OF THE CLK_CTL FLOPS
  task automatic capture_ctl();
    capture_core = 1'b0;
    capture_nand = 1'b0;
    hold_shift("selects cleared in shift", 6.0 * CORE_PERIOD);
    start_watch();
    scan_en = 1'b0;
    #(2.0 * SHIFT_PERIOD);
    clk_shift = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk_shift = 1'b0;
    #(2.0 * SHIFT_PERIOD);
    #(SETTLE + 0.1);
    watching = 1'b0;
    scan_en = 1'b1;
    expect_still("clk_ctl capture", 2);
    hold_shift("shift after the clk_ctl capture", 4.0 * CORE_PERIOD);
  endtask

  // CHANGE TIMES
  function automatic void expect_pulse_times(string step, int group, real fall_time, real period, int count);
    if (changes[group] != count) begin
      fail($sformatf("%s: %s changed %0d times, %0d expected", step, group_name(group), changes[group], count));
      return;
    end
    if (count == 2 && (change_time[group][1] - change_time[group][0] < period - SETTLE
                       || change_time[group][1] - change_time[group][0] > period + SETTLE))
      fail($sformatf("%s: changes %0.3f ns apart, period %0.3f ns", step, change_time[group][1] - change_time[group][0],
                     period));
    if (count > 0 && (change_time[group][count - 1] - fall_time < 4.0 * period
                      || change_time[group][count - 1] - fall_time > 6.0 * period + 1.5))
      fail($sformatf("%s: last change %0.3f ns after scan_en fell", step, change_time[group][count - 1] - fall_time));
  endfunction

  // LIVE CAPTURE RUN
  // Shift is entered in mid-vault with every clock running and the resets
  // released (enter_shift), so this run lies outside the interface's rule.
  // One vault over an empty directory, so that only the manifest is sent.
  // Its stream is held at HELD_BEAT, and the refresh interval is measured.
  // The block then enters shift two clk_core edges before a refresh: a
  // clk_nand capture must move the stream two beats and leave the DFI as it
  // is, a clk_ctl capture moves neither, and a clk_core capture must end on
  // the REF, which one or three pulses would miss.
  task automatic run_capture_live();
    logic [31:0] status;
    int interval;
    int target;
    real fall_time;
    logic [24:0] reference [3];
    logic [24:0] expected [$];

    // An SRAM holds no known value after power-up, so the directory is cleared first.
    ctl_write(12'h004, 32'd2);
    do
      ctl_read(12'h00C, status);
    while (status[3] !== 1'b1);
    ctl_write(12'h00C, 32'd8);
    ctl_read(12'h008, status);
    if (status[4] !== 1'b0 || status[3:0] !== 4'd0)
      fail($sformatf("STATUS 0x%08h after the directory clear", status));

    ctl_write(12'h028, SEQ_BASE);
    ctl_write(12'h004, 32'd1);
    sink_on = 1'b1;
    ch_tx_ready = 4'hF;
    @(posedge clock_core);
    #(DRIVE * CORE_PERIOD);
    power_fail = 1'b1;

    // manifest head
    fork
      wait (manifest_beat.size() == HELD_BEAT);
      #(150000.0);
    join_any
    disable fork;
    if (manifest_beat.size() != HELD_BEAT) begin
      fail($sformatf("the manifest gave %0d beats on channel %0d", manifest_beat.size(), MANIFEST_CHANNEL));
      return;
    end
    foreach (manifest_beat[beat])
      if (manifest_beat[beat] !== expected_beat(beat))
        fail($sformatf("manifest beat %0d is 0x%04h, expected 0x%04h", beat, manifest_beat[beat], expected_beat(beat)));
    ctl_read(12'h008, status);
    if (status[3:0] != 4'd4)
      fail($sformatf("state %0d with the manifest held, 4 (CLOSING) expected", status[3:0]));

    // refresh interval
    wait (refresh_edge.size() >= 3);
    interval = refresh_edge[$] - refresh_edge[$ - 1];
    if (refresh_edge[$ - 1] - refresh_edge[$ - 2] != interval)
      fail($sformatf("refresh intervals of %0d and %0d clk_core cycles; the capture needs a fixed one",
                     refresh_edge[$ - 1] - refresh_edge[$ - 2], interval));
    $display("refresh every %0d clk_core cycles, manifest held at beat %0d on channel %0d", interval, HELD_BEAT,
             MANIFEST_CHANNEL);
    if (ch_tx_valid[MANIFEST_CHANNEL] !== 1'b1 || ch_tx_data[16*MANIFEST_CHANNEL +: 16] !== expected_beat(HELD_BEAT))
      fail($sformatf("channel %0d shows valid %b and 0x%04h while held", MANIFEST_CHANNEL,
                     ch_tx_valid[MANIFEST_CHANNEL], ch_tx_data[16*MANIFEST_CHANNEL +: 16]));

    // shift two edges before the next refresh
    target = refresh_edge[$] + interval - 2;
    wait (core_edge == target);
    #(DRIVE * CORE_PERIOD);
    enter_shift();
    ch_tx_ready[MANIFEST_CHANNEL] = 1'b1;
    hold_shift("shift with clk_shift low and the functional clocks running", 20.0 * CORE_PERIOD);
    functional_running = 1'b0;
    hold_shift("shift with every clock still", 20.0 * CORE_PERIOD);
    functional_running = 1'b1;
    hold_shift("shift after the functional clocks restart", 6.0 * CORE_PERIOD);

    // clk_nand capture
    capture_fast(1'b0, 2.3, fall_time);
    expect_pulse_times("clk_nand capture", 1, fall_time, nand_period, 2);
    if (lane_after.size() == 2) begin
      for (int step = 0; step < 2; step++)
        if (lane_valid_after[step] !== 1'b1 || lane_after[step] !== expected_beat(HELD_BEAT + 1 + step))
          fail($sformatf("clk_nand capture: pulse %0d left valid %b and 0x%04h, beat %0d (0x%04h) expected", step + 1,
                         lane_valid_after[step], lane_after[step], HELD_BEAT + 1 + step,
                         expected_beat(HELD_BEAT + 1 + step)));
    end

    finish_capture();

    // clk_ctl capture
    capture_ctl();

    // clk_core capture
    // The commands at the two edges before the last refresh and at it are
    // what the two pulses must give, and no other count ends on the REF.
    reference[0] = command_at[refresh_edge[$] - 2];
    reference[1] = command_at[refresh_edge[$] - 1];
    reference[2] = command_at[refresh_edge[$]];
    if (dfi_command() !== reference[0])
      fail($sformatf("the DFI shows %07h in shift, %07h expected two edges before a refresh", dfi_command(),
                     reference[0]));
    capture_fast(1'b1, 3.1, fall_time);
    expected.delete();
    for (int step = 1; step < 3; step++)
      if (reference[step] !== reference[step - 1])
        expected.push_back(reference[step]);
    expect_pulse_times("clk_core capture", 0, fall_time, CORE_PERIOD, expected.size());
    if (command_after.size() == expected.size())
      foreach (expected[step])
        if (command_after[step] !== expected[step])
          fail($sformatf("clk_core capture: change %0d left the DFI at %07h, %07h expected", step + 1,
                         command_after[step], expected[step]));
    if (!dfi_refresh())
      fail($sformatf("after the clk_core capture the DFI shows cs_n %b act_n %b A16-14 %03b, REF expected", dfi_cs_n,
                     dfi_act_n, dfi_address[16:14]));
    finish_capture();
    if (errors == 0)
      $display("captures: clk_nand moved channel %0d from beat %0d to %0d, clk_core brought the REF, clk_ctl moved neither",
               MANIFEST_CHANNEL, HELD_BEAT, HELD_BEAT + 2);
    reset_block();
  endtask

  // SCAN_EN AT THE PROTOCOL LIMITS
  // Each capture is framed by shift pulses. In a fast capture scan_en falls
  // right after the last one or at the end of its shift cycle, and rises
  // exactly 8 periods of the selected clock later or after that, with the
  // fall placed at each planned phase of the selected clock. The records of
  // each capture are then judged at the clock pins below and at the outputs.
  localparam int PINS = 7;
  localparam int PHASES = 7;
  localparam int LEAD_PULSES = 3;
  localparam int TRAIL_PULSES = 3;
  localparam real CORE_HIGH = 6.666;
  localparam real SHIFT_HIGH = SHIFT_PERIOD / 2.0;
  localparam real TOUCH = 0.01;             // "right after" and "just before" an edge
  localparam real NEAR = 0.1;               // a change this close to an edge may take one edge more
  localparam real SAME = 0.0005;            // equal times, below the 1 ps resolution
  localparam real MIN_SHARE = 0.4;          // shortest high or low time, as a share of the period

  // Pins and outputs are compared with the bench clocks to 50 ps, which holds
  // for the RTL and for a netlist without delays.
  localparam real LAG = 0.05;

  int pin_record [PINS];
  real shift_rise [$];
  real shift_fall [$];
  bit shift_scan_en [$];                    // scan_en at each clk_shift rise
  real clock_rise [2][$];
  real clock_fall [2][$];
  real output_change [GROUPS][$];
  real capture_rise [2][$];
  int phase_hits [2][2][PHASES];            // domain, fall or rise, phase
  int first_edge_hits [2][6];
  int capture_output_changes [3];
  int shift_output_changes [3];
  int pin_shift_pulses [PINS];
  int pin_capture_pulses [PINS];

  // The roots are the clock pins of every ungated flop of their domain, the
  // DFI command registers and the channel handshake registers among them.
  function automatic string pin_path(int pin);
    case (pin)
      0: return "u_core_clock.u_clock_select.u_cell";
      1: return "u_sequencer.u_access_gate.u_cell";
      2: return "u_datapath.u_port_gate.u_cell";
      3: return "u_nand_clock.u_clock_select.u_cell";
      4: return $sformatf("g_channel[%0d].u_channel.u_tx_beat_gate.u_cell", MANIFEST_CHANNEL);
      5: return "g_channel[0].u_channel.g_tx_entry[0].u_gate.u_cell";
      default: return "u_ctl_regs.u_rdata_gate.u_cell";
    endcase
  endfunction

  function automatic int pin_domain(int pin);
    return pin < 3 ? 0 : (pin < 6 ? 1 : 2);
  endfunction

  function automatic bit pin_is_root(int pin);
    return pin == 0 || pin == 3;
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      0: return "clk_core";
      1: return "clk_nand";
      default: return "clk_ctl";
    endcase
  endfunction

  function automatic real domain_period(int domain);
    return domain == 0 ? CORE_PERIOD : nand_period;
  endfunction

  function automatic real domain_high(int domain);
    return domain == 0 ? CORE_HIGH : nand_period / 2.0;
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      0: return "on the rising edge";
      1: return "just after the rising edge";
      2: return "in the high phase";
      3: return "just before the falling edge";
      4: return "just after the falling edge";
      5: return "in the low phase";
      default: return "just before the rising edge";
    endcase
  endfunction

  function automatic real phase_offset(int phase, int domain);
    real period = domain_period(domain);
    real high = domain_high(domain);
    case (phase)
      0: return 0.0;
      1: return TOUCH;
      2: return high / 2.0;
      3: return high - TOUCH;
      4: return high + TOUCH;
      5: return (high + period) / 2.0;
      default: return period - TOUCH;
    endcase
  endfunction

  function automatic int phase_of(real offset, int domain);
    real period = domain_period(domain);
    real high = domain_high(domain);
    if (offset < SAME || offset > period - SAME)
      return 0;
    if (offset <= NEAR)
      return 1;
    if (offset >= period - NEAR)
      return 6;
    if (offset < high - NEAR)
      return 2;
    if (offset < high)
      return 3;
    if (offset <= high + NEAR)
      return 4;
    return 5;
  endfunction

  // offset of a time after the last rising edge of a domain clock at the port
  function automatic real offset_after_rise(real at, int domain);
    real last;
    last = -1.0;
    foreach (clock_rise[domain][k])
      if (clock_rise[domain][k] <= at + SAME)
        last = clock_rise[domain][k];
    return last < 0.0 ? -1.0 : at - last;
  endfunction

  function automatic bit trails(real at, real source);
    return at >= source - SAME && at <= source + LAG;
  endfunction

  function automatic bit name_has(string name, string part);
    for (int start = 0; start + part.len() <= name.len(); start++)
      if (name.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void find_pins();
    for (int pin = 0; pin < PINS; pin++) begin
      int found;
      found = 0;
      pin_record[pin] = -1;
      foreach (clock_pin_records::pin_name[index])
        if (name_has(clock_pin_records::pin_name[index], {".", pin_path(pin), "."})) begin
          pin_record[pin] = index;
          found++;
        end
      if (found != 1)
        fail($sformatf("clock pin %s found %0d times among %0d probes", pin_path(pin), found,
                       clock_pin_records::pin_name.size()));
    end
  endfunction

  // SOURCE AND OUTPUT RECORDS
  always @(posedge clk_shift)
    if (clock_pin_records::recording) begin
      shift_rise.push_back($realtime);
      shift_scan_en.push_back(scan_en);
    end

  always @(negedge clk_shift)
    if (clock_pin_records::recording)
      shift_fall.push_back($realtime);

  always @(posedge clk_core)
    if (clock_pin_records::recording)
      clock_rise[0].push_back($realtime);

  always @(negedge clk_core)
    if (clock_pin_records::recording)
      clock_fall[0].push_back($realtime);

  always @(posedge clk_nand)
    if (clock_pin_records::recording)
      clock_rise[1].push_back($realtime);

  always @(negedge clk_nand)
    if (clock_pin_records::recording)
      clock_fall[1].push_back($realtime);

  always @(core_outputs)
    if (clock_pin_records::recording)
      output_change[0].push_back($realtime);

  always @(nand_outputs)
    if (clock_pin_records::recording)
      output_change[1].push_back($realtime);

  always @(ctl_outputs)
    if (clock_pin_records::recording)
      output_change[2].push_back($realtime);

  always @(scan_out)
    if (clock_pin_records::recording)
      output_change[3].push_back($realtime);

  // A window keeps the last few source edges ahead of it, so that the
  // phase of a change early in the next window can still be found.
  task automatic start_records();
    clock_pin_records::edge_pin.delete();
    clock_pin_records::edge_at.delete();
    clock_pin_records::edge_level.delete();
    shift_rise.delete();
    shift_fall.delete();
    shift_scan_en.delete();
    for (int domain = 0; domain < 2; domain++) begin
      while (clock_rise[domain].size() > 2)
        void'(clock_rise[domain].pop_front());
      while (clock_fall[domain].size() > 2)
        void'(clock_fall[domain].pop_front());
      capture_rise[domain].delete();
    end
    for (int group = 0; group < GROUPS; group++)
      output_change[group].delete();
    clock_pin_records::recording = 1'b1;
  endtask

  function automatic bit root_took(int domain, real at);
    foreach (capture_rise[domain][k])
      if (capture_rise[domain][k] == at)
        return 1'b1;
    return 1'b0;
  endfunction

  // CLOCK PIN CHECKS
  // Every pulse at a pin must be a clk_shift pulse or, for the selected
  // domain between the fall and the rise of scan_en, a pulse of its
  // functional clock, with both edges trailing the source's. Every shift
  // pulse must reach every pin, and a clk_ctl capture pulse no fast pin.
  // The root of the selected domain takes exactly the two capture pulses,
  // on the fourth and fifth rising edges after the fall, one later when
  // the fall is near an edge, and each gated pin takes some of them.
  function automatic void check_pin(string step, int pin, int selected, real fall_time, real rise_time);
    real rise_at [$];
    real fall_at [$];
    int shift_hits [$];
    bit high;
    int domain;
    string name;
    domain = pin_domain(pin);
    name = pin_path(pin);
    high = 1'b0;

    foreach (clock_pin_records::edge_pin[e])
      if (clock_pin_records::edge_pin[e] == pin_record[pin]) begin
        if (clock_pin_records::edge_level[e]) begin
          rise_at.push_back(clock_pin_records::edge_at[e]);
          high = 1'b1;
        end else if (!high) begin
          fail($sformatf("%s: %s fell at %0.3f ns without a rise in the window", step, name,
                         clock_pin_records::edge_at[e]));
        end else begin
          fall_at.push_back(clock_pin_records::edge_at[e]);
          high = 1'b0;
        end
      end
    if (high) begin
      fail($sformatf("%s: %s still high at the end of the window", step, name));
      void'(rise_at.pop_back());
    end

    foreach (shift_rise[s])
      shift_hits.push_back(0);

    foreach (rise_at[k]) begin
      real width;
      bit legal;
      width = fall_at[k] - rise_at[k];
      legal = 1'b0;

      foreach (shift_rise[s])
        if (s < shift_fall.size() && trails(rise_at[k], shift_rise[s]) && trails(fall_at[k], shift_fall[s])) begin
          shift_hits[s]++;
          if (shift_scan_en[s] || domain == 2)
            pin_shift_pulses[pin]++;
          else
            fail($sformatf("%s: %s took the clk_ctl capture pulse at %0.3f ns", step, name, rise_at[k]));
          legal = 1'b1;
        end

      if (!legal && domain < 2) begin
        foreach (clock_rise[domain][c])
          if (trails(rise_at[k], clock_rise[domain][c])) begin
            foreach (clock_fall[domain][f])
              if (clock_fall[domain][f] > clock_rise[domain][c] && trails(fall_at[k], clock_fall[domain][f])
                  && clock_fall[domain][f] < clock_rise[domain][c] + domain_period(domain)) begin
                if (domain != selected)
                  fail($sformatf("%s: %s took a %s pulse at %0.3f ns outside its own capture", step, name,
                                 domain_name(domain), rise_at[k]));
                else if (rise_at[k] < fall_time || rise_at[k] > rise_time)
                  fail($sformatf("%s: %s took a %s pulse at %0.3f ns outside the capture (%0.3f to %0.3f ns)", step,
                                 name, domain_name(domain), rise_at[k], fall_time, rise_time));
                else if (pin_is_root(pin) || root_took(domain, clock_rise[domain][c]))
                  pin_capture_pulses[pin]++;
                else
                  fail($sformatf("%s: %s took a pulse at %0.3f ns that its root did not", step, name, rise_at[k]));
                if (pin_is_root(pin))
                  capture_rise[domain].push_back(clock_rise[domain][c]);
                legal = 1'b1;
              end
          end
      end

      if (!legal)
        fail($sformatf("%s: %s pulse at %0.3f ns, %0.3f ns wide, matches no clock pulse", step, name, rise_at[k],
                       width));
      if (domain < 2 && width < MIN_SHARE * domain_period(domain))
        fail($sformatf("%s: %s pulse at %0.3f ns is %0.3f ns wide", step, name, rise_at[k], width));
      if (k > 0 && domain < 2 && rise_at[k] - fall_at[k - 1] < MIN_SHARE * domain_period(domain))
        fail($sformatf("%s: %s low for %0.3f ns before %0.3f ns", step, name, rise_at[k] - fall_at[k - 1],
                       rise_at[k]));
    end

    foreach (shift_hits[s])
      if (shift_scan_en[s] && shift_hits[s] != 1)
        fail($sformatf("%s: the shift pulse at %0.3f ns reached %s %0d times", step, shift_rise[s], name,
                       shift_hits[s]));
  endfunction

  function automatic void check_capture(string step, int selected, real fall_time);
    real after [$];
    real period;
    int first;
    bit coincident;
    bit near;
    period = domain_period(selected);
    coincident = 1'b0;
    near = 1'b0;
    foreach (clock_rise[selected][c]) begin
      real distance;
      distance = clock_rise[selected][c] - fall_time;
      if (distance > SAME)
        after.push_back(clock_rise[selected][c]);
      if (distance <= SAME && distance >= -SAME)
        coincident = 1'b1;
      if (distance <= NEAR && distance >= -NEAR)
        near = 1'b1;
    end

    if (capture_rise[selected].size() != 2) begin
      fail($sformatf("%s: the %s root took %0d capture pulses, 2 expected", step, domain_name(selected),
                     capture_rise[selected].size()));
      return;
    end
    first = -1;
    foreach (after[c])
      if (after[c] == capture_rise[selected][0])
        first = c + 1;
    if (!(first == 4 || (near && first == 5) || (coincident && first == 3)))
      fail($sformatf("%s: the first capture pulse came on rising edge %0d after scan_en fell", step, first));
    else
      first_edge_hits[selected][first]++;
    if (capture_rise[selected][1] - capture_rise[selected][0] < period - SAME
        || capture_rise[selected][1] - capture_rise[selected][0] > period + SAME)
      fail($sformatf("%s: capture pulses %0.3f ns apart, period %0.3f ns", step,
                     capture_rise[selected][1] - capture_rise[selected][0], period));
  endfunction

  // OUTPUT CHECKS
  // An output may change only as its domain's root is clocked: clk_ctl
  // outputs on clk_shift, and scan_out with any domain.
  function automatic bit clocked_at(int group, real at);
    if (group == 2 || group == 3)
      foreach (shift_rise[s])
        if (trails(at, shift_rise[s]))
          return 1'b1;
    for (int domain = 0; domain < 2; domain++)
      if (group == domain || group == 3)
        foreach (clock_pin_records::edge_pin[e])
          if (clock_pin_records::edge_pin[e] == pin_record[domain == 0 ? 0 : 3]
              && clock_pin_records::edge_level[e] && trails(at, clock_pin_records::edge_at[e]))
            return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_outputs(string step, real fall_time, real rise_time);
    for (int group = 0; group < GROUPS; group++) begin
      real last;
      last = -1.0;
      foreach (output_change[group][k]) begin
        if (output_change[group][k] == last)
          continue;
        last = output_change[group][k];
        if (!clocked_at(group, last))
          fail($sformatf("%s: %s changed at %0.3f ns with no clock pulse of its domain", step, group_name(group),
                         last));
        else if (group < 3 && last > fall_time && last < rise_time)
          capture_output_changes[group]++;
        else if (group < 3)
          shift_output_changes[group]++;
      end
    end
  endfunction

  task automatic check_window(string step, int selected, real fall_time, real rise_time);
    #(LAG + 1.0);
    clock_pin_records::recording = 1'b0;
    for (int pin = 0; pin < PINS; pin++)
      check_pin(step, pin, selected, fall_time, rise_time);
    if (selected >= 0)
      check_capture(step, selected, fall_time);
    check_outputs(step, fall_time, rise_time);
    start_records();
  endtask

  // SHIFT PULSES AND CAPTURES
  task automatic wait_rise(int domain);
    if (domain == 0)
      @(posedge clock_core);
    else
      @(posedge clock_nand);
  endtask

  task automatic shift_pulses(int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      if (pulse > 0)
        #(SHIFT_PERIOD - SHIFT_HIGH);
      clk_shift = 1'b1;
      #(SHIFT_HIGH);
      clk_shift = 1'b0;
    end
  endtask

  task automatic limit_capture(int selected, bit latest_fall, bit later_rise, int phase);
    string step;
    string fall_kind;
    string rise_kind;
    real fall_offset;
    real rise_offset;
    real gap;
    real lead;
    real fall_time;
    real rise_time;
    int edges;
    int rise_phase;
    int measured;

    rise_phase = later_rise ? (phase + 3) % PHASES : phase;
    fall_kind = latest_fall ? "at the end of the last shift cycle" : "right after the last shift pulse";
    rise_kind = later_rise ? "later" : "exactly 8 periods later";
    step = $sformatf("%s capture, scan_en falling %s %s and rising %s %s", domain_name(selected), fall_kind,
                     phase_name(phase), rise_kind, phase_name(rise_phase));
    fall_offset = phase_offset(phase, selected);
    rise_offset = phase_offset(rise_phase, selected);
    gap = latest_fall ? SHIFT_PERIOD - SHIFT_HIGH - TOUCH : TOUCH;
    lead = gap + SHIFT_HIGH + (LEAD_PULSES - 1) * SHIFT_PERIOD;

    // lead pulses, timed from an edge of the selected clock
    wait_rise(selected);
    edges = 1;
    while (edges * domain_period(selected) + fall_offset - lead < 1.0)
      edges++;
    fork
      begin
        #(edges * domain_period(selected) + fall_offset - lead);
        shift_pulses(LEAD_PULSES);
      end
      begin
        repeat (edges)
          wait_rise(selected);
        if (fall_offset > 0.0)
          #(fall_offset);
        scan_en = 1'b0;
        fall_time = $realtime;
      end
    join

    // rise, then shift resumes a quarter shift period later
    repeat (later_rise ? 9 + phase % 2 : 8)
      wait_rise(selected);
    if (rise_offset > 0.0)
      #(rise_offset);
    scan_en = 1'b1;
    rise_time = $realtime;
    #(SHIFT_PERIOD / 4.0);
    shift_pulses(TRAIL_PULSES);

    measured = phase_of(offset_after_rise(fall_time, selected), selected);
    if (measured != phase)
      fail($sformatf("%s: scan_en fell %s", step, phase_name(measured)));
    phase_hits[selected][0][measured]++;
    measured = phase_of(offset_after_rise(rise_time, selected), selected);
    if (measured != rise_phase)
      fail($sformatf("%s: scan_en rose %s", step, phase_name(measured)));
    phase_hits[selected][1][measured]++;
    if (!later_rise && (rise_time - fall_time < 8.0 * domain_period(selected) - SAME
                        || rise_time - fall_time > 8.0 * domain_period(selected) + SAME))
      fail($sformatf("%s: scan_en rose %0.3f ns after its fall", step, rise_time - fall_time));

    check_window(step, selected, fall_time, rise_time);
  endtask

  // A clk_ctl capture: scan_en falls right after the last shift pulse or a
  // quarter shift period before the capture pulse, and rises right after
  // it or a quarter period before shift resumes.
  task automatic ctl_limit_capture(bit latest_fall, bit latest_rise);
    string step;
    real fall_gap;
    real rise_gap;
    real fall_time;
    real rise_time;
    fall_gap = latest_fall ? SHIFT_PERIOD / 4.0 : TOUCH;
    rise_gap = latest_rise ? SHIFT_PERIOD / 4.0 : TOUCH;
    step = $sformatf("clk_ctl capture, scan_en falling %0.2f ns after the last shift pulse and rising %0.2f ns after",
                     fall_gap, rise_gap);

    shift_pulses(LEAD_PULSES);
    #(fall_gap);
    scan_en = 1'b0;
    fall_time = $realtime;
    #(SHIFT_PERIOD - SHIFT_HIGH - fall_gap);
    shift_pulses(1);
    #(rise_gap);
    scan_en = 1'b1;
    rise_time = $realtime;
    #(SHIFT_PERIOD - SHIFT_HIGH - rise_gap);
    shift_pulses(TRAIL_PULSES);
    check_window(step, -1, fall_time, rise_time);
  endtask

  // LIMITS RUN
  // Test mode is entered under the resets, with scan_en low, and shift
  // starts from the reset state. The AXI master keeps a read request and
  // rready high, so the clk_ctl outputs move at clk_shift pulses and must
  // hold through every fast capture. The selects change in shift, at least
  // four periods of the newly selected clock before the next fall.
  task automatic run_limits();
    find_pins();
    if (errors != 0)
      return;

    rst_n = 1'b0;
    #(2.0 * CORE_PERIOD);
    test_mode = 1'b1;
    #(10.0 * CORE_PERIOD);
    ctl_araddr = 12'h008;
    ctl_arvalid = 1'b1;
    ctl_rready = 1'b1;
    rst_n = 1'b1;
    #(2.0 * CORE_PERIOD);
    start_records();
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 4.0);
    shift_pulses(4);
    check_window("shift after entry", -1, 0.0, 0.0);

    // A broken controller fails every capture, so the run stops after 20 errors.
    for (int selected = 0; selected < 2; selected++) begin
      capture_core = selected == 0;
      capture_nand = selected == 1;
      #(4.0 * domain_period(selected));
      for (int kind = 0; kind < 4; kind++)
        for (int phase = 0; phase < PHASES; phase++)
          if (errors < 20)
            limit_capture(selected, kind[1], kind[0], phase);
    end
    if (errors != 0)
      return;
    capture_core = 1'b0;
    capture_nand = 1'b0;
    shift_pulses(2);
    check_window("shift after the selects fall", -1, 0.0, 0.0);
    for (int kind = 0; kind < 4; kind++)
      if (errors < 20)
        ctl_limit_capture(kind[1], kind[0]);
    if (errors != 0)
      return;

    for (int pin = 0; pin < PINS; pin++)
      $display("%s: %0d shift pulses, %0d capture pulses", pin_path(pin), pin_shift_pulses[pin],
               pin_capture_pulses[pin]);
    for (int group = 0; group < 3; group++)
      $display("%s changed at %0d shift pulses and %0d capture pulses", group_name(group),
               shift_output_changes[group], capture_output_changes[group]);
    for (int domain = 0; domain < 2; domain++) begin
      $display("%s captures: first pulse on the 3rd, 4th or 5th rising edge after the fall %0d, %0d and %0d times",
               domain_name(domain), first_edge_hits[domain][3], first_edge_hits[domain][4], first_edge_hits[domain][5]);
      for (int phase = 0; phase < PHASES; phase++) begin
        $display("  scan_en %s: fell %0d times, rose %0d times", phase_name(phase), phase_hits[domain][0][phase],
                 phase_hits[domain][1][phase]);
        if (phase_hits[domain][0][phase] == 0)
          fail($sformatf("scan_en never fell %s of %s", phase_name(phase), domain_name(domain)));
        if (phase_hits[domain][1][phase] == 0)
          fail($sformatf("scan_en never rose %s of %s", phase_name(phase), domain_name(domain)));
      end
    end
  endtask

  // TEST-MODE SESSION
  // Test mode is entered and left under the resets with scan_en low, so every
  // domain starts from its reset state. clk_shift pulses only in clk_ctl
  // captures, never while scan_en is high, so a netlist's chains are never
  // shifted.
  localparam real FALL_AT = 0.4;            // scan_en falls this share of a period after an edge
  localparam int CAPTURE_EDGES = 10;        // scan_en rises after this many edges of the selected clock
  localparam real SCAN_GAP = 15.0;          // scan_en to and from the clk_ctl capture pulse
  localparam int FILLS = 12;                // clk_nand captures, and bench-made pulse pairs
  localparam logic [11:0] STATUS = 12'h008;

  task automatic enter_test_mode();
    clk_shift = 1'b0;
    scan_en = 1'b0;
    capture_core = 1'b0;
    capture_nand = 1'b0;
    rst_n = 1'b0;
    functional_running = 1'b1;
    #(2.0 * CORE_PERIOD);
    test_mode = 1'b1;
    #(10.0 * CORE_PERIOD);
    rst_n = 1'b1;
    #(2.0 * CORE_PERIOD);
    scan_en = 1'b1;
  endtask

  // Channel 0 offers a beat at every edge, channel 1 only at the fourth edge
  // after scan_en falls, channel 2 only at the fifth, and channel 3 at every
  // edge but those two.
  function automatic logic [3:0] offered(int edge_number);
    case (edge_number)
      4: return 4'b0011;
      5: return 4'b0101;
      default: return 4'b1001;
    endcase
  endfunction

  // The fall lies 0.4 of a period after an edge, far from the next one, so
  // the two pulses are due on the fourth and fifth edges after it. With
  // offer set, ch_rx_valid follows offered() edge by edge. With rise_fail
  // set, power_fail rises between the fourth and the fifth edge.
  task automatic session_capture(input int domain, input bit offer, input bit rise_fail, input string step);
    real period;
    period = domain_period(domain);
    capture_core = domain == 0;
    capture_nand = domain == 1;
    hold_shift({step, ": select set in shift"}, 6.0 * CORE_PERIOD);
    wait_rise(domain);
    #(FALL_AT * period);
    start_watch();
    scan_en = 1'b0;
    for (int edge_number = 1; edge_number <= CAPTURE_EDGES; edge_number++) begin
      wait_rise(domain);
      #(DRIVE * period);
      if (offer)
        ch_rx_valid = offered(edge_number + 1);
      if (rise_fail && edge_number == 4)
        power_fail = 1'b1;
    end
    #(SETTLE + 0.1);
    watching = 1'b0;
    scan_en = 1'b1;
    expect_still(step, domain);
    capture_core = 1'b0;
    capture_nand = 1'b0;
  endtask

  // The same two edges and beats in functional mode, with clk_nand gated by
  // the bench and the other clocks stopped.
  task automatic reference_pulses(input bit offer);
    wait_rise(1);
    #(FALL_AT * nand_period);
    for (int edge_number = 1; edge_number <= CAPTURE_EDGES; edge_number++) begin
      wait_rise(1);
      #(DRIVE * nand_period);
      if (offer)
        ch_rx_valid = offered(edge_number + 1);
      if (edge_number == 3)
        nand_pulses = 1'b1;
      if (edge_number == 5)
        nand_pulses = 1'b0;
    end
  endtask

  task automatic session_ctl_capture(string step);
    hold_shift({step, ": shift before the clk_ctl capture"}, 5.0 * CORE_PERIOD);
    start_watch();
    scan_en = 1'b0;
    #(SCAN_GAP);
    clk_shift = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk_shift = 1'b0;
    #(SCAN_GAP);
    watching = 1'b0;
    scan_en = 1'b1;
    expect_still({step, ": clk_ctl capture"}, 2);
  endtask

  // ctl_arvalid and ctl_rready stay high through the session, so reads of
  // STATUS follow one another, one clk_ctl edge per capture. The first read
  // to complete here may hold data taken before the last fast capture, so
  // the second is returned.
  task automatic session_read(input string step, output logic [31:0] data);
    int completed;
    completed = 0;
    data = 'x;
    for (int capture = 0; capture < 12 && completed < 2; capture++) begin
      bit taken;
      logic [31:0] read_data;
      taken = ctl_rvalid === 1'b1;
      read_data = ctl_rdata;
      session_ctl_capture(step);
      if (taken) begin
        completed++;
        data = read_data;
      end
    end
    if (completed < 2)
      fail($sformatf("%s: %0d reads of STATUS completed in 12 clk_ctl captures", step, completed));
  endtask

  // clk_core must have left reset, and no vault start, since ARM is 0.
  function automatic void check_filter(string step, logic [31:0] status, bit expected);
    if (status[7] !== expected || status[6] !== 1'b0 || status[3:0] !== 4'd0)
      fail($sformatf("%s: STATUS 0x%08h, expected POWER_FAIL %b with CORE_IN_RESET 0 and state IDLE", step, status,
                     expected));
  endfunction

  function automatic string capture_number(int capture);
    return capture == 0 ? "none" : $sformatf("%0d", capture);
  endfunction

  // CAPTURE RUN
  // clk_nand: from reset, ch_rx_ready is the one output that moves without
  // clk_core, as the receive FIFOs fill. Each channel is offered beats at
  // its own edges (see offered), and the readiness after each capture must
  // equal that after each pair of bench-made pulses on the same edges in
  // functional mode, where no beat leaves the FIFOs either. One pulse
  // leaves channel 1 or 2 empty, and a third pulse fills channel 3, which
  // the reference never fills. The latency from a beat to ch_rx_ready is
  // left open, hence the reference.
  //
  // clk_core: the power-fail filter counts edges. Its output, read in
  // STATUS.POWER_FAIL, rises on edge 17 from the first edge that samples
  // power_fail high. With power_fail high ahead of the first capture that
  // is the second pulse of the ninth capture, and with power_fail rising
  // between the pulses of the first capture, the first pulse of the tenth.
  // One pulse fewer anywhere delays the first, one more advances the
  // second, and a steady one or three a capture fail both. The output falls
  // on the third edge after power_fail falls, in the second capture.
  //
  // clk_ctl: the reads between the fast captures advance one edge per
  // capture, and the counts above hold only if no clk_ctl capture reached
  // clk_core or clk_nand.
  task automatic run_capture();
    logic [3:0] reference [FILLS];
    int rose [2];
    logic [31:0] status;

    // bench-made clk_nand pulses
    functional_running = 1'b0;
    ch_rx_valid = 4'b0000;
    #(4.0 * CORE_PERIOD);
    reference_pulses(1'b0);
    ch_rx_valid = offered(0);
    for (int fill = 0; fill < FILLS; fill++) begin
      reference_pulses(1'b1);
      reference[fill] = ch_rx_ready;
    end
    $write("ch_rx_ready after each pair of bench-made pulses:");
    foreach (reference[fill])
      $write(" %b", reference[fill]);
    $display("");
    if (reference[FILLS - 1] !== 4'b1000)
      fail($sformatf("ch_rx_ready %b after %0d pairs of bench-made pulses, 1000 expected", reference[FILLS - 1],
                     FILLS));

    // clk_nand captures
    ch_rx_valid = 4'b0000;
    enter_test_mode();
    ctl_araddr = STATUS;
    ctl_arvalid = 1'b1;
    ctl_rready = 1'b1;
    session_capture(1, 1'b0, 1'b0, "clk_nand capture with no beat offered");
    ch_rx_valid = offered(0);
    for (int fill = 0; fill < FILLS; fill++) begin
      session_capture(1, 1'b1, 1'b0, $sformatf("clk_nand capture %0d", fill + 1));
      if (ch_rx_ready !== reference[fill])
        fail($sformatf("clk_nand capture %0d: ch_rx_ready %b, %b after the same beats on two bench-made pulses",
                       fill + 1, ch_rx_ready, reference[fill]));
      session_ctl_capture($sformatf("after clk_nand capture %0d", fill + 1));
    end

    // clk_core captures
    power_fail = 1'b1;
    session_read("power_fail high before the clk_core captures", status);
    if (status[7] !== 1'b0)
      fail("STATUS.POWER_FAIL set before any clk_core capture");
    rose[0] = 0;
    for (int capture = 1; capture <= 10 && rose[0] == 0; capture++) begin
      session_capture(0, 1'b0, 1'b0, $sformatf("clk_core capture %0d", capture));
      session_read($sformatf("after clk_core capture %0d", capture), status);
      check_filter($sformatf("after clk_core capture %0d", capture), status, status[7] === 1'b1);
      if (status[7] === 1'b1)
        rose[0] = capture;
    end
    if (rose[0] != 9)
      fail($sformatf("power_fail high before the first clk_core capture: STATUS.POWER_FAIL set after capture %s, %s",
                     capture_number(rose[0]), "9 expected"));

    power_fail = 1'b0;
    for (int capture = 1; capture <= 2; capture++) begin
      session_capture(0, 1'b0, 1'b0, $sformatf("clk_core capture %0d with power_fail low", capture));
      session_read($sformatf("after clk_core capture %0d with power_fail low", capture), status);
      check_filter($sformatf("after clk_core capture %0d with power_fail low", capture), status, capture == 1);
    end

    rose[1] = 0;
    for (int capture = 1; capture <= 11 && rose[1] == 0; capture++) begin
      session_capture(0, 1'b0, capture == 1,
                      $sformatf("clk_core capture %0d, power_fail rising in the first", capture));
      session_read($sformatf("after clk_core capture %0d, power_fail rising in the first", capture), status);
      check_filter($sformatf("after clk_core capture %0d, power_fail rising in the first", capture), status,
                   status[7] === 1'b1);
      if (status[7] === 1'b1)
        rose[1] = capture;
    end
    if (rose[1] != 10)
      fail($sformatf("power_fail rising between two pulses: STATUS.POWER_FAIL set after capture %s, 10 expected",
                     capture_number(rose[1])));

    if (errors == 0)
      $display("captures: clk_nand as two bench-made pulses in %0d captures, %s %0d and %0d", FILLS,
               "power-fail filter up after clk_core captures", rose[0], rose[1]);

    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;
    ch_rx_valid = 4'b0000;
    reset_block();
    ctl_read(12'h000, status);
    if (status !== 32'h5645_0404)
      fail($sformatf("ID 0x%08h after test mode, 0x56450404 expected", status));
  endtask

  // CHAINS
  // Shift zeros, then a single one, and count the pulses until it appears on
  // each scan_out. scan_in changes after the falling edge of clk_shift and
  // scan_out is strobed before the rising edge.
  int chain_length [CHAINS];
  int longest;

  function automatic logic pattern_bit(int seed, int chain, int cycle);
    logic [31:0] value;
    value = (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B) ^ (cycle * 32'hC2B2_AE35);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  task automatic shift_cycle(input logic [15:0] data_in, output logic [15:0] data_out);
    #2.0;
    scan_in = data_in;
    #(SHIFT_PERIOD / 2.0 - 4.0);
    data_out = scan_out;
    #2.0;
    clk_shift = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk_shift = 1'b0;
  endtask

  task automatic measure_chains();
    logic [15:0] seen;
    for (int chain = 0; chain < CHAINS; chain++)
      chain_length[chain] = -1;
    for (int cycle = 0; cycle < CHAIN_BOUND + 8; cycle++)
      shift_cycle(16'h0000, seen);
    shift_cycle(16'hFFFF, seen);
    for (int cycle = 1; cycle <= CHAIN_BOUND; cycle++) begin
      shift_cycle(16'h0000, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_length[chain] < 0 && seen[chain] === 1'b1)
          chain_length[chain] = cycle;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 0)
        fail($sformatf("chain %0d: no one at scan_out within %0d pulses", chain, CHAIN_BOUND));
      else if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  endtask

  // A pattern must leave each chain after exactly its length in pulses.
  task automatic pattern_through(string step, int seed);
    logic [15:0] seen;
    logic [15:0] drive;
    int mismatches [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      mismatches[chain] = 0;
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        drive[chain] = pattern_bit(seed, chain, cycle);
      shift_cycle(drive, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]
            && seen[chain] !== pattern_bit(seed, chain, cycle - chain_length[chain]))
          mismatches[chain]++;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain] != 0)
        fail($sformatf("%s: chain %0d delivered %0d pattern bits wrong", step, chain, mismatches[chain]));
  endtask

  // Load a pattern, capture, and unload it against what was loaded. The
  // chains that differ belong to the domain that was clocked. A fast
  // capture is made at the protocol's limits: the select is set before the
  // load, scan_en falls right after the last load pulse and rises exactly 8
  // periods of the selected clock later, and the unload follows at once.
  task automatic chain_capture(input int kind, input int seed, output logic [15:0] changed);
    logic [15:0] seen;
    logic [15:0] drive;
    capture_core = kind == 0;
    capture_nand = kind == 1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        drive[chain] = pattern_bit(seed, chain, cycle);
      shift_cycle(drive, seen);
    end
    if (kind == 3) begin
      hold_shift("loaded chains in shift with clk_shift low", 40.0 * CORE_PERIOD);
    end else if (kind == 2) begin
      capture_ctl();
    end else begin
      #(TOUCH);
      start_watch();
      scan_en = 1'b0;
      #(8.0 * domain_period(kind));
      watching = 1'b0;
      scan_en = 1'b1;
      expect_still($sformatf("%s capture at the protocol's limits", domain_name(kind)), kind);
    end
    changed = '0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle(16'h0000, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < chain_length[chain]
            && seen[chain] !== pattern_bit(seed, chain, longest - chain_length[chain] + cycle))
          changed[chain] = 1'b1;
    end
    capture_core = 1'b0;
    capture_nand = 1'b0;
  endtask

  task automatic run_chains();
    logic [15:0] changed [4];
    logic [15:0] once;
    logic [15:0] clocked;

    enter_shift();
    functional_running = 1'b0;
    measure_chains();
    if (errors != 0)
      return;
    $write("chain lengths:");
    for (int chain = 0; chain < CHAINS; chain++)
      $write(" %0d", chain_length[chain]);
    $display("");
    pattern_through("shift with the functional clocks still", 1);
    functional_running = 1'b1;
    pattern_through("shift with the functional clocks running", 2);

    for (int kind = 0; kind < 4; kind++) begin
      logic [15:0] this_seed;
      changed[kind] = '0;
      for (int seed = 0; seed < 2; seed++) begin
        chain_capture(kind, 10 + 4 * kind + seed, this_seed);
        changed[kind] |= this_seed;
      end
    end
    if (changed[3] != '0)
      fail($sformatf("chains %04h moved in shift with clk_shift low and the functional clocks running", changed[3]));
    once = changed[0] ^ changed[1] ^ changed[2];
    clocked = changed[0] | changed[1] | changed[2];
    $display("chains changed by capture: clk_core %04h, clk_nand %04h, clk_ctl %04h", changed[0], changed[1], changed[2]);
    if (clocked != once)
      fail($sformatf("chains %04h changed in captures of more than one domain", clocked & ~once));
    for (int kind = 0; kind < 3; kind++)
      if (changed[kind] == '0)
        fail($sformatf("no chain changed in a %s capture", group_name(kind)));
    if (clocked != 16'hFFFF)
      $display("chains %04h kept their pattern in every capture, so their domain is not shown", ~clocked);
    pattern_through("shift after the captures", 3);
  endtask

  // RUNS
  initial begin
    string test;
    errors = 0;
    watching = 1'b0;
    functional_running = 1'b1;
    nand_pulses = 1'b0;
    core_enable = 1'b1;
    ctl_enable = 1'b1;
    nand_enable = 1'b1;
    core_edge = 0;
    sink_on = 1'b0;
    clk_shift = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    capture_core = 1'b0;
    capture_nand = 1'b0;
    scan_in = '0;
    power_fail = 1'b0;
    ch_tx_ready = 4'h0;
    ch_rx_valid = 4'h0;
    ctl_awaddr = '0;
    ctl_awvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_araddr = '0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;
    rst_n = 1'b1;
    if (!$value$plusargs("nand_period_ns=%f", nand_period))
      nand_period = 10.0;
    $display("clk_nand period %0.3f ns", nand_period);
    #0.1;
    reset_block();

    if (!$value$plusargs("test=%s", test))
      test = "capture";
    case (test)
      "capture": run_capture();
      "capture_live": run_capture_live();
      "chains": run_chains();
      "limits": run_limits();
      default: fail($sformatf("no run named %s", test));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test-mode clocking bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.0f ns", WATCHDOG_NS);
    $error("test-mode clocking bench timed out");
    $finish;
  end

endmodule
