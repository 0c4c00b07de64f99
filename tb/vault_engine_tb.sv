module vault_engine_tb;
  import vault_model_pkg::*;
  import vault_tb_pkg::*;
  import vault_bench_pkg::*;

  vault_bench_if bus ();

  // DUT
  vault_engine dut (
    .clk_core         (bus.clk_core),
    .rst_core_n       (bus.rst_core_n),
    .clk_ctl          (bus.clk_ctl),
    .rst_ctl_n        (bus.rst_ctl_n),
    .clk_nand         (bus.clk_nand),
    .rst_nand_n       (bus.rst_nand_n),
    .dfi_address      (bus.dfi_address),
    .dfi_bank         (bus.dfi_bank),
    .dfi_bg           (bus.dfi_bg),
    .dfi_act_n        (bus.dfi_act_n),
    .dfi_cs_n         (bus.dfi_cs_n),
    .dfi_cke          (bus.dfi_cke),
    .dfi_odt          (bus.dfi_odt),
    .dfi_reset_n      (bus.dfi_reset_n),
    .dfi_wrdata       (bus.dfi_wrdata),
    .dfi_wrdata_en    (bus.dfi_wrdata_en),
    .dfi_wrdata_mask  (bus.dfi_wrdata_mask),
    .dfi_rddata_en    (bus.dfi_rddata_en),
    .dfi_rddata       (bus.dfi_rddata),
    .dfi_rddata_valid (bus.dfi_rddata_valid),
    .ch_tx_data       (bus.ch_tx_data),
    .ch_tx_valid      (bus.ch_tx_valid),
    .ch_tx_last       (bus.ch_tx_last),
    .ch_tx_ready      (bus.ch_tx_ready),
    .ch_rx_data       (bus.ch_rx_data),
    .ch_rx_valid      (bus.ch_rx_valid),
    .ch_rx_last       (bus.ch_rx_last),
    .ch_rx_ready      (bus.ch_rx_ready),
    .mark_region      (bus.mark_region),
    .mark_valid       (bus.mark_valid),
    .ctl_awaddr       (bus.ctl_awaddr),
    .ctl_awvalid      (bus.ctl_awvalid),
    .ctl_awready      (bus.ctl_awready),
    .ctl_wdata        (bus.ctl_wdata),
    .ctl_wstrb        (bus.ctl_wstrb),
    .ctl_wvalid       (bus.ctl_wvalid),
    .ctl_wready       (bus.ctl_wready),
    .ctl_bresp        (bus.ctl_bresp),
    .ctl_bvalid       (bus.ctl_bvalid),
    .ctl_bready       (bus.ctl_bready),
    .ctl_araddr       (bus.ctl_araddr),
    .ctl_arvalid      (bus.ctl_arvalid),
    .ctl_arready      (bus.ctl_arready),
    .ctl_rdata        (bus.ctl_rdata),
    .ctl_rresp        (bus.ctl_rresp),
    .ctl_rvalid       (bus.ctl_rvalid),
    .ctl_rready       (bus.ctl_rready),
    .ctl_irq          (bus.ctl_irq),
    .power_fail       (bus.power_fail),
    .clk_shift        (bus.clk_shift),
    .test_mode        (bus.test_mode),
    .scan_en          (bus.scan_en),
    .capture_core     (bus.capture_core),
    .capture_nand     (bus.capture_nand),
    .scan_in          (bus.scan_in),
    .scan_out         (bus.scan_out)
  );

  // DRAM AND PHY
  vault_dram_model u_dram (
    .sample_clk       (bus.sample_core),
    .clk_period_ns    (bus.core_high + bus.core_low),
    .rst_core_n       (bus.rst_core_n),
    .dfi_address      (bus.dfi_address),
    .dfi_bank         (bus.dfi_bank),
    .dfi_bg           (bus.dfi_bg),
    .dfi_act_n        (bus.dfi_act_n),
    .dfi_cs_n         (bus.dfi_cs_n),
    .dfi_cke          (bus.dfi_cke),
    .dfi_odt          (bus.dfi_odt),
    .dfi_reset_n      (bus.dfi_reset_n),
    .dfi_wrdata       (bus.dfi_wrdata),
    .dfi_wrdata_en    (bus.dfi_wrdata_en),
    .dfi_wrdata_mask  (bus.dfi_wrdata_mask),
    .dfi_rddata_en    (bus.dfi_rddata_en),
    .dfi_rddata       (bus.dfi_rddata),
    .dfi_rddata_valid (bus.dfi_rddata_valid)
  );

  // FLASH CHANNELS
  for (genvar k = 0; k < 4; k++) begin : g_channel
    vault_channel_model #(.CHANNEL(k)) u_channel (
      .clk_nand    (bus.clk_nand),
      .sample_clk  (bus.sample_nand),
      .checks_on   (bus.checks_on),
      .rst_core_n  (bus.rst_core_n),
      .rst_nand_n  (bus.rst_nand_n),
      .tx_data     (bus.ch_tx_data[16*k +: 16]),
      .tx_valid    (bus.ch_tx_valid[k]),
      .tx_last     (bus.ch_tx_last[k]),
      .tx_ready    (bus.ch_tx_ready[k]),
      .rx_data     (bus.ch_rx_data[16*k +: 16]),
      .rx_valid    (bus.ch_rx_valid[k]),
      .rx_last     (bus.ch_rx_last[k]),
      .rx_ready    (bus.ch_rx_ready[k])
    );
  end

  // CLOCKS
  // clk_ctl toggles at every clk_core rising edge, so the two stay edge-aligned at 2:1.
  // +period_ns sets clk_core and +nand_period_ns clk_nand, which starts at a drawn phase of
  // 17% to 27% of its period.
  initial begin
    real period;
    int period_ps;
    int nand_ps;
    if (!$value$plusargs("period_ns=%f", period))
      period = 13.333;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    bus.core_high = real'(period_ps / 2) / 1000.0;
    bus.core_low = real'(period_ps - period_ps / 2) / 1000.0;
    bus.core_sample = real'((3 * period_ps) / 10) / 1000.0;
    bus.nand_period = nand_period_ns();
    nand_ps = $rtoi(bus.nand_period * 1000.0 + 0.5);
    bus.nand_high = real'(nand_ps / 2) / 1000.0;
    bus.nand_low = real'(nand_ps - nand_ps / 2) / 1000.0;
    bus.nand_sample = real'((3 * nand_ps) / 10) / 1000.0;
    bus.nand_phase = real'((17 * nand_ps) / 100 + (nand_ps * $urandom_range(999, 0)) / 10000) / 1000.0;
    bus.clk_core = 1'b0;
    bus.clk_ctl = 1'b0;
    bus.clk_nand = 1'b0;
    bus.sample_core = 1'b0;
    bus.sample_ctl = 1'b0;
    bus.sample_nand = 1'b0;
    fork
      begin
        #1;
        forever begin
          bus.clk_core = 1'b1;
          bus.clk_ctl = !bus.clk_ctl;
          #(bus.core_sample);
          bus.sample_core = 1'b1;
          bus.sample_ctl = bus.clk_ctl;
          #(bus.core_high - bus.core_sample);
          bus.clk_core = 1'b0;
          #(bus.core_sample);
          bus.sample_core = 1'b0;
          #(bus.core_low - bus.core_sample);
        end
      end
      begin
        #(bus.nand_phase);
        forever begin
          bus.clk_nand = 1'b1;
          #(bus.nand_sample);
          bus.sample_nand = 1'b1;
          #(bus.nand_high - bus.nand_sample);
          bus.clk_nand = 1'b0;
          #(bus.nand_sample);
          bus.sample_nand = 1'b0;
          #(bus.nand_low - bus.nand_sample);
        end
      end
    join_none
  end

  // ASSERTION GATE
  // The design's own assertions stay off until every domain has had its reset pin low at one of
  // its clock edges and has then left reset through its synchronizer. From a random start state
  // they can otherwise fire at the first clock edge, before any reset has acted.
  int reset_progress [3];                 // 0 no reset yet, 1 in reset, then edges since release
  bit assertions_on;

  initial begin
    $assertoff;
    assertions_on = 1'b0;
    foreach (reset_progress[domain])
      reset_progress[domain] = 0;
  end

  task automatic track_reset(input int domain, input logic pin);
    if (pin === 1'b0)
      reset_progress[domain] = 1;
    else if (pin === 1'b1 && reset_progress[domain] != 0 && reset_progress[domain] < 3)
      reset_progress[domain]++;
    if (!assertions_on && reset_progress[0] >= 3 && reset_progress[1] >= 3 && reset_progress[2] >= 3) begin
      assertions_on = 1'b1;
      $asserton;
      bench_note("design assertions on");
    end
  endtask

  always @(posedge bus.clk_core)
    track_reset(0, bus.rst_core_n);

  always @(posedge bus.clk_ctl)
    track_reset(1, bus.rst_ctl_n);

  always @(posedge bus.clk_nand)
    track_reset(2, bus.rst_nand_n);

  // RUN
  initial begin
    vault_bench bench;
    bench = new(bus);
    bench.main();
  end

endmodule
