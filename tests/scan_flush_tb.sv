// SRAM SELECT PROBE
// Bound into every SRAM macro. Neither port may be selected at any edge of its clock while the
// block shifts, so the probe counts each edge with csb0 or csb1 low or unknown.
package scan_select_pkg;
  int macros;
  int selected_edges;
endpackage

module scan_select_probe (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);
  import scan_select_pkg::*;

  int reported;
  string probe_name;

  initial begin
    macros++;
    reported = 0;
    probe_name = $sformatf("%m");
  end

  task automatic record(input string port, input logic select_n);
    selected_edges++;
    if (reported < 3)
      $display("%s: %s %b at %0.1f ns while shifting", probe_name, port, select_n, $realtime);
    reported++;
  endtask

  always @(posedge clk0)
    if (scan_flush_tb.shifting && csb0 !== 1'b1)
      record("csb0", csb0);

  always @(posedge clk1)
    if (scan_flush_tb.shifting && csb1 !== 1'b1)
      record("csb1", csb1);
endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 scan_select_probe u_scan_select_probe (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

module scan_flush_tb;

  `include "scan_lengths.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int PINS = 16;
  localparam int LEAD = 16;                 // zeros ahead of the marker
  localparam int MARKER = 8;
  localparam int PATTERN = 64;              // 0011 repeated
  localparam int STREAM = LEAD + MARKER + PATTERN;
  localparam int REPORTED = 3;              // mismatches printed per chain

  // FUNCTIONAL CLOCKS
  logic clk_core;
  logic clk_ctl;
  logic clk_nand;

  bench_clocks u_clocks (
    .clk_core (clk_core),
    .clk_ctl  (clk_ctl),
    .clk_nand (clk_nand)
  );

  // DUT
  logic clk_shift;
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

  // The resets stay released, since in test mode the synchronizers pass the pins.
  vault_engine dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .clk_ctl          (clk_ctl),
    .rst_ctl_n        (1'b1),
    .clk_nand         (clk_nand),
    .rst_nand_n       (1'b1),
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
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .capture_core     (1'b0),
    .capture_nand     (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // STREAM
  // Zeros, a marker that carries the chain number, then the pattern and
  // zeros again. The marker fixes the delay exactly, and the chain number
  // catches a scan_in that reaches another chain's scan_out.
  function automatic logic stream_bit(int chain, int cycle);
    logic [MARKER-1:0] marker;
    marker = {3'b111, chain[3:0], 1'b0};
    if (cycle < LEAD)
      return 1'b0;
    if (cycle < LEAD + MARKER)
      return marker[LEAD + MARKER - 1 - cycle];
    if (cycle < STREAM)
      return ((cycle - LEAD - MARKER) % 4) >= 2;
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes just after the falling edge of clk_shift and scan_out is
  // strobed just before the rising edge, so a bit driven in cycle t appears
  // in cycle t + length whether the chain begins on falling-edge flops or not.
  int errors;
  bit shifting;
  int mismatches [PINS];
  int first_marker [PINS];
  int cycles;

  initial begin
    errors = 0;
    shifting = 1'b0;
    clk_shift = 1'b0;
    scan_in = '0;
    cycles = 0;
    for (int chain = 0; chain < PINS; chain++) begin
      mismatches[chain] = 0;
      first_marker[chain] = -1;
    end

    if (SCAN_CHAINS != PINS) begin
      $display("SCAN FAIL: the chain file has %0d chains, the block %0d scan pins", SCAN_CHAINS, PINS);
      $error("scan shift simulation failed");
      $finish;
    end
    for (int chain = 0; chain < PINS; chain++)
      if (SCAN_LENGTH[chain] + STREAM > cycles)
        cycles = SCAN_LENGTH[chain] + STREAM;

    #200.0;
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      for (int chain = 0; chain < PINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      #(SHIFT_PERIOD / 2.0 - 4.0);

      for (int chain = 0; chain < PINS; chain++) begin
        if (first_marker[chain] < 0 && scan_out[chain] === 1'b1)
          first_marker[chain] = cycle;
        if (cycle >= SCAN_LENGTH[chain] && scan_out[chain] !== stream_bit(chain, cycle - SCAN_LENGTH[chain])) begin
          if (mismatches[chain] < REPORTED)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     stream_bit(chain, cycle - SCAN_LENGTH[chain]));
          mismatches[chain]++;
        end
      end

      #2.0;
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_shift = 1'b0;
    end

    shifting = 1'b0;

    // RESULTS
    $display("chain     clock  length  measured  mismatches  result");
    for (int chain = 0; chain < PINS; chain++) begin
      int measured;
      measured = first_marker[chain] < 0 ? -1 : first_marker[chain] - LEAD;
      if (mismatches[chain] != 0)
        errors++;
      $display("%5d  %8s  %6d  %8d  %10d  %s", chain, SCAN_CLOCK[chain], SCAN_LENGTH[chain], measured,
               mismatches[chain], mismatches[chain] == 0 ? "pass" : "FAIL");
    end
    $display("SRAM macros %0d, edges with a port selected while shifting %0d", scan_select_pkg::macros,
             scan_select_pkg::selected_edges);
    if (errors != 0)
      $display("SCAN FAIL: %0d of %0d chains", errors, PINS);
    if (scan_select_pkg::macros != 8) begin
      $display("SCAN FAIL: %0d SRAM macros found, 8 expected", scan_select_pkg::macros);
      errors++;
    end
    if (scan_select_pkg::selected_edges != 0) begin
      $display("SCAN FAIL: an SRAM port was selected at %0d clock edges while shifting", scan_select_pkg::selected_edges);
      errors++;
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles, no SRAM port selected", PINS, cycles);
    else
      $error("scan shift simulation failed");
    $finish;
  end

endmodule
