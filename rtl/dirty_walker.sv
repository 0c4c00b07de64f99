// Directory scan into a region queue, and the directory clear sweep.
module dirty_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONTROL
  input  logic         scan_start,
  input  logic         scan_stop,
  output logic         scan_done,
  input  logic         clear_start,
  input  logic         clear_cancel,
  output logic         clear_finished,
  output logic         clear_aborted,

  // TRACKER
  input  logic [3:0]   mark_read_busy,
  input  logic         mark_write_valid,
  input  logic [1:0]   mark_write_ram,
  input  logic [8:0]   mark_write_word,
  input  logic [127:0] directory_data,
  output logic         scan_read,
  output logic [1:0]   scan_ram,
  output logic [8:0]   scan_word,
  output logic         clear_write,
  output logic [8:0]   clear_word,

  // REGION QUEUE
  output logic         region_valid,
  output logic [15:0]  region,
  input  logic         region_take
);

  // SCAN STATE
  logic        scanning;
  logic [11:0] read_index;
  logic        flight_a_valid;
  logic [10:0] flight_a_index;
  logic        flight_b_valid;
  logic [10:0] flight_b_index;
  logic [31:0] hold;
  logic [10:0] hold_index;
  logic [3:0]  byte_busy;  // bytes of hold that are not zero
  logic        hold_busy;

  // READ ISSUE
  // The tracker owns port 1 of a RAM whenever a mark reads it, and a word that port 0
  // is writing in this cycle cannot be read, so the walker waits in both cases.
  logic        write_blocks;
  logic        issue;

  assign scan_ram = read_index[10:9];
  assign scan_word = read_index[8:0];
  assign write_blocks = mark_write_valid && mark_write_ram == scan_ram && mark_write_word == scan_word;
  assign issue = scanning && !read_index[11] && !hold_busy && !mark_read_busy[scan_ram] && !write_blocks;
  assign scan_read = issue;

  // RETURNED WORD
  // A non-zero word that arrives while the encoder is busy is dropped and read again,
  // so regions leave the queue in ascending order.
  logic [31:0] returned;
  logic [3:0]  ram_nonzero;
  logic        returned_nonzero;
  logic        load_hold;
  logic        rewind;

  for (genvar ram = 0; ram < 4; ram++) begin : g_nonzero
    assign ram_nonzero[ram] = directory_data[32*ram +: 32] != 32'd0;
  end

  assign returned = directory_data[32*flight_b_index[10:9] +: 32];
  assign returned_nonzero = ram_nonzero[flight_b_index[10:9]];
  assign load_hold = flight_b_valid && returned_nonzero && !hold_busy;
  assign rewind = flight_b_valid && returned_nonzero && hold_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      read_index <= 12'd0;
      flight_a_valid <= 1'b0;
      flight_b_valid <= 1'b0;
      flight_a_index <= 11'd0;
      flight_b_index <= 11'd0;
    end else begin
      if (scan_start) begin
        scanning <= 1'b1;
        read_index <= 12'd0;
      end else if (scan_stop) begin
        scanning <= 1'b0;
      end else if (rewind) begin
        read_index <= {1'b0, flight_b_index};
      end else if (issue) begin
        read_index <= read_index + 12'd1;
      end

      flight_a_valid <= issue && !rewind && !scan_start;
      flight_a_index <= read_index[10:0];
      flight_b_valid <= flight_a_valid && !rewind && !scan_start;
      flight_b_index <= flight_a_index;
    end
  end

  // PRIORITY ENCODER
  // The held word is searched a byte at a time. Flops tell which of its bytes still hold
  // a set bit, so the search picks the lowest such byte and then the lowest bit in it, and
  // no chain of logic runs over the whole word.
  logic [1:0] lowest_byte;
  logic [7:0] chosen_byte;
  logic [7:0] byte_prefix;
  logic [7:0] byte_lowest;
  logic [2:0] bit_in_byte;
  logic [4:0] lowest_bit;
  logic       byte_more;
  logic       push;
  logic [2:0] queue_count;

  always_comb begin
    lowest_byte = 2'd3;
    for (int part = 2; part >= 0; part--) begin
      if (byte_busy[part]) begin
        lowest_byte = 2'(part);
      end
    end
  end

  assign chosen_byte = hold[8*lowest_byte +: 8];

  always_comb begin
    byte_prefix = chosen_byte;
    for (int span = 1; span < 8; span = span * 2) begin
      byte_prefix = byte_prefix | (byte_prefix << span);
    end
    byte_lowest = chosen_byte & ~(byte_prefix << 1);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      bit_in_byte[bit_index] = 1'b0;
      for (int position = 0; position < 8; position++) begin
        if (position[bit_index]) begin
          bit_in_byte[bit_index] = bit_in_byte[bit_index] | byte_lowest[position];
        end
      end
    end
  end

  assign lowest_bit = {lowest_byte, bit_in_byte};
  assign byte_more = (chosen_byte & (byte_prefix << 1)) != 8'd0;
  assign hold_busy = byte_busy != 4'd0;
  assign push = hold_busy && queue_count != 3'd4;

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load_hold || push || scan_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // An empty hold is clocked only to load a returned word that is not zero.
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 32'd0;
      byte_busy <= 4'd0;
      hold_index <= 11'd0;
    end else if (scan_start) begin
      hold <= 32'd0;
      byte_busy <= 4'd0;
    end else if (!hold_busy) begin
      hold <= returned;
      hold_index <= flight_b_index;
      for (int part = 0; part < 4; part++) begin
        byte_busy[part] <= returned[8*part +: 8] != 8'd0;
      end
    end else begin
      hold[8*lowest_byte +: 8] <= chosen_byte & ~byte_lowest;
      byte_busy[lowest_byte] <= byte_more;
    end
  end

  // REGION QUEUE
  logic [15:0] queue_entry [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;

  for (genvar slot = 0; slot < 4; slot++) begin : g_queue
    logic        entry_clk;
    logic [15:0] entry_hold;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_hold <= {hold_index, lowest_bit};
    end

    assign queue_entry[slot] = entry_hold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else if (scan_start || scan_stop) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (region_take && region_valid) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push && !(region_take && region_valid)) begin
        queue_count <= queue_count + 3'd1;
      end else if (!push && region_take && region_valid) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  assign region_valid = queue_count != 3'd0;
  assign region = queue_entry[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else if (scan_start) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= scanning && read_index[11] && !flight_a_valid && !flight_b_valid && !hold_busy;
    end
  end

  // CLEAR SWEEP
  // A mark written to a word that the sweep has not reached yet would be wiped out by
  // the sweep, so the sweep stops there and reports the abort. A mark write registered on
  // port 0 at the edge that takes the command, or at the next, meets the sweep before its
  // first write and stops it there.
  logic       clearing;
  logic [9:0] clear_index;
  logic       mark_ahead;
  logic       mark_write_seen;
  logic       start_abort;

  assign mark_ahead = mark_write_valid && mark_write_word >= clear_index[8:0];
  assign start_abort = mark_write_seen || mark_write_valid;
  assign clear_word = clear_index[8:0];
  assign clear_write = clearing && !clear_index[9] && !mark_write_valid;

  // The sweep drives the port-0 controls, so a core reset clears it at an edge, never
  // between edges. Vault control's cancel comes from a flop that the core reset clears
  // between edges, so it stops the sweep at the next edge but does not gate that
  // cycle's write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end else if (clear_start) begin
      clearing <= !start_abort;
    end else if (clear_cancel || mark_ahead || clear_index[9]) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    mark_write_seen <= mark_write_valid;
    if (!clearing) begin
      clear_index <= 10'd0;
    end else if (clear_write) begin
      clear_index <= clear_index + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_finished <= 1'b0;
      clear_aborted <= 1'b0;
    end else begin
      clear_finished <= 1'b0;
      if (clear_start) begin
        clear_finished <= start_abort;
        clear_aborted <= start_abort;
      end else if (clearing) begin
        if (clear_cancel || (!clear_index[9] && mark_ahead)) begin
          clear_finished <= 1'b1;
          clear_aborted <= 1'b1;
        end else if (clear_index[9]) begin
          clear_finished <= 1'b1;
        end
      end
    end
  end

endmodule
