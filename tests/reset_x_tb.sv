module reset_x_tb;

  localparam real CORE_PERIOD = 13.333;

  // CLOCKS
  logic clk_core;
  logic clk_ctl;
  logic clk_nand;

  bench_clocks #(
    .CORE_START (1.0),
    .NAND_START (2.3)
  ) u_clocks (
    .clk_core (clk_core),
    .clk_ctl  (clk_ctl),
    .clk_nand (clk_nand)
  );

  // DUT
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
  logic [63:0] ch_tx_data;
  logic [3:0] ch_tx_valid;
  logic [3:0] ch_tx_last;
  logic [3:0] ch_rx_ready;
  logic [15:0] mark_region;
  logic mark_valid;
  logic [11:0] ctl_awaddr;
  logic ctl_awvalid;
  logic ctl_awready;
  logic [31:0] ctl_wdata;
  logic ctl_wvalid;
  logic ctl_wready;
  logic [1:0] ctl_bresp;
  logic ctl_bvalid;
  logic [11:0] ctl_araddr;
  logic ctl_arvalid;
  logic ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;
  logic ctl_rvalid;
  logic ctl_irq;
  logic [15:0] scan_out;

  vault_engine dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_ctl          (clk_ctl),
    .rst_ctl_n        (rst_ctl_n),
    .clk_nand         (clk_nand),
    .rst_nand_n       (rst_nand_n),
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
    .ch_tx_ready      (4'hF),
    .ch_rx_data       (64'd0),
    .ch_rx_valid      (4'd0),
    .ch_rx_last       (4'd0),
    .ch_rx_ready      (ch_rx_ready),
    .mark_region      (mark_region),
    .mark_valid       (mark_valid),
    .ctl_awaddr       (ctl_awaddr),
    .ctl_awvalid      (ctl_awvalid),
    .ctl_awready      (ctl_awready),
    .ctl_wdata        (ctl_wdata),
    .ctl_wstrb        (4'hF),
    .ctl_wvalid       (ctl_wvalid),
    .ctl_wready       (ctl_wready),
    .ctl_bresp        (ctl_bresp),
    .ctl_bvalid       (ctl_bvalid),
    .ctl_bready       (1'b1),
    .ctl_araddr       (ctl_araddr),
    .ctl_arvalid      (ctl_arvalid),
    .ctl_arready      (ctl_arready),
    .ctl_rdata        (ctl_rdata),
    .ctl_rresp        (ctl_rresp),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rready       (1'b1),
    .ctl_irq          (ctl_irq),
    .power_fail       (1'b0),
    .clk_shift        (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .capture_core     (1'b0),
    .capture_nand     (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  // Every output that qualifies a transfer or commands the DRAM or a channel.
  wire [30:0] control = {dfi_cs_n, dfi_act_n, dfi_cke, dfi_odt, dfi_reset_n, dfi_wrdata_en, dfi_rddata_en,
                         dfi_address[16:14], ch_tx_valid, ch_rx_ready, ctl_awready, ctl_wready, ctl_bvalid,
                         ctl_arready, ctl_rvalid, ctl_irq, ctl_bresp, ctl_rresp, dfi_wrdata_mask[0],
                         ch_tx_last[0], ch_tx_last[3]};
  bit checking;
  int errors;
  int checks;

  function automatic void check_control(string clock_name);
    if (checking) begin
      checks++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10)
          $display("RESET X FAIL at %0.3f ns (%s): control outputs %b", $realtime, clock_name, control);
      end
    end
  endfunction

  always @(negedge clk_core)
    check_control("clk_core");

  always @(negedge clk_ctl)
    check_control("clk_ctl");

  always @(negedge clk_nand)
    check_control("clk_nand");

  // STIMULUS
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_ctl);
    #2.0;
    ctl_awaddr = address;
    ctl_wdata = data;
    ctl_awvalid = 1'b1;
    ctl_wvalid = 1'b1;
    repeat (20) begin
      @(posedge clk_ctl);
      if (ctl_awready === 1'b1)
        break;
    end
    #2.0;
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    repeat (20) begin
      @(posedge clk_ctl);
      if (ctl_bvalid === 1'b1)
        break;
    end
  endtask

  task automatic register_read(input logic [11:0] address);
    @(posedge clk_ctl);
    #2.0;
    ctl_araddr = address;
    ctl_arvalid = 1'b1;
    repeat (20) begin
      @(posedge clk_ctl);
      if (ctl_arready === 1'b1)
        break;
    end
    #2.0;
    ctl_arvalid = 1'b0;
    repeat (20) begin
      @(posedge clk_ctl);
      if (ctl_rvalid === 1'b1)
        break;
    end
    if ($isunknown(ctl_rdata)) begin
      errors++;
      $display("RESET X FAIL: read of %03h returned %h", address, ctl_rdata);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    checking = 1'b0;
    mark_region = 16'd0;
    mark_valid = 1'b0;
    ctl_awaddr = 12'd0;
    ctl_awvalid = 1'b0;
    ctl_wdata = 32'd0;
    ctl_wvalid = 1'b0;
    ctl_araddr = 12'd0;
    ctl_arvalid = 1'b0;

    // all three resets at their minimum length, judged from the second edge on
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_nand_n = 1'b0;
    #(2.0 * CORE_PERIOD + 1.0);
    checking = 1'b1;
    #(6.0 * CORE_PERIOD);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    rst_nand_n = 1'b1;

    // idle, then register traffic, a mark and a directory clear
    #(40.0 * CORE_PERIOD);
    register_read(12'h000);
    register_read(12'h008);
    register_write(12'h014, 32'h0000_1234);
    register_read(12'h014);
    @(posedge clk_core);
    #2.0;
    mark_region = 16'h0123;
    mark_valid = 1'b1;
    @(posedge clk_core);
    #2.0;
    mark_valid = 1'b0;
    register_write(12'h004, 32'h0000_0002);
    #(700.0 * CORE_PERIOD);
    register_read(12'h00C);
    register_read(12'h048);
    #(20.0 * CORE_PERIOD);

    if (errors == 0 && checks > 1000) begin
      $display("RESET X PASS: %0d samples of %0d control outputs", checks, $bits(control));
    end else begin
      $display("RESET X FAIL: %0d of %0d samples had an unknown control output", errors, checks);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
