// Probe points at the top. A netlist run names the clock pin of one flop in each domain instead.
`ifndef CORE_CLOCK_PROBE
`define CORE_CLOCK_PROBE dut.u_core_clock.clk_out
`endif
`ifndef NAND_CLOCK_PROBE
`define NAND_CLOCK_PROBE dut.u_nand_clock.clk_out
`endif
`ifndef CTL_CLOCK_PROBE
`define CTL_CLOCK_PROBE dut.u_ctl_clock.clk_out
`endif

module capture_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real CTL_PERIOD = 26.666;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int PROBES = 6;                // unit core, unit nand, top core, top nand, top ctl, unit ctl mux

  // CLOCKS AND TEST PINS
  logic clk_core;
  logic clk_ctl;
  logic clk_nand;
  logic clk_shift;
  logic test_mode;
  logic scan_en;
  logic capture_core;
  logic capture_nand;
  logic unit_core_clock;
  logic unit_nand_clock;
  logic unit_ctl_clock;
  logic rst_n;
  int errors;

  bench_clocks u_clocks (
    .clk_core (clk_core),
    .clk_ctl  (clk_ctl),
    .clk_nand (clk_nand)
  );

  // CONTROLLERS ALONE
  clock_controller u_core_controller (
    .clk_func       (clk_core),
    .clk_shift      (clk_shift),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_core),
    .clk_out        (unit_core_clock)
  );

  clock_controller u_nand_controller (
    .clk_func       (clk_nand),
    .clk_shift      (clk_shift),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_nand),
    .clk_out        (unit_nand_clock)
  );

  clock_mux u_ctl_mux (
    .clk0    (clk_ctl),
    .clk1    (clk_shift),
    .select  (test_mode),
    .clk_out (unit_ctl_clock)
  );

  // TOP
  logic [63:0] ch_tx_data;
  logic [3:0] ch_tx_valid;
  logic [3:0] ch_tx_last;
  logic [3:0] ch_rx_ready;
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
  logic ctl_awready;
  logic ctl_wready;
  logic [1:0] ctl_bresp;
  logic ctl_bvalid;
  logic ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;
  logic ctl_rvalid;
  logic ctl_irq;
  logic [15:0] scan_out;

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
    .ch_tx_ready      (4'd0),
    .ch_rx_data       (64'd0),
    .ch_rx_valid      (4'd0),
    .ch_rx_last       (4'd0),
    .ch_rx_ready      (ch_rx_ready),
    .mark_region      (16'd0),
    .mark_valid       (1'b0),
    .ctl_awaddr       (12'd0),
    .ctl_awvalid      (1'b0),
    .ctl_awready      (ctl_awready),
    .ctl_wdata        (32'd0),
    .ctl_wstrb        (4'd0),
    .ctl_wvalid       (1'b0),
    .ctl_wready       (ctl_wready),
    .ctl_bresp        (ctl_bresp),
    .ctl_bvalid       (ctl_bvalid),
    .ctl_bready       (1'b0),
    .ctl_araddr       (12'd0),
    .ctl_arvalid      (1'b0),
    .ctl_arready      (ctl_arready),
    .ctl_rdata        (ctl_rdata),
    .ctl_rresp        (ctl_rresp),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rready       (1'b0),
    .ctl_irq          (ctl_irq),
    .power_fail       (1'b0),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .capture_core     (capture_core),
    .capture_nand     (capture_nand),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // PULSE RECORDS
  // Rising edges of each probed clock while counting is on, with the times of the first two.
  logic [PROBES-1:0] probe;
  bit counting;
  int pulses [PROBES];
  real first_rise [PROBES];
  real second_rise [PROBES];
  real last_rise [PROBES];
  real shortest_high [PROBES];

  assign probe[0] = unit_core_clock;
  assign probe[1] = unit_nand_clock;
  assign probe[2] = `CORE_CLOCK_PROBE;
  assign probe[3] = `NAND_CLOCK_PROBE;
  assign probe[4] = `CTL_CLOCK_PROBE;
  assign probe[5] = unit_ctl_clock;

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
      0: return "controller clk_core";
      1: return "controller clk_nand";
      2: return "top clk_core";
      3: return "top clk_nand";
      4: return "top clk_ctl";
      default: return "mux clk_ctl";
    endcase
  endfunction

  task automatic start_count();
    for (int p = 0; p < PROBES; p++) begin
      pulses[p] = 0;
      first_rise[p] = 0.0;
      second_rise[p] = 0.0;
      last_rise[p] = 0.0;
      shortest_high[p] = 1.0e9;
    end
    counting = 1'b1;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("CAPTURE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // SHIFT
  // Every probe follows clk_shift while scan_en is high.
  task automatic shift(input int count);
    start_count();
    repeat (count) begin
      #(SHIFT_PERIOD / 2.0);
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_shift = 1'b0;
    end
    #1.0;
    counting = 1'b0;
    for (int p = 0; p < PROBES; p++)
      if (pulses[p] != count)
        fail($sformatf("%s gave %0d pulses for %0d shift pulses", probe_name(p), pulses[p], count));
  endtask

  // CAPTURE OF ONE FAST DOMAIN
  // scan_en falls offset ns after a rising edge of the selected clock, with clk_shift low.
  task automatic capture_fast(input bit core, input real offset);
    real period;
    real fall_time;
    real first_edge;
    real first_pulse;
    real second_pulse;
    int selected [2];
    int others [4];
    period = core ? CORE_PERIOD : u_clocks.nand_period;
    capture_core = core;
    capture_nand = !core;
    shift(6);
    if (core)
      @(posedge clk_core);
    else
      @(posedge clk_nand);
    #(offset);
    start_count();
    scan_en = 1'b0;
    fall_time = $realtime;
    #(12.0 * period);
    counting = 1'b0;
    selected = core ? '{0, 2} : '{1, 3};
    others = core ? '{1, 3, 4, 5} : '{0, 2, 4, 5};

    // the next rising edge of the functional clock after the fall
    first_edge = fall_time + period - offset;
    foreach (selected[i]) begin
      int p;
      p = selected[i];
      if (pulses[p] != 2) begin
        fail($sformatf("%s gave %0d capture pulses", probe_name(p), pulses[p]));
      end else begin
        if (second_rise[p] - first_rise[p] < period - 0.001 || second_rise[p] - first_rise[p] > period + 0.001)
          fail($sformatf("%s pulses %0.3f ns apart, period %0.3f", probe_name(p), second_rise[p] - first_rise[p],
                         period));
        if (first_rise[p] < first_edge + 3.0 * period - 0.001 || first_rise[p] > first_edge + 4.0 * period + 0.001)
          fail($sformatf("%s first pulse %0.3f ns after scan_en fell", probe_name(p), first_rise[p] - fall_time));
        if (shortest_high[p] < 0.45 * period)
          fail($sformatf("%s pulse only %0.3f ns high", probe_name(p), shortest_high[p]));
      end
    end
    first_pulse = first_rise[selected[0]] - fall_time;
    second_pulse = second_rise[selected[0]] - fall_time;
    foreach (others[i])
      if (pulses[others[i]] != 0)
        fail($sformatf("%s gave %0d pulses in a %s capture", probe_name(others[i]), pulses[others[i]],
                       core ? "clk_core" : "clk_nand"));
    scan_en = 1'b1;
    #(3.0 * SHIFT_PERIOD);
    shift(6);
    $display("capture of %s at %0.3f ns, scan_en falling %0.3f ns after an edge: pulses at %0.3f and %0.3f ns after the fall",
             core ? "clk_core" : "clk_nand", period, offset, first_pulse, second_pulse);
  endtask

  // CAPTURE OF THE CLK_CTL FLOPS
  task automatic capture_ctl();
    capture_core = 1'b0;
    capture_nand = 1'b0;
    shift(6);
    start_count();
    scan_en = 1'b0;
    #(2.0 * SHIFT_PERIOD);
    clk_shift = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk_shift = 1'b0;
    #(2.0 * SHIFT_PERIOD);
    counting = 1'b0;
    for (int p = 0; p < PROBES; p++) begin
      int expected;
      expected = (p >= 4) ? 1 : 0;
      if (pulses[p] != expected)
        fail($sformatf("%s gave %0d pulses in a clk_ctl capture, expected %0d", probe_name(p), pulses[p], expected));
    end
    scan_en = 1'b1;
    #(2.0 * SHIFT_PERIOD);
    shift(6);
  endtask

  initial begin
    errors = 0;
    counting = 1'b0;
    clk_shift = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    capture_core = 1'b0;
    capture_nand = 1'b0;

    // functional reset first, since scan would otherwise load the flops; the pins stay high from then on
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    #(8.0 * CORE_PERIOD);
    rst_n = 1'b1;
    #200.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(3.0 * SHIFT_PERIOD);
    for (int step = 0; step < 4; step++) begin
      capture_fast(1'b1, 0.9 + 3.1 * step);
      capture_fast(1'b0, (0.07 + 0.23 * step) * u_clocks.nand_period);
    end
    capture_ctl();
    if (errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL: %0d errors", errors);
      $error("capture simulation failed");
    end
    $finish;
  end

endmodule
