// Capture clock controller: functional clock, shift clock, or two capture pulses at the functional period,
// through one AND-OR cell on the clock path.
module clock_controller (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic clk_out
);

  logic scan_en_sync;
  logic select_sync;
  logic [1:0] pulse_count;
  logic pulse_enable;
  logic shift_select;

  clock_and u_shift_select (
    .a (scan_en),
    .b (test_mode),
    .y (shift_select)
  );

  // CONTROL FLOPS ON THE FREE-RUNNING CLOCK
  // The synchronizers take no reset: while scan_en is high they settle to an idle count,
  // and in functional mode their output is never selected. The count stops at two, so
  // that an unknown count from power-up gives no pulse rather than three.
  sync_cell u_scan_en_sync (
    .clk      (clk_func),
    .rst_n    (1'b1),
    .data_in  (scan_en),
    .data_out (scan_en_sync)
  );

  sync_cell u_select_sync (
    .clk      (clk_func),
    .rst_n    (1'b1),
    .data_in  (capture_select),
    .data_out (select_sync)
  );

  always_ff @(posedge clk_func) begin
    if (scan_en_sync) begin
      pulse_count <= 2'd0;
      pulse_enable <= 1'b0;
    end else if (select_sync && pulse_count < 2'd2) begin
      pulse_count <= pulse_count + 2'd1;
      pulse_enable <= 1'b1;
    end else begin
      pulse_enable <= 1'b0;
    end
  end

  // CLOCK ENABLE
  // Outside test mode the functional clock passes; in test mode only the two capture
  // pulses do. The latch is transparent while the functional clock is low, so the
  // enable reaches the AND-OR only in the low phase and never cuts a high one.
  logic clock_enable;
  logic enable_latched;

  assign clock_enable = pulse_enable || !test_mode;

  clock_latch u_enable_latch (
    .clk      (clk_func),
    .data_in  (clock_enable),
    .data_out (enable_latched)
  );

  // CLOCK SELECTION
  // One AND-OR on the clock path in every mode: the functional clock under the latched
  // enable, or clk_shift under the shift select. scan_en changes only while clk_shift is
  // low and the capture pulses are over, and test_mode only under the domain resets, so
  // the term that closes is low when it closes.
  clock_select u_clock_select (
    .clk_a    (clk_func),
    .enable_a (enable_latched),
    .clk_b    (clk_shift),
    .enable_b (shift_select),
    .clk_out  (clk_out)
  );

endmodule
