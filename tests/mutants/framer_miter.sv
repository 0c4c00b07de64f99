// Runs two page framers, the design's and a changed copy, on the same inputs.
module framer_miter #(
  parameter logic [1:0] FRAMER_INDEX = 2'd0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         page_open,
  input logic [1:0]   page_kind,
  input logic [15:0]  page_region,
  input logic [3:0]   page_index,
  input logic [31:0]  page_seq,
  input logic [127:0] manifest_words,
  input logic         manifest_complete,
  input logic         line_issue,
  input logic         line_beat_valid,
  input logic [127:0] line_beat_data,
  input logic [1:0]   line_beat_index,
  input logic [1:0]   line_beat_tag,
  input logic         line_beat_uncorrectable,
  input logic         restore_mode,
  input logic         rx_page_discard,
  input logic         rx_page_accept,
  input logic         write_beat_request,
  input logic [1:0]   write_beat_tag,
  input logic         channel_reset,
  input logic         tx_ready,
  input logic [3:0]   tx_free_count,
  input logic [4:0]   tx_sent_count,
  input logic [31:0]  rx_word,
  input logic         rx_last,
  input logic         rx_valid
);

  localparam int OUTPUT_BITS = 1 + 1 + 1 + 1 + 1 + 32 + 16 + 4 + 1 + 1 + 32 + 1 + 1 + 5 + 128 + 1 + 32 + 1 + 1
                               + 1 + 1;

  logic [OUTPUT_BITS-1:0] original_out;
  logic [OUTPUT_BITS-1:0] mutant_out;
  logic                   original_crc_ok;
  logic                   mutant_crc_ok;

  // UNITS
  `define FRAMER_PORTS(OUT, CRC_OK) \
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), \
    .page_open (page_open), .page_kind (page_kind), .page_region (page_region), .page_index (page_index), \
    .page_seq (page_seq), .manifest_words (manifest_words), .manifest_complete (manifest_complete), \
    .page_open_ready (OUT[0]), .page_sent (OUT[1]), \
    .line_issue (line_issue), .line_credit (OUT[2]), .staging_busy (OUT[3]), \
    .line_beat_valid (line_beat_valid), .line_beat_data (line_beat_data), .line_beat_index (line_beat_index), \
    .line_beat_tag (line_beat_tag), .line_beat_uncorrectable (line_beat_uncorrectable), \
    .restore_mode (restore_mode), .rx_page_ready (OUT[4]), .rx_seq (OUT[36:5]), .rx_region (OUT[52:37]), \
    .rx_page_index (OUT[56:53]), .rx_header_ok (OUT[57]), .rx_crc_ok (CRC_OK), .rx_trailer (OUT[90:59]), \
    .rx_page_discard (rx_page_discard), .rx_page_accept (rx_page_accept), .rx_page_written (OUT[91]), \
    .write_line_ready (OUT[92]), .write_line_index (OUT[97:93]), .write_beat_request (write_beat_request), \
    .write_beat_tag (write_beat_tag), .write_beat_data (OUT[225:98]), .write_beat_poison (OUT[226]), \
    .channel_reset (channel_reset), .tx_word (OUT[258:227]), .tx_last (OUT[259]), .tx_valid (OUT[260]), \
    .tx_ready (tx_ready), .tx_free_count (tx_free_count), .tx_sent_count (tx_sent_count), \
    .rx_word (rx_word), .rx_last (rx_last), .rx_valid (rx_valid), .rx_ready (OUT[261]), .rx_page_release (OUT[262])

  page_framer #(.FRAMER_INDEX (FRAMER_INDEX)) original (`FRAMER_PORTS(original_out, original_crc_ok));
  page_framer_mutant #(.FRAMER_INDEX (FRAMER_INDEX)) mutant (`FRAMER_PORTS(mutant_out, mutant_crc_ok));

  assign original_out[58] = 1'b0;
  assign mutant_out[58] = 1'b0;

  // SHARED RING
  // Both rings see the same writes and reads, so they return the same data.
  always @* begin
    assume (original.u_ring.u_macro.dout1 == mutant.u_ring.u_macro.dout1);
  end

  logic ring_same;

  assign ring_same = original.u_ring.u_macro.csb0 == mutant.u_ring.u_macro.csb0
                  && original.u_ring.u_macro.csb1 == mutant.u_ring.u_macro.csb1
                  && (original.u_ring.u_macro.csb0
                      || (original.u_ring.u_macro.web0 == mutant.u_ring.u_macro.web0
                          && original.u_ring.u_macro.addr0 == mutant.u_ring.u_macro.addr0
                          && original.u_ring.u_macro.din0 == mutant.u_ring.u_macro.din0))
                  && (original.u_ring.u_macro.csb1
                      || original.u_ring.u_macro.addr1 == mutant.u_ring.u_macro.addr1);

`ifdef CHANGED_BEAT_FULL
  // LINE BEAT RULES
  // The datapath gives the four beats of a line in consecutive cycles, indexed 0 to 3, because the
  // interface has the PHY return them so and the relay never stalls. The sequencer reads the four
  // pages of a group in turn and the PHY returns lines in order, so the lines of the other three
  // framers, four beats each, come between two lines of this one. After a channel reset the
  // sequencer issues no read until the datapath is idle, so a dropped beat is never followed by an
  // accepted beat of the same line. A read is issued only on a credit of the framer, which has 32,
  // one for each line of its ring, so at most 32 lines are in flight.
  logic       line_beat;
  logic       beat_previous;
  logic [1:0] index_previous;
  logic       accept_previous;
  logic [4:0] line_age;        // cycles since the first beat of the last line
  logic [4:0] accept_age;      // cycles since the first beat of the last line taken whole

  assign line_beat = line_beat_valid && line_beat_tag == FRAMER_INDEX;

  always_ff @(posedge clk) begin
    beat_previous <= line_beat;
    index_previous <= line_beat_index;
    accept_previous <= original.beat_accept;
    if (line_beat && line_beat_index == 2'd0) begin
      line_age <= 5'd1;
    end else if (line_age != 5'd31) begin
      line_age <= line_age + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_age <= 5'd31;
    end else if (original.vault_clear) begin
      accept_age <= 5'd31;
    end else if (original.beat_accept && line_beat_index == 2'd0) begin
      accept_age <= 5'd1;
    end else if (accept_age != 5'd31) begin
      accept_age <= accept_age + 5'd1;
    end
  end

  // Each clock period is two solver steps, and the inputs are read where the clock is low.
  logic clk_previous;

  step_history u_clock_history (.now ({31'd0, clk}), .previous (clk_previous), .first_step ());

  always @* begin
    assume (!scan_en);
    assume (clk != clk_previous);
    if (!clk) begin
      if (beat_previous && index_previous != 2'd3) begin
        assume (line_beat && line_beat_index == index_previous + 2'd1);
      end
      if (line_beat && line_beat_index != 2'd0) begin
        assume (beat_previous && index_previous == line_beat_index - 2'd1);
      end
      if (line_beat && line_beat_index == 2'd0) begin
        assume (line_age >= 5'd16);
      end
      if (line_beat && line_beat_index != 2'd0 && original.beat_accept) begin
        assume (accept_previous);
      end
      if (line_issue) begin
        assume (original.lines_in_flight < 6'd32);
      end
    end
  end

`endif
`ifdef CHANGED_STREAM_MANIFEST
  // VAULT CONTROL RULES
  // A page is opened only while the framer is ready for it. A page of the other kind is opened
  // only once every page opened before has been reported sent or dropped by a channel reset: the
  // manifest waits until every data group has been retired, and a vault starts only after the
  // manifest of the last one was reported sent.
  logic [3:0] pages_open;
  logic [1:0] last_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_open <= 4'd0;
    end else if (channel_reset) begin
      pages_open <= 4'd0;
    end else if (page_open && !original_out[1] && pages_open != 4'd15) begin
      pages_open <= pages_open + 4'd1;
    end else if (!page_open && original_out[1] && pages_open != 4'd0) begin
      pages_open <= pages_open - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (page_open) begin
      last_kind <= page_kind;
    end
  end

  // functional mode
  always @* begin
    assume (!scan_en);
  end

  always @* begin
    if (page_open) begin
      assume (original_out[0]);
    end
    if (page_open && page_kind != last_kind) begin
      assume (pages_open == 4'd0);
    end
  end

`endif
  // STATE RELATION
  `define SAME(NAME) (original.NAME == mutant.NAME)

  logic bank_same;
  logic gates_same;
  logic state_same;
  logic changed_same;

  always_comb begin
    bank_same = 1'b1;
    for (int w = 0; w < 16; w++) begin
      bank_same = bank_same && original.bank_word[w] == mutant.bank_word[w];
    end
  end

  assign gates_same = `SAME(u_descriptor_gate.u_cell.enable_latched) && `SAME(u_seq_gate.u_cell.enable_latched)
                   && `SAME(u_region_gate.u_cell.enable_latched) && `SAME(u_ring_data_gate.u_cell.enable_latched)
                   && `SAME(g_bank[0].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[1].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[2].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[3].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[4].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[5].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[6].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[7].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[8].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[9].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[10].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[11].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[12].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[13].u_word_gate.u_cell.enable_latched)
                   && `SAME(g_bank[14].u_word_gate.u_cell.enable_latched) && `SAME(g_bank[15].u_word_gate.u_cell.enable_latched);

  // every register but the changed one
  assign state_same = `SAME(restore_active) && `SAME(restore_select) && `SAME(descriptor_valid)
                   && `SAME(page_open_ready) && `SAME(descriptor_kind) && `SAME(descriptor_complete)
                   && `SAME(rx_seq) && `SAME(rx_region) && `SAME(rx_page_index)
`ifndef CHANGED_STREAM_MANIFEST
                   && `SAME(stream_manifest)
`endif
                   && `SAME(stream_phase) && `SAME(header_word) && `SAME(data_word) && `SAME(issued_count)
                   && `SAME(stage1_valid) && `SAME(stage1_source) && `SAME(stage1_select)
                   && `SAME(stage2_valid) && `SAME(stage2_sources) && `SAME(stage2_select)
                   && `SAME(load1_valid) && `SAME(load1_word) && `SAME(load2_valid) && `SAME(load2_word)
                   && `SAME(ring_read_data) && `SAME(crc) && `SAME(rx_trailer)
                   && `SAME(sent_count) && `SAME(sent_pending) && `SAME(page_sent)
                   && `SAME(credit_count) && `SAME(line_credit) && `SAME(lines_in_flight)
`ifndef CHANGED_BEAT_FULL
                   && `SAME(beat_full)
`endif
                   && `SAME(beat_flag) && `SAME(drain_word) && `SAME(drain_line_flag) && `SAME(line_flag)
                   && `SAME(staging_busy) && `SAME(ring_fill) && `SAME(ring_read_wrap)
                   && `SAME(rx_state) && `SAME(rx_ready)
`ifndef CHANGED_RX_POS
                   && `SAME(rx_pos)
`endif
                   && `SAME(rx_keep) && `SAME(rx_header_ok)
`ifndef CHANGED_RX_CRC_OK
                   && `SAME(rx_crc_ok)
`endif
                   && `SAME(rx_page_ready) && `SAME(rx_page_release) && `SAME(rx_page_written)
                   && `SAME(write_request) && `SAME(write_line) && `SAME(load_active) && `SAME(load_issue_word)
                   && `SAME(write_line_ready) && `SAME(write_beat_select) && `SAME(write_beat_poison)
                   && `SAME(line_offered) && bank_same && gates_same;

  // the changed register
`ifdef CHANGED_RX_POS
  // The changed copy saturates at 773 where the design stops at 517.
  assign changed_same = original.rx_pos <= 10'd517
                     && (`SAME(rx_pos) || (original.rx_pos == 10'd517 && mutant.rx_pos >= 10'd517 && mutant.rx_pos <= 10'd773));
`elsif CHANGED_RX_CRC_OK
  assign changed_same = `SAME(rx_crc_ok) || !(original.rx_state == 2'd1 || original.rx_page_ready);
`elsif CHANGED_STREAM_MANIFEST
  // The copies may disagree on the page kind only in the header phase, where it is not read. Once
  // a page has started, its kind stays in the descriptor, because every page opened while one is
  // unsent has the same kind.
  logic       header_in_flight;
  logic       descriptor_waiting;
  logic [2:0] pages_held;

  assign header_in_flight = (original.stage1_valid && original.stage1_source == 3'd2)
                         || (original.stage2_valid && original.stage2_sources[2]);
  assign descriptor_waiting = original.descriptor_valid
                           && !(original.page_in_progress && (original.stream_phase == 2'd0 || header_in_flight));
  assign pages_held = 3'(descriptor_waiting) + 3'(original.page_in_progress) + 3'(original.sent_pending)
                    + 3'(original.page_sent);
  assign changed_same = (original.stream_phase == 2'd0 || original.header_word == 2'd0)
                     && original.header_word != 2'd3
                     && (original.stream_phase == 2'd1 || original.data_word == 9'd0)
                     && (!(original.stage1_valid && original.stage1_source == 3'd2)
                         || (original.stream_phase == 2'd1 && original.data_word == 9'd0))
                     && (!(original.stage2_valid && original.stage2_sources[2])
                         || (original.stream_phase == 2'd1 && original.data_word <= 9'd1))
                     && (original.stage2_sources & (original.stage2_sources - 8'd1)) == 8'd0 && original.stage2_sources != 8'd0
                     && (original.stream_phase == 2'd0 || `SAME(stream_manifest))
                     && (!original.page_in_progress || original.stream_manifest == (original.descriptor_kind == 2'd2))
                     && last_kind == original.descriptor_kind
                     && pages_open >= 4'(pages_held);
`elsif CHANGED_BEAT_FULL
  // A whole line drains in the 16 cycles after its first beat, one word a cycle. The changed copy
  // marks beat 3 full from the cycle after beat 1 until that drain ends.
  logic [2:0] full_expected;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      full_expected[b] = accept_age >= 5'(b + 1) && accept_age <= 5'(4 * b + 4);
    end
  end

  assign changed_same = (accept_age <= 5'd16
                         ? (original.drain_word == 4'(accept_age - 5'd1)
                            && original.beat_full[2:0] == full_expected
                            && original.beat_full[3] == (accept_age >= 5'd4)
                            && mutant.beat_full[3] == (accept_age >= 5'd2)
                            && (accept_age > 5'd3 || original.lines_in_flight != 6'd0))
                         : (original.drain_word == 4'd0 && original.beat_full == 4'd0 && mutant.beat_full == 4'd0))
                     && `SAME(beat_full[2:0])
                     && original.lines_in_flight <= 6'd32
                     && line_age <= accept_age;
`else
  assign changed_same = 1'b1;
`endif

  // PROPERTIES
  // The copies start in one arbitrary state, as a power-up of the block would give both, and with
  // the reset asserted, as every start of the block is.
  logic first_step;

  step_history u_history (.now (32'd0), .previous (), .first_step (first_step));

  always @* begin
    if (first_step) begin
      assume (!rst_n);
      assume (state_same);
`ifdef CHANGED_STREAM_MANIFEST
      assume (`SAME(stream_manifest) && last_kind == original.descriptor_kind);
`endif
`ifdef CHANGED_BEAT_FULL
      assume (`SAME(beat_full) && line_age == 5'd31 && !beat_previous);
`endif
    end else begin
      related: assert (state_same && changed_same);
    end
    ring_inputs: assert (ring_same);
    outputs: assert (original_out == mutant_out);
`ifdef CHANGED_RX_CRC_OK
    // The flag is read only while its page is held.
    crc_flag: assert (!original_out[4] || original_crc_ok == mutant_crc_ok);
`else
    crc_flag: assert (original_crc_ok == mutant_crc_ok);
`endif
  end

endmodule
