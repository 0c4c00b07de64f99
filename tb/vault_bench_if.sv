interface vault_bench_if;
  import vault_tb_pkg::*;

  // CLOCKS
  logic clk_core;
  logic clk_ctl;
  logic clk_nand;
  logic clk_shift;
  logic sample_core;                      // bench clocks, 30% of a period after the DUT clocks
  logic sample_ctl;
  logic sample_nand;
  real core_high;
  real core_low;
  real core_sample;
  real nand_period;                       // +nand_period_ns
  real nand_high;
  real nand_low;
  real nand_sample;
  real nand_phase;

  // DUT PORTS
  logic rst_core_n;
  logic rst_ctl_n;
  logic rst_nand_n;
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
  logic [143:0] dfi_rddata;
  logic dfi_rddata_valid;
  logic [63:0] ch_tx_data;
  logic [3:0] ch_tx_valid;
  logic [3:0] ch_tx_last;
  logic [3:0] ch_tx_ready;
  logic [63:0] ch_rx_data;
  logic [3:0] ch_rx_valid;
  logic [3:0] ch_rx_last;
  logic [3:0] ch_rx_ready;
  logic [15:0] mark_region;
  logic mark_valid;
  logic [11:0] ctl_awaddr;
  logic ctl_awvalid;
  logic ctl_awready;
  logic [31:0] ctl_wdata;
  logic [3:0] ctl_wstrb;
  logic ctl_wvalid;
  logic ctl_wready;
  logic [1:0] ctl_bresp;
  logic ctl_bvalid;
  logic ctl_bready;
  logic [11:0] ctl_araddr;
  logic ctl_arvalid;
  logic ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;
  logic ctl_rvalid;
  logic ctl_rready;
  logic ctl_irq;
  logic power_fail;
  logic test_mode;
  logic scan_en;
  logic capture_core;
  logic capture_nand;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // BENCH DRIVES
  logic rst_core_n_drive;
  logic rst_ctl_n_drive;
  logic rst_nand_n_drive;
  logic [15:0] mark_region_drive;
  logic mark_valid_drive;
  logic [11:0] ctl_awaddr_drive;
  logic ctl_awvalid_drive;
  logic [31:0] ctl_wdata_drive;
  logic [3:0] ctl_wstrb_drive;
  logic ctl_wvalid_drive;
  logic ctl_bready_drive;
  logic [11:0] ctl_araddr_drive;
  logic ctl_arvalid_drive;
  logic ctl_rready_drive;
  logic power_fail_drive;
  logic clk_shift_drive;
  logic test_mode_drive;
  logic scan_en_drive;
  logic capture_core_drive;
  logic capture_nand_drive;
  logic [15:0] scan_in_drive;

  // BENCH STATE
  bit checks_on;
  longint core_cycle;
  longint ctl_cycle;
  int core_edges_since_release;
  int ctl_edges_since_release;
  bit cke_seen_high;

  // PIN UPDATE
  // The bench classes set the *_drive copies and module processes move them onto the pins:
  // 0.2 ns after every bench edge, and at once when a class fires pins_changed after a write
  // between edges. Logic behind a pin that a class writes through a virtual interface is not
  // always re-evaluated by the simulator, while writes from a module process are.
  event pins_changed;

  task automatic update_pins();
    rst_core_n = rst_core_n_drive;
    rst_ctl_n = rst_ctl_n_drive;
    rst_nand_n = rst_nand_n_drive;
    mark_region = mark_region_drive;
    mark_valid = mark_valid_drive;
    ctl_awaddr = ctl_awaddr_drive;
    ctl_awvalid = ctl_awvalid_drive;
    ctl_wdata = ctl_wdata_drive;
    ctl_wstrb = ctl_wstrb_drive;
    ctl_wvalid = ctl_wvalid_drive;
    ctl_bready = ctl_bready_drive;
    ctl_araddr = ctl_araddr_drive;
    ctl_arvalid = ctl_arvalid_drive;
    ctl_rready = ctl_rready_drive;
    power_fail = power_fail_drive;
    clk_shift = clk_shift_drive;
    test_mode = test_mode_drive;
    scan_en = scan_en_drive;
    capture_core = capture_core_drive;
    capture_nand = capture_nand_drive;
    scan_in = scan_in_drive;
  endtask

  // At power-up the resets start high with test_mode high, which bypasses the reset
  // synchronizers, so that the first update gives every flop a reset edge. Simulated flops from
  // a random start otherwise keep their state until a clock edge, which a flop behind a closed
  // clock gate never gets.
  initial begin
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_nand_n = 1'b1;
    test_mode = 1'b1;
  end

  // One process per bench clock: a single process waiting out its delay after one clock's edge
  // misses an edge of another that comes within the delay, and the pins then keep the old drives
  // for a whole cycle.
  always @(posedge sample_core) begin
    #0.2;
    update_pins();
  end

  always @(posedge sample_ctl) begin
    #0.2;
    update_pins();
  end

  always @(posedge sample_nand) begin
    #0.2;
    update_pins();
  end

  always @(pins_changed)
    update_pins();

  // EDGE COUNTS
  initial begin
    core_cycle = 0;
    ctl_cycle = 0;
    core_edges_since_release = 0;
    ctl_edges_since_release = 0;
    checks_on = 1'b0;
    cke_seen_high = 1'b0;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n)
      core_edges_since_release = 0;
    else if (core_edges_since_release < 1000000)
      core_edges_since_release++;
  end

  always @(posedge clk_ctl) begin
    ctl_cycle++;
    if (!rst_ctl_n)
      ctl_edges_since_release = 0;
    else if (ctl_edges_since_release < 1000000)
      ctl_edges_since_release++;
  end

  // AXI RESET CHECKS
  // A handshake can complete from the third clk_ctl edge after rst_ctl_n rises.
  always @(posedge sample_ctl) begin
    if (checks_on && (!rst_ctl_n || ctl_edges_since_release < 2)) begin
      if (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_arready !== 1'b0)
        bench_fail("AXI ready high while the clk_ctl domain is in reset");
      if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0)
        bench_fail("AXI response valid while the clk_ctl domain is in reset");
      if (!rst_ctl_n && ctl_irq !== 1'b0)
        bench_fail("ctl_irq high while rst_ctl_n is low");
    end
  end

  // RX READY AGAINST THE CORE RESET
  // Either pin clears both halves of each channel, so ch_rx_ready must stay low at every clk_nand
  // edge that comes before the second clk_core edge after rst_core_n rises. The ready seen here
  // is the one that the next clk_nand edge takes. An edge of both clocks at one time is let pass.
  real last_core_edge;
  real last_nand_edge;

  initial begin
    last_core_edge = 0.0;
    last_nand_edge = 0.0;
  end

  always @(posedge clk_core)
    last_core_edge = $realtime;

  always @(posedge clk_nand)
    last_nand_edge = $realtime;

  always @(posedge sample_nand) begin
    real core_release;
    real next_nand_edge;
    if (checks_on && rst_core_n && core_edges_since_release < 2 && ch_rx_ready !== 4'd0) begin
      core_release = last_core_edge + real'(2 - core_edges_since_release) * (core_high + core_low);
      next_nand_edge = last_nand_edge + nand_period;
      if (core_release > next_nand_edge + 0.001)
        bench_fail($sformatf("ch_rx_ready %b for the clk_nand edge at %0.3f ns, before the clk_core reset ends at %0.3f ns",
                             ch_rx_ready, next_nand_edge, core_release));
    end
  end

  // CKE WATCH
  always @(posedge sample_core) begin
    if (checks_on && dfi_cke === 1'b1)
      cke_seen_high = 1'b1;
  end

endinterface
