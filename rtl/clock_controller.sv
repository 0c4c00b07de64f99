// Capture clock controller: functional clock, shift clock, or two capture pulses at the functional period.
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
  logic pulse_clk;
  logic shift_select;

  assign shift_select = scan_en && test_mode;

  // CONTROL FLOPS ON THE FREE-RUNNING CLOCK
  // The synchronizers take no reset: while scan_en is high they settle to an idle count,
  // and in functional mode their output is never selected.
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
    end else if (select_sync && pulse_count != 2'd2) begin
      pulse_count <= pulse_count + 2'd1;
      pulse_enable <= 1'b1;
    end else begin
      pulse_enable <= 1'b0;
    end
  end

  // PULSE GATE
  // Held open through its test enable outside test mode, so that the functional clock
  // passes the same two cells in every mode and the tree has one latency.
  clock_gate u_pulse_gate (
    .clk         (clk_func),
    .enable      (pulse_enable),
    .test_enable (!test_mode),
    .gated_clk   (pulse_clk)
  );

  // CLOCK SELECTION
  // scan_en switches between the shift clock and the pulse gate only while both are low:
  // the tester holds clk_shift low around the capture window, and the gate is closed.
  clock_mux u_shift_mux (
    .clk0    (pulse_clk),
    .clk1    (clk_shift),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule
