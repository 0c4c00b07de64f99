// Frames and checks the pages of one flash channel around its staging bank and ring buffer.
module page_framer #(
  parameter logic [1:0] FRAMER_INDEX = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PAGES
  input  logic         page_open,
  input  logic [1:0]   page_kind,
  input  logic [15:0]  page_region,
  input  logic [3:0]   page_index,
  input  logic [31:0]  page_seq,
  input  logic [127:0] manifest_words,
  input  logic         manifest_complete,
  output logic         page_open_ready,
  output logic         page_sent,

  // LINE READS
  input  logic         line_issue,
  output logic         line_credit,
  output logic         staging_busy,
  input  logic         line_beat_valid,
  input  logic [127:0] line_beat_data,
  input  logic [1:0]   line_beat_index,
  input  logic [1:0]   line_beat_tag,
  input  logic         line_beat_uncorrectable,

  // RESTORE
  input  logic         restore_mode,
  output logic         rx_page_ready,
  output logic [31:0]  rx_seq,
  output logic [15:0]  rx_region,
  output logic [3:0]   rx_page_index,
  output logic         rx_header_ok,
  output logic         rx_crc_ok,
  output logic [31:0]  rx_trailer,
  input  logic         rx_page_discard,
  input  logic         rx_page_accept,
  output logic         rx_page_written,
  output logic         write_line_ready,
  output logic [4:0]   write_line_index,
  input  logic         write_beat_request,
  input  logic [1:0]   write_beat_tag,
  output logic [127:0] write_beat_data,
  output logic         write_beat_poison,

  // CHANNEL PORT
  input  logic         channel_reset,
  output logic [31:0]  tx_word,
  output logic         tx_last,
  output logic         tx_valid,
  input  logic         tx_ready,
  input  logic [3:0]   tx_free_count,
  input  logic [4:0]   tx_sent_count,
  input  logic [31:0]  rx_word,
  input  logic         rx_last,
  input  logic         rx_valid,
  output logic         rx_ready,
  output logic         rx_page_release
);

  localparam logic [1:0]  KIND_MANIFEST = 2'd2;
  localparam logic [15:0] MAGIC = 16'h5644;
  localparam logic [31:0] CRC_INIT = 32'hffff_ffff;

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_TRAILER = 2'd2;
  localparam logic [1:0] PHASE_CRC = 2'd3;

  localparam logic [2:0] SOURCE_HEADER_0 = 3'd0;
  localparam logic [2:0] SOURCE_HEADER_1 = 3'd1;
  localparam logic [2:0] SOURCE_HEADER_2 = 3'd2;
  localparam logic [2:0] SOURCE_RING = 3'd3;
  localparam logic [2:0] SOURCE_MANIFEST = 3'd4;
  localparam logic [2:0] SOURCE_ZERO = 3'd5;
  localparam logic [2:0] SOURCE_TRAILER = 3'd6;
  localparam logic [2:0] SOURCE_CRC = 3'd7;

  localparam logic [1:0] RX_RECEIVE = 2'd0;
  localparam logic [1:0] RX_HELD = 2'd1;
  localparam logic [1:0] RX_WRITE = 2'd2;

  // The mode is registered twice, because one copy (restore_select) steers the inputs of some six
  // hundred data flops. The vault side of the ring and bank idles while a restore owns them.
  logic restore_active;
  logic restore_select;
  logic vault_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_active <= 1'b0;
      restore_select <= 1'b0;
    end else begin
      restore_active <= restore_mode;
      restore_select <= restore_mode;
    end
  end

  assign vault_clear = channel_reset || restore_active;

  // PAGE DESCRIPTOR
  // The descriptor is free again once its header words have been taken, so the next page can be
  // opened while this one streams its data.
  logic        descriptor_valid;
  logic [1:0]  descriptor_kind;
  logic        descriptor_complete;
  logic        descriptor_clk;
  logic        seq_clk;
  logic        region_clk;
  logic        rx_load_seq;
  logic        rx_load_region;
  logic        rx_load_trailer;
  logic        descriptor_taken;
  logic        page_start;
  logic        stream_manifest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      page_open_ready <= 1'b0;
    end else if (channel_reset) begin
      descriptor_valid <= 1'b0;
      page_open_ready <= 1'b0;
    end else begin
      descriptor_valid <= page_open || (descriptor_valid && !descriptor_taken);
      page_open_ready <= !page_open && (!descriptor_valid || descriptor_taken);
    end
  end

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (page_open),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  // descriptor fields
  always_ff @(posedge descriptor_clk) begin
    descriptor_kind <= page_kind;
    descriptor_complete <= manifest_complete;
  end

  // The sequence number, region and page index flops also catch the header of a restored page.
  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (page_open || rx_load_seq),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    rx_seq <= restore_select ? rx_word : page_seq;
  end

  clock_gate u_region_gate (
    .clk         (clk),
    .enable      (page_open || rx_load_region),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    rx_region <= restore_select ? rx_word[15:0] : page_region;
    rx_page_index <= restore_select ? rx_word[19:16] : page_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_manifest <= 1'b0;
    end else if (page_start) begin
      stream_manifest <= descriptor_kind == KIND_MANIFEST;
    end
  end

  // STREAM ISSUE
  // Each word of the page is issued once the channel FIFO has room for it counting the words
  // still in this pipeline, so the ring read never has to stall. The first header word of a page
  // issues straight after the previous CRC word when a descriptor is waiting.
  logic [1:0] stream_phase;
  logic [1:0] header_word;
  logic [8:0] data_word;
  logic [4:0] issued_count;
  logic       fifo_full;
  logic [9:0] ring_fill;
  logic       ring_read_wrap;
  logic       ring_has_word;
  logic       page_in_progress;
  logic       stream_issue;
  logic       stream_ring_read;
  logic       credit_return;
  logic       issue_waiting;
  logic       line_end_waiting;
  logic [2:0] issue_source;

  // The FIFO holds eight words, so it is full when the counts differ in the wrap bit only.
  assign fifo_full = issued_count[3:0] == {!tx_free_count[3], tx_free_count[2:0]};
  // Data pages read exactly 512 words, so the ring read pointer is the data word count and a wrap bit.
  assign ring_has_word = ring_fill != {ring_read_wrap, data_word};
  assign page_in_progress = stream_phase != PHASE_HEADER || header_word != 2'd0;

  // The free count comes late, from the synchronizer through a Gray decode, so the full flag is
  // applied last to the issue and to the credit return.
  assign issue_waiting = (page_in_progress || descriptor_valid) && !restore_active && !channel_reset
                         && (stream_phase != PHASE_DATA || stream_manifest || ring_has_word);
  assign line_end_waiting = stream_phase == PHASE_DATA && !stream_manifest && ring_has_word && data_word[3:0] == 4'd15
                            && !restore_active && !channel_reset;
  assign stream_issue = issue_waiting && !fifo_full;
  assign page_start = stream_issue && !page_in_progress;
  assign stream_ring_read = stream_issue && stream_phase == PHASE_DATA && !stream_manifest;
  assign credit_return = line_end_waiting && !fifo_full;

  // word source
  always_comb begin
    case (stream_phase)
      PHASE_HEADER: issue_source = {1'b0, header_word};
      PHASE_DATA: begin
        if (!stream_manifest) begin
          issue_source = SOURCE_RING;
        end else if (data_word < 9'd4) begin
          issue_source = SOURCE_MANIFEST;
        end else begin
          issue_source = SOURCE_ZERO;
        end
      end
      PHASE_TRAILER: issue_source = SOURCE_TRAILER;
      default: issue_source = SOURCE_CRC;
    endcase
  end

  // word position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_phase <= PHASE_HEADER;
      header_word <= 2'd0;
      data_word <= 9'd0;
      issued_count <= 5'd0;
    end else if (channel_reset) begin
      stream_phase <= PHASE_HEADER;
      header_word <= 2'd0;
      data_word <= 9'd0;
      issued_count <= 5'd0;
    end else if (stream_issue) begin
      issued_count <= issued_count + 5'd1;
      case (stream_phase)
        PHASE_HEADER: begin
          header_word <= header_word + 2'd1;
          if (header_word == 2'd2) begin
            header_word <= 2'd0;
            stream_phase <= PHASE_DATA;
          end
        end
        PHASE_DATA: begin
          data_word <= data_word + 9'd1;
          if (data_word == 9'd511) begin
            stream_phase <= PHASE_TRAILER;
          end
        end
        PHASE_TRAILER: stream_phase <= PHASE_CRC;
        default: stream_phase <= PHASE_HEADER;
      endcase
    end
  end

  // STREAM PIPELINE
  logic        stage1_valid;
  logic [2:0]  stage1_source;
  logic [1:0]  stage1_select;
  logic        stage2_valid;
  logic [7:0]  stage2_sources;     // one-hot source of the stage 2 word
  logic [1:0]  stage2_select;
  logic [31:0] ring_read_data;
  logic        load1_valid;
  logic [3:0]  load1_word;
  logic        load2_valid;
  logic [3:0]  load2_word;
  logic        restore_ring_read;
  logic [3:0]  load_issue_word;
  logic        ring_data_clk;
  logic [31:0] ring_dout;

  // stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_source <= SOURCE_HEADER_0;
      stage1_select <= 2'd0;
      stage2_valid <= 1'b0;
      stage2_sources <= 8'd1 << SOURCE_HEADER_0;
      stage2_select <= 2'd0;
      load1_valid <= 1'b0;
      load1_word <= 4'd0;
      load2_valid <= 1'b0;
      load2_word <= 4'd0;
    end else begin
      stage1_valid <= stream_issue;
      stage1_source <= issue_source;
      stage1_select <= data_word[1:0];
      stage2_valid <= stage1_valid && !channel_reset;
      stage2_sources <= 8'd1 << stage1_source;
      stage2_select <= stage1_select;
      load1_valid <= restore_ring_read;
      load1_word <= load_issue_word;
      load2_valid <= load1_valid && !channel_reset;
      load2_word <= load1_word;
    end
  end

  assign descriptor_taken = stage2_valid && stage2_sources[SOURCE_HEADER_2];

  // The macro's read data settles after the falling edge and is registered on the next rising edge.
  clock_gate u_ring_data_gate (
    .clk         (clk),
    .enable      ((stage1_valid && stage1_source == SOURCE_RING) || load1_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    ring_read_data <= ring_dout;
  end

  // CRC
  logic [31:0] crc;
  logic [31:0] crc_data;
  logic [31:0] crc_update;
  logic        crc_absorb;
  logic        crc_restart;
  logic        rx_take;
  logic        rx_keep_word;
  logic [9:0]  rx_pos;

  assign crc_data = restore_active ? rx_word : tx_word;
  assign crc_absorb = restore_active ? (rx_take && rx_keep_word && rx_pos < 10'd516) : (tx_valid && !tx_last);
  assign crc_restart = restore_active ? (rx_take && rx_last) : (tx_valid && tx_last);

  crc32_word u_crc (
    .crc      (crc),
    .data     (crc_data),
    .next_crc (crc_update)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC_INIT;
    end else if (channel_reset || crc_restart || restore_mode != restore_active) begin
      crc <= CRC_INIT;
    end else if (crc_absorb) begin
      crc <= crc_update;
    end
  end

  // TRAILER
  // The same flops hold the trailer word of a restored page.
  logic [31:0] line_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_trailer <= 32'd0;
    end else if (rx_load_trailer) begin
      rx_trailer <= rx_word;
    end else if (stream_issue && stream_phase == PHASE_HEADER && header_word == 2'd2) begin
      rx_trailer <= 32'd0;
    end else if (credit_return) begin
      rx_trailer[data_word[8:4]] <= line_flag[data_word[8:4]];
    end
  end

  // STREAM WORD
  // The word is written into the channel FIFO from stage 2. The CRC register has taken the trailer
  // by the time the CRC word reaches this stage. The source is held one-hot, because the word also
  // feeds the CRC and a decoded select left too little of the cycle for it.
  logic [7:0]  header_flags;
  logic        descriptor_manifest;
  logic [31:0] source_word [8];

  assign descriptor_manifest = descriptor_kind == KIND_MANIFEST;
  assign header_flags = {7'd0, descriptor_manifest && descriptor_complete};

  always_comb begin
    source_word[SOURCE_HEADER_0] = {header_flags, 6'd0, descriptor_kind, MAGIC};
    source_word[SOURCE_HEADER_1] = descriptor_manifest ? 32'd0 : {12'd0, rx_page_index, rx_region};
    source_word[SOURCE_HEADER_2] = rx_seq;
    source_word[SOURCE_RING] = ring_read_data;
    source_word[SOURCE_MANIFEST] = manifest_words[32*stage2_select +: 32];
    source_word[SOURCE_ZERO] = 32'd0;
    source_word[SOURCE_TRAILER] = rx_trailer;
    source_word[SOURCE_CRC] = ~crc;
    tx_word = 32'd0;
    for (int source = 0; source < 8; source++) begin
      tx_word = tx_word | (source_word[source] & {32{stage2_sources[source]}});
    end
  end

  assign tx_valid = stage2_valid;
  assign tx_last = stage2_sources[SOURCE_CRC];

  // PAGE SENT
  // Words enter the FIFO in issue order, so the CRC word has left once the sent count synchronized
  // from the channel side has reached the issue count that followed it.
  logic [4:0] sent_count;
  logic [4:0] sent_distance;
  logic       sent_pending;
  logic       sent_match;

  // At most 13 words are between the issue and the pins, so the CRC word has
  // left once the distance is no longer negative. A synchronized count can
  // step past a value when its bits arrive apart.
  assign sent_distance = tx_sent_count - sent_count;
  assign sent_match = sent_pending && !sent_distance[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= 5'd0;
      sent_pending <= 1'b0;
      page_sent <= 1'b0;
    end else if (channel_reset) begin
      sent_count <= 5'd0;
      sent_pending <= 1'b0;
      page_sent <= 1'b0;
    end else begin
      page_sent <= sent_match;
      if (stream_issue && stream_phase == PHASE_CRC) begin
        sent_count <= issued_count + 5'd1;
        sent_pending <= 1'b1;
      end else if (sent_match) begin
        sent_pending <= 1'b0;
      end
    end
  end

  // LINE CREDITS
  logic [5:0] credit_count;
  logic [5:0] credit_count_next;
  logic       line_credit_next;
  logic [5:0] lines_in_flight;
  logic       beat_accept;

  // The stream's credit return is late in the cycle, so it only selects between values prepared
  // from the count and the issue.
  always_comb begin
    case ({line_issue, credit_return})
      2'b10: credit_count_next = credit_count - 6'd1;
      2'b01: credit_count_next = credit_count + 6'd1;
      default: credit_count_next = credit_count;
    endcase
  end

  assign line_credit_next = credit_return || !(credit_count == 6'd0 || (credit_count == 6'd1 && line_issue));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 6'd32;
      line_credit <= 1'b0;
      lines_in_flight <= 6'd0;
    end else if (vault_clear) begin
      credit_count <= 6'd32;
      line_credit <= !channel_reset;
      lines_in_flight <= 6'd0;
    end else begin
      credit_count <= credit_count_next;
      line_credit <= line_credit_next;
      lines_in_flight <= lines_in_flight + {5'd0, line_issue} - {5'd0, beat_accept && line_beat_index == 2'd3};
    end
  end

  // STAGING BANK
  // Each word has its own clock gate. A vault line arrives as four beats and drains to the ring a
  // word per cycle, draining each beat before the same beat of the next line may arrive.
  logic [31:0]       bank_word [16];
  logic [3:0][127:0] bank_beat;
  logic [15:0]       bank_load;
  logic [3:0]  beat_full;
  logic [3:0]  beat_full_next;
  logic [3:0]  beat_flag;
  logic [3:0]  drain_word;
  logic        drain_go;
  logic        drain_beat_done;
  logic        drain_line_flag;
  logic        restore_bank_load;

  // Beats of lines whose read was issued before a channel reset are dropped.
  assign beat_accept = line_beat_valid && line_beat_tag == FRAMER_INDEX && lines_in_flight != 6'd0 && !vault_clear;
  assign drain_go = !vault_clear && beat_full[drain_word[3:2]];
  assign drain_beat_done = drain_go && drain_word[1:0] == 2'd3;
  assign restore_bank_load = load2_valid && restore_active;

  // beat occupancy
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beat_full_next[b] = (beat_accept && line_beat_index == 2'(b))
                          || (beat_full[b] && !(drain_beat_done && drain_word[3:2] == 2'(b)));
    end
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      bank_load[w] = (beat_accept && line_beat_index == 2'(w / 4)) || (restore_bank_load && load2_word == 4'(w));
    end
  end

  // bank words
  for (genvar w = 0; w < 16; w++) begin : g_bank
    logic        word_clk;
    logic [31:0] word_data;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (bank_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= restore_select ? ring_read_data : line_beat_data[32*(w%4) +: 32];
    end

    assign bank_word[w] = word_data;
  end

  // drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full <= 4'd0;
      beat_flag <= 4'd0;
      drain_word <= 4'd0;
      drain_line_flag <= 1'b0;
      line_flag <= 32'd0;
      staging_busy <= 1'b0;
    end else if (vault_clear) begin
      beat_full <= 4'd0;
      beat_flag <= 4'd0;
      drain_word <= 4'd0;
      drain_line_flag <= 1'b0;
      line_flag <= 32'd0;
      staging_busy <= 1'b0;
    end else begin
      beat_full <= beat_full_next;
      staging_busy <= beat_full_next != 4'd0;
      for (int b = 0; b < 4; b++) begin
        if (beat_accept && line_beat_index == 2'(b)) begin
          beat_flag[b] <= line_beat_uncorrectable;
        end
      end
      if (drain_go) begin
        drain_word <= drain_word + 4'd1;
      end
      if (drain_beat_done) begin
        if (drain_word == 4'd15) begin
          line_flag[ring_fill[8:4]] <= drain_line_flag || beat_flag[3];
          drain_line_flag <= 1'b0;
        end else begin
          drain_line_flag <= drain_line_flag || beat_flag[drain_word[3:2]];
        end
      end
    end
  end

  // RING
  logic        ring_write_enable;
  logic [8:0]  ring_write_address;
  logic [31:0] ring_write_data;
  logic        ring_read_enable;
  logic [8:0]  ring_read_address;
  logic        rx_ring_write;
  logic [4:0]  write_line;

  // write port
  assign ring_write_enable = drain_go || rx_ring_write;
  assign ring_write_address = rx_ring_write ? 9'(rx_pos - 10'd3) : ring_fill[8:0];
  assign ring_write_data = rx_ring_write ? rx_word : bank_word[drain_word];

  // A drained word may be read from the cycle after the macro has taken its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_fill <= 10'd0;
      ring_read_wrap <= 1'b0;
    end else if (vault_clear) begin
      ring_fill <= 10'd0;
      ring_read_wrap <= 1'b0;
    end else begin
      if (drain_go) begin
        ring_fill <= ring_fill + 10'd1;
      end
      if (stream_ring_read && data_word == 9'd511) begin
        ring_read_wrap <= !ring_read_wrap;
      end
    end
  end

  // read port
  assign ring_read_enable = stream_ring_read || restore_ring_read;
  assign ring_read_address = restore_active ? {write_line, load_issue_word} : data_word;

  sram_512x32 u_ring (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_enable   (ring_read_enable),
    .read_address  (ring_read_address),
    .read_data     (ring_dout)
  );

  // RESTORE RECEIVE
  // Header, trailer and CRC words stay in flops and only the 512 data words enter the ring.
  // Words of a page that starts outside restore are taken and dropped.
  logic [1:0] rx_state;
  logic [1:0] rx_state_next;
  logic       rx_keep;
  logic       rx_release_next;
  logic       rx_written_next;
  logic       write_request_now;
  logic       write_request;
  logic [3:0] write_beat_select;
  logic       load_active;
  logic       line_staged;
  logic       line_offered;     // staged line whose beats have not started

  assign rx_take = rx_valid && rx_ready;
  assign rx_keep_word = rx_pos == 10'd0 ? restore_active : rx_keep;
  assign rx_ring_write = rx_take && rx_keep_word && rx_pos >= 10'd3 && rx_pos <= 10'd514;
  assign rx_load_seq = rx_take && rx_keep_word && rx_pos == 10'd2;
  assign rx_load_region = rx_take && rx_keep_word && rx_pos == 10'd1;
  assign rx_load_trailer = rx_take && rx_keep_word && rx_pos == 10'd515;

  // page state
  always_comb begin
    rx_state_next = rx_state;
    rx_release_next = 1'b0;
    rx_written_next = 1'b0;
    case (rx_state)
      RX_RECEIVE: begin
        if (rx_take && rx_last) begin
          if (rx_keep_word) begin
            rx_state_next = RX_HELD;
          end else begin
            rx_release_next = 1'b1;
          end
        end
      end
      RX_HELD: begin
        if (!restore_active || rx_page_discard) begin
          rx_state_next = RX_RECEIVE;
          rx_release_next = 1'b1;
        end else if (rx_page_accept) begin
          rx_state_next = RX_WRITE;
        end
      end
      default: begin
        if (!restore_active) begin
          rx_state_next = RX_RECEIVE;
          rx_release_next = 1'b1;
        end else if (write_request && write_beat_select[3] && write_line == 5'd31) begin
          rx_state_next = RX_RECEIVE;
          rx_release_next = 1'b1;
          rx_written_next = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_RECEIVE;
      rx_ready <= 1'b0;
      rx_pos <= 10'd0;
      rx_keep <= 1'b0;
      rx_header_ok <= 1'b0;
      rx_crc_ok <= 1'b0;
      rx_page_ready <= 1'b0;
      rx_page_release <= 1'b0;
      rx_page_written <= 1'b0;
    end else if (channel_reset) begin
      rx_state <= RX_RECEIVE;
      rx_ready <= 1'b0;
      rx_pos <= 10'd0;
      rx_keep <= 1'b0;
      rx_header_ok <= 1'b0;
      rx_crc_ok <= 1'b0;
      rx_page_ready <= 1'b0;
      rx_page_release <= 1'b0;
      rx_page_written <= 1'b0;
    end else begin
      rx_state <= rx_state_next;
      rx_ready <= rx_state_next == RX_RECEIVE;
      rx_page_ready <= rx_state_next == RX_HELD;
      rx_page_release <= rx_release_next;
      rx_page_written <= rx_written_next;
      if (rx_take) begin
        if (rx_last) begin
          rx_pos <= 10'd0;
        end else if (rx_pos != 10'd517) begin
          rx_pos <= rx_pos + 10'd1;
        end
        if (rx_pos == 10'd0) begin
          rx_keep <= restore_active;
        end
        if (rx_keep_word && rx_pos == 10'd0) begin
          rx_header_ok <= rx_word[15:0] == MAGIC && rx_word[23:16] == 8'h01;
        end
        if (rx_keep_word && rx_last) begin
          rx_crc_ok <= rx_pos == 10'd516 && rx_word == ~crc;
        end
      end
    end
  end

  // RESTORE WRITE
  // The request is registered, so the requested beat is shown in the following cycle.
  assign write_request_now = write_beat_request && write_beat_tag == FRAMER_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= write_request_now;
    end
  end

  assign restore_ring_read = load_active && restore_active;
  assign line_staged = restore_bank_load && load2_word == 4'd15 && !channel_reset && rx_state_next == RX_WRITE;

  // page lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_line <= 5'd0;
      load_active <= 1'b0;
      load_issue_word <= 4'd0;
      write_line_ready <= 1'b0;
    end else if (channel_reset || rx_state_next != RX_WRITE) begin
      write_line <= 5'd0;
      load_active <= 1'b0;
      load_issue_word <= 4'd0;
      write_line_ready <= 1'b0;
    end else begin
      if (rx_state == RX_HELD) begin
        load_active <= 1'b1;
      end
      if (restore_ring_read) begin
        load_issue_word <= load_issue_word + 4'd1;
        if (load_issue_word == 4'd15) begin
          load_active <= 1'b0;
        end
      end
      if (line_staged) begin
        write_line_ready <= 1'b1;
      end
      if (write_request_now) begin
        write_line_ready <= 1'b0;
      end
      if (write_request && write_beat_select[3]) begin
        write_line <= write_line + 5'd1;
        load_active <= 1'b1;
      end
    end
  end

  // The sequencer can still issue the WRITE of an offered line after a channel reset has withdrawn
  // it, so the beat sequence and the bank keep serving that line through the reset. The page itself
  // is dropped at once, which stops the bank loads, so no later line of it is offered. The line
  // stays offered to the checks below until its beats start or the next page is accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat_select <= 4'b0001;
      write_beat_poison <= 1'b0;
      line_offered <= 1'b0;
    end else begin
      if (write_request) begin
        write_beat_select <= {write_beat_select[2:0], write_beat_select[3]};
      end
      if (line_staged) begin
        write_beat_poison <= rx_trailer[write_line];
        line_offered <= 1'b1;
      end else if (write_request_now || rx_page_accept || !restore_active) begin
        line_offered <= 1'b0;
      end
    end
  end

  // write beats
  always_comb begin
    write_beat_data = 128'd0;
    for (int b = 0; b < 4; b++) begin
      bank_beat[b] = {bank_word[4*b+3], bank_word[4*b+2], bank_word[4*b+1], bank_word[4*b]};
      write_beat_data = write_beat_data | (bank_beat[b] & {128{write_beat_select[b]}});
    end
  end

  assign write_line_index = write_line;

  // CHECKS
  // The empty reset branch keeps these blocks in the asynchronous-reset form that synthesis reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      staging_overwrite: assert (!(beat_accept && beat_full[line_beat_index]
                                   && !(drain_beat_done && drain_word[3:2] == line_beat_index)));
      descriptor_overflow: assert (!(page_open && descriptor_valid && !descriptor_taken && !channel_reset));
      issue_without_credit: assert (!(line_issue && credit_count == 6'd0 && !vault_clear));
      push_without_room: assert (!(tx_valid && !tx_ready));
      unexpected_write_beat: assert (!(write_request_now && !line_offered && !write_request && write_beat_select[0]));
      bank_load_during_beats: assert (!(restore_bank_load && (write_request || !write_beat_select[0])));
    end
  end

endmodule
