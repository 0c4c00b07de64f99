// Test-mode clocking seen at the ports: shift stillness, the capture pulses per domain, and the scan chains.
module test_clocking_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real CTL_PERIOD = 26.666;
  localparam real NAND_PERIOD = 10.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real DRIVE = 0.3;              // inputs change this share of a period after an edge
  localparam int CHAINS = 16;
  localparam int CHAIN_BOUND = 600;
  localparam logic [31:0] SEQ_BASE = 32'h4A3C_2D11;
  localparam int MANIFEST_CHANNEL = SEQ_BASE % 4;
  localparam int HELD_BEAT = 8;             // first data word of the manifest, low half
  localparam real WATCHDOG_NS = 800000.0;

  // CLOCKS
  // The generators run free. Each pin is gated on the clock's own low phase,
  // so a stop or a restart never cuts a pulse.
  logic clock_core;
  logic clock_ctl;
  logic clock_nand;
  logic functional_running;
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
    nand_enable <= functional_running;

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
    .ch_rx_valid      (4'd0),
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
      #(DRIVE * NAND_PERIOD);
      if (manifest_beat.size() == HELD_BEAT)
        ch_tx_ready[MANIFEST_CHANNEL] = 1'b0;
    end
  end

  // TEST MODE ENTRY AND EXIT
  // test_mode and scan_en rise together with clk_shift low. A clock that is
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
    period = core ? CORE_PERIOD : NAND_PERIOD;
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

  // CAPTURE RUN
  // One vault over an empty directory, so that only the manifest is sent.
  // Its stream is held at HELD_BEAT, and the refresh interval is measured.
  // The block then enters shift two clk_core edges before a refresh: a
  // clk_nand capture must move the stream two beats and leave the DFI as it
  // is, a clk_ctl capture moves neither, and a clk_core capture must end on
  // the REF, which one or three pulses would miss.
  task automatic run_capture();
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
    expect_pulse_times("clk_nand capture", 1, fall_time, NAND_PERIOD, 2);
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
  // chains that differ belong to the domain that was clocked.
  task automatic chain_capture(input int kind, input int seed, output logic [15:0] changed);
    logic [15:0] seen;
    logic [15:0] drive;
    real fall_time;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        drive[chain] = pattern_bit(seed, chain, cycle);
      shift_cycle(drive, seen);
    end
    if (kind == 3)
      hold_shift("loaded chains in shift with clk_shift low", 40.0 * CORE_PERIOD);
    else if (kind == 2)
      capture_ctl();
    else
    begin
      capture_fast(kind == 0, 1.7, fall_time);
      finish_capture();
    end
    changed = '0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle(16'h0000, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < chain_length[chain]
            && seen[chain] !== pattern_bit(seed, chain, longest - chain_length[chain] + cycle))
          changed[chain] = 1'b1;
    end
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
  endtask

  // RUNS
  initial begin
    string test;
    errors = 0;
    watching = 1'b0;
    functional_running = 1'b1;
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
    ctl_awaddr = '0;
    ctl_awvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_araddr = '0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;
    rst_n = 1'b1;
    #0.1;
    reset_block();

    if (!$value$plusargs("test=%s", test))
      test = "capture";
    case (test)
      "capture": run_capture();
      "chains": run_chains();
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
