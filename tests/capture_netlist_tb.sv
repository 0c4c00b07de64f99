module capture_netlist_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int PINS = 16;
  localparam int UNLOADS = 2;
  localparam int REPORTED = 3;              // mismatches printed per chain

  // Word w of SRAM m before the run, so that read data is known.
  function automatic logic [31:0] memory_word(int memory, int word);
    return mix(32'h5EED0000 + memory, word);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] seed, int value);
    logic [31:0] hash;
    hash = seed ^ (value * 32'h9E3779B1);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    return hash ^ (hash >> 15);
  endfunction

  // Bit shifted into a chain in one cycle of one load.
  function automatic logic scan_bit(int load, int chain, int cycle);
    logic [31:0] hash;
    hash = mix(32'hC0DE0000 + 32'(load * 64 + chain), cycle);
    return hash[13];
  endfunction

  `include "capture_netlist.svh"

  // FUNCTIONAL CLOCKS
  // The clocks start 20 ns in, after the pins set at time 0 have settled through
  // their buffer chains. An earlier first edge meets controller inputs that are
  // still unknown in the netlist, and a first low phase shorter than the flops'
  // minimum pulse width.
  logic clk_core;
  logic clk_ctl;
  logic clk_nand;
  real core_rise;

  bench_clocks #(
    .CORE_START (20.4),
    .NAND_START (23.1)
  ) u_clocks (
    .clk_core (clk_core),
    .clk_ctl  (clk_ctl),
    .clk_nand (clk_nand)
  );

  always @(posedge clk_core)
    core_rise = $realtime;

  // DUT
  // Every functional input is held at a fixed nonzero value, as the tester
  // holds them through capture.
  logic clk_shift;
  logic test_mode;
  logic scan_en;
  logic capture_core;
  logic capture_nand;
  logic rst_n;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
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
    .dfi_rddata       ({mix(1, 0), mix(1, 1), mix(1, 2), mix(1, 3), mix(1, 4)}),
    .dfi_rddata_valid (1'b1),
    .ch_tx_data       (ch_tx_data),
    .ch_tx_valid      (ch_tx_valid),
    .ch_tx_last       (ch_tx_last),
    .ch_tx_ready      (4'b1011),
    .ch_rx_data       ({mix(2, 0), mix(2, 1)}),
    .ch_rx_valid      (4'b1101),
    .ch_rx_last       (4'b0100),
    .ch_rx_ready      (ch_rx_ready),
    .mark_region      (16'hA3C5),
    .mark_valid       (1'b1),
    .ctl_awaddr       (12'h014),
    .ctl_awvalid      (1'b1),
    .ctl_awready      (ctl_awready),
    .ctl_wdata        (mix(3, 0)),
    .ctl_wstrb        (4'b1111),
    .ctl_wvalid       (1'b1),
    .ctl_wready       (ctl_wready),
    .ctl_bresp        (ctl_bresp),
    .ctl_bvalid       (ctl_bvalid),
    .ctl_bready       (1'b1),
    .ctl_araddr       (12'h008),
    .ctl_arvalid      (1'b1),
    .ctl_arready      (ctl_arready),
    .ctl_rdata        (ctl_rdata),
    .ctl_rresp        (ctl_rresp),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rready       (1'b1),
    .ctl_irq          (ctl_irq),
    .power_fail       (1'b0),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .capture_core     (capture_core),
    .capture_nand     (capture_nand),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // IDEAL PULSES
  // The reference run replaces each fast controller's output with the shift
  // clock and two ideal pulses of its functional clock, so that its scan_out
  // stream is what the functional logic captures.
  logic core_window;
  logic nand_window;
  logic ideal_core;
  logic ideal_nand;
  bit reference;

  assign ideal_core = scan_en ? clk_shift : (clk_core && core_window);
  assign ideal_nand = scan_en ? clk_shift : (clk_nand && nand_window);

  initial begin
    reference = $test$plusargs("reference");
    if (reference) begin
      `FORCE_IDEAL_ROOTS
    end
  end

  // PULSE RECORDS
  localparam int PROBES = 3;                // clk_core, clk_nand and clk_ctl flops
  logic [PROBES-1:0] probe;
  bit counting;
  int pulses [PROBES];
  real first_rise [PROBES];
  real second_rise [PROBES];
  real last_rise [PROBES];
  real shortest_high [PROBES];

  assign probe[0] = `CORE_PROBE;
  assign probe[1] = `NAND_PROBE;
  assign probe[2] = `CTL_PROBE;

  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    always @(posedge probe[p]) begin
      if (counting) begin
        if (pulses[p] == 0)
          first_rise[p] = $realtime;
        if (pulses[p] == 1)
          second_rise[p] = $realtime;
        pulses[p]++;
        last_rise[p] = $realtime;
      end
    end

    always @(negedge probe[p]) begin
      if (counting && pulses[p] > 0 && $realtime - last_rise[p] < shortest_high[p])
        shortest_high[p] = $realtime - last_rise[p];
    end
  end

  function automatic string probe_name(int p);
    case (p)
      0: return "clk_core flop";
      1: return "clk_nand flop";
      default: return "clk_ctl flop";
    endcase
  endfunction

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("CAPTURE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // ENABLES OF THE AND-OR COPIES
  // Checked from the end of the first reset, when the functional clocks run
  // and the enables are known.
  bit checking;

  `SELECT_CHECKS

  // SHIFT
  // scan_in changes just after the falling edge of clk_shift and scan_out is
  // strobed just before the rising edge. An unload compares every strobe with
  // the reference stream, and each chain's captured bits with what it loaded.
  logic [PINS-1:0] expected [UNLOADS * SHIFT_CYCLES];
  int record_file;
  int mismatches [PINS];
  int changed [PINS];
  int changed_in [PINS][3];                 // by domain: clk_core, clk_nand, clk_ctl
  int unknown [PINS];

  function automatic int domain_index(byte letter);
    case (letter)
      "c": return 0;
      "n": return 1;
      default: return 2;
    endcase
  endfunction

  task automatic shift(input int load, input int unload);
    int position;
    for (int chain = 0; chain < PINS; chain++) begin
      mismatches[chain] = 0;
      changed[chain] = 0;
      for (int domain = 0; domain < 3; domain++)
        changed_in[chain][domain] = 0;
      unknown[chain] = 0;
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #2.0;
      for (int chain = 0; chain < PINS; chain++)
        scan_in[chain] = scan_bit(load, chain, cycle);
      #(SHIFT_PERIOD / 2.0 - 4.0);

      if (unload > 0) begin
        if (reference)
          $fdisplay(record_file, "%b", scan_out);
        for (int chain = 0; chain < PINS; chain++) begin
          logic wanted;
          wanted = expected[(unload - 1) * SHIFT_CYCLES + cycle][chain];
          if (!reference && scan_out[chain] !== wanted) begin
            if (mismatches[chain] < REPORTED)
              $display("unload %0d chain %0d cycle %0d: scan_out %b, reference %b", unload, chain, cycle,
                       scan_out[chain], wanted);
            mismatches[chain]++;
          end
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknown[chain]++;
          // the flop at this position was loaded SHIFT_CYCLES - 1 - position cycles into the last load
          position = SCAN_LENGTH[chain] - 1 - cycle;
          if (position >= 0 && scan_out[chain] !== scan_bit(load - 1, chain, SHIFT_CYCLES - 1 - position)) begin
            changed[chain]++;
            changed_in[chain][domain_index(SCAN_DOMAIN[chain][position])]++;
          end
        end
      end

      #2.0;
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_shift = 1'b0;
    end
  endtask

  // CAPTURE OF ONE FAST DOMAIN
  // scan_en falls with clk_shift low; the controller's synchronizer and count
  // put the pulses on the fourth and fifth functional edges after the fall.
  task automatic capture(input bit core);
    real period;
    real fall_time;
    period = core ? CORE_PERIOD : u_clocks.nand_period;
    for (int p = 0; p < PROBES; p++) begin
      pulses[p] = 0;
      first_rise[p] = 0.0;
      second_rise[p] = 0.0;
      last_rise[p] = 0.0;
      shortest_high[p] = 1.0e9;
    end
    #(2.0 * SHIFT_PERIOD);
    if (core)
      @(posedge clk_core);
    else
      @(posedge clk_nand);
    #(0.3 * period);
    counting = 1'b1;
    scan_en = 1'b0;
    fall_time = $realtime;
    repeat (3) begin
      if (core)
        @(posedge clk_core);
      else
        @(posedge clk_nand);
    end
    if (core)
      @(negedge clk_core);
    else
      @(negedge clk_nand);
    core_window = core;
    nand_window = !core;
    repeat (2) begin
      if (core)
        @(negedge clk_core);
      else
        @(negedge clk_nand);
    end
    core_window = 1'b0;
    nand_window = 1'b0;
    #(fall_time + 12.0 * period - $realtime);
    counting = 1'b0;
    scan_en = 1'b1;

    for (int p = 0; p < PROBES; p++) begin
      int wanted;
      wanted = (p == (core ? 0 : 1)) ? 2 : 0;
      if (pulses[p] != wanted) begin
        fail($sformatf("%s gave %0d pulses in a %s capture, expected %0d", probe_name(p), pulses[p],
                       core ? "clk_core" : "clk_nand", wanted));
      end else if (wanted == 2) begin
        if (second_rise[p] - first_rise[p] < period - 0.02 || second_rise[p] - first_rise[p] > period + 0.02)
          fail($sformatf("%s pulses %0.3f ns apart, period %0.3f", probe_name(p), second_rise[p] - first_rise[p],
                         period));
        if (shortest_high[p] < 0.4 * period)
          fail($sformatf("%s pulse only %0.3f ns high", probe_name(p), shortest_high[p]));
        $display("capture of %s at %0.3f ns: pulses at the %s at %0.3f and %0.3f ns after scan_en fell",
                 core ? "clk_core" : "clk_nand", period, probe_name(p), first_rise[p] - fall_time,
                 second_rise[p] - fall_time);
      end
    end
    #(3.0 * SHIFT_PERIOD);
  endtask

  // TEST MODE ENTRY
  // test_mode changes on a clk_nand edge that comes within 4 ns after a clk_core
  // edge on which clk_ctl fell. Each controller's enable latch is then closed
  // when the change reaches it, and the clk_ctl mux switches between two low
  // clocks, so no domain gets a shortened pulse.
  task automatic enter_test_mode();
    do
      @(posedge clk_nand);
    while (clk_ctl || !clk_core || $realtime - core_rise > 4.0);
    test_mode = 1'b1;
  endtask

  // UNLOAD RESULTS
  // Flops of the captured domain must change, and every other flop must
  // give back exactly what it loaded, in a chain across domains too.
  task automatic judge(input int unload, input string captured);
    int moved;
    int own;
    moved = 0;
    own = captured == "clk_core" ? 0 : captured == "clk_nand" ? 1 : 2;
    for (int chain = 0; chain < PINS; chain++) begin
      $display("unload %0d  chain %2d  %8s  length %3d  changed by capture %4d  unknown %4d  reference mismatches %4d",
               unload, chain, SCAN_CLOCK[chain], SCAN_LENGTH[chain], changed[chain], unknown[chain],
               reference ? 0 : mismatches[chain]);
      if (!reference && mismatches[chain] != 0)
        fail($sformatf("chain %0d differs from the reference in %0d bits", chain, mismatches[chain]));
      moved += changed_in[chain][own];
      if (changed[chain] != changed_in[chain][own])
        fail($sformatf("chain %0d on %s changed %0d flops of another domain in a %s capture", chain, SCAN_CLOCK[chain],
                       changed[chain] - changed_in[chain][own], captured));
    end
    if (moved == 0)
      fail($sformatf("no %s flop changed in its capture", captured));
  endtask

  // SEQUENCE
  string expected_file;
  string record_name;

  initial begin
    errors = 0;
    counting = 1'b0;
    core_window = 1'b0;
    nand_window = 1'b0;
    clk_shift = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    capture_core = 1'b0;
    capture_nand = 1'b0;
    fill_memories();

    if (reference) begin
      if (!$value$plusargs("record=%s", record_name)) begin
        $display("CAPTURE FAIL: the reference run needs +record=FILE");
        $error("capture simulation failed");
        $finish;
      end
      record_file = $fopen(record_name, "w");
    end else begin
      if (!$value$plusargs("expected=%s", expected_file)) begin
        $display("CAPTURE FAIL: the run needs +expected=FILE from the reference run");
        $error("capture simulation failed");
        $finish;
      end
      for (int line = 0; line < UNLOADS * SHIFT_CYCLES; line++)
        expected[line] = 'z;
      $readmemb(expected_file, expected);
      if (expected[UNLOADS * SHIFT_CYCLES - 1] === 'z) begin
        $display("CAPTURE FAIL: %s holds fewer than %0d lines", expected_file, UNLOADS * SHIFT_CYCLES);
        $error("capture simulation failed");
        $finish;
      end
    end
    if (SCAN_CHAINS != PINS)
      fail($sformatf("the chain file has %0d chains, the block %0d scan pins", SCAN_CHAINS, PINS));

    // functional reset, test_mode set inside it with scan_en low
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    repeat (8)
      @(posedge clk_core);
    enter_test_mode();
    #(8.0 * CORE_PERIOD);
    rst_n = 1'b1;
    checking = 1'b1;

    // shift selected while every scan clock is stopped
    #(CORE_PERIOD);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    capture_core = 1'b1;
    #(2.0 * SHIFT_PERIOD);

    shift(0, 0);
    capture(1'b1);
    capture_core = 1'b0;
    capture_nand = 1'b1;
    shift(1, 1);
    judge(1, "clk_core");
    capture(1'b0);
    capture_nand = 1'b0;
    shift(2, 2);
    judge(2, "clk_nand");

    if (reference)
      $fclose(record_file);
    if (errors == 0) begin
      $display("CAPTURE PASS: %0d chains, %0d shift cycles per load%s", PINS, SHIFT_CYCLES,
               reference ? ", reference stream written" : ", scan_out equal to the reference");
    end else begin
      $display("CAPTURE FAIL: %0d errors", errors);
      $error("capture simulation failed");
    end
    $finish;
  end

endmodule
