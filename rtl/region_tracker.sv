// Region mark pipeline: read-modify-write of the dirty directory with write bypass.
module region_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MARKS
  input  logic         mark_cutoff,
  input  logic         mark_reopen,
  input  logic [15:0]  mark_region,
  input  logic         mark_valid,
  output logic         mark_accepted,

  // WALKER ACCESS
  input  logic         scan_read,
  input  logic [1:0]   scan_ram,
  input  logic [8:0]   scan_word,
  input  logic         clear_write,
  input  logic [8:0]   clear_word,
  output logic [3:0]   mark_read_busy,
  output logic         mark_write_valid,
  output logic [1:0]   mark_write_ram,
  output logic [8:0]   mark_write_word,
  output logic [127:0] directory_data,

  // DIRECTORY RAMS
  output logic [3:0]   ram_write_enable,
  output logic [8:0]   ram_write_address,
  output logic [127:0] ram_write_data,
  output logic [3:0]   ram_read_enable,
  output logic [35:0]  ram_read_address,
  input  logic [127:0] ram_read_data
);

  // CUT-OFF
  // From the walker's start until its scan is done or stopped, marks are counted and dropped. Marks
  // still in the pipeline are dropped too, so no mark holds the walker once it runs.
  logic cutoff_seen;
  logic marks_closed;

  assign marks_closed = cutoff_seen || mark_cutoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cutoff_seen <= 1'b0;
    end else if (mark_cutoff) begin
      cutoff_seen <= 1'b1;
    end else if (mark_reopen) begin
      cutoff_seen <= 1'b0;
    end
  end

  // PIN REGISTER
  logic        mark_taken;
  logic        mark1_valid;
  logic [15:0] mark1_region;
  logic        mark_clk;

  clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_valid && !marks_closed),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark1_region <= mark_region;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_taken <= 1'b0;
    end else begin
      mark_taken <= mark_valid;
    end
  end

  // The macros sample the port-0 controls at every edge, and those controls follow from
  // the valid bits of the pipeline. A core reset therefore clears the valid bits at an
  // edge, never between edges, so that a write is either made whole or not made.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark1_valid <= 1'b0;
    end else begin
      mark1_valid <= mark_valid && !marks_closed;
    end
  end

  // PORT 1, MARK AHEAD OF WALKER
  logic [1:0] mark1_ram;
  logic [8:0] mark1_word;

  assign mark1_ram = mark1_region[15:14];
  assign mark1_word = mark1_region[13:5];

  for (genvar ram = 0; ram < 4; ram++) begin : g_port1
    assign mark_read_busy[ram] = mark1_valid && mark1_ram == 2'(ram);
    assign ram_read_enable[ram] = mark_read_busy[ram] || (scan_read && scan_ram == 2'(ram));
    assign ram_read_address[9*ram +: 9] = mark_read_busy[ram] ? mark1_word : scan_word;
  end

  // ADDRESS STAGE
  logic        mark2_valid;
  logic [1:0]  mark2_ram;
  logic [8:0]  mark2_word;
  logic [31:0] mark2_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark2_valid <= 1'b0;
    end else begin
      mark2_valid <= mark1_valid && !marks_closed;
    end
  end

  always_ff @(posedge clk) begin
    mark2_ram <= mark1_ram;
    mark2_word <= mark1_word;
    mark2_mask <= 32'd1 << mark1_region[4:0];
  end

  // READ DATA REGISTERS
  // Read data is valid only after the falling edge, so it is registered next to the
  // macro and merged in the following cycle.
  logic [3:0]  read_pending;
  logic [31:0] read_word [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 4'd0;
    end else begin
      read_pending <= ram_read_enable;
    end
  end

  // These registers stand at the far end of the clock tree, beside the macros, so they
  // load on an enable rather than behind a clock gate, which would add a stage there.
  for (genvar ram = 0; ram < 4; ram++) begin : g_read
    logic [31:0] read_hold;

    always_ff @(posedge clk) begin
      if (read_pending[ram]) begin
        read_hold <= ram_read_data[32*ram +: 32];
      end
    end

    assign read_word[ram] = read_hold;
    assign directory_data[32*ram +: 32] = read_hold;
  end

  // WRITES IN FLIGHT
  // The write captured at the last edge and the one before are not yet in the word that
  // stage 3 read, so a matching write replaces the read data. A clear write matches
  // every RAM and carries zero.
  logic        recent_valid;
  logic        recent_all;
  logic [1:0]  recent_ram;
  logic [8:0]  recent_word;
  logic [31:0] recent_data;
  logic [31:0] older_data;

  // MERGE STAGE
  logic        mark3_valid;
  logic [1:0]  mark3_ram;
  logic [8:0]  mark3_word;
  logic [31:0] mark3_mask;
  logic        mark3_hit_recent;
  logic        mark3_hit_older;
  logic        hit_now;
  logic        hit_recent;

  assign hit_now = (mark3_valid && mark3_ram == mark2_ram && mark3_word == mark2_word)
                || (clear_write && clear_word == mark2_word);
  assign hit_recent = recent_valid
                   && (recent_all || recent_ram == mark2_ram)
                   && recent_word == mark2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark3_valid <= 1'b0;
    end else begin
      mark3_valid <= mark2_valid && !marks_closed;
    end
  end

  // The bypass selects take no reset, so that they always agree with the valid bit beside
  // them, also at the edge at which the reset falls.
  always_ff @(posedge clk) begin
    mark3_ram <= mark2_ram;
    mark3_word <= mark2_word;
    mark3_mask <= mark2_mask;
    mark3_hit_recent <= mark2_valid && hit_now;
    mark3_hit_older <= mark2_valid && hit_recent;
  end

  logic        bypass_valid;
  logic [31:0] bypass_data;
  logic [31:0] merged [4];

  assign bypass_valid = mark3_hit_recent || mark3_hit_older;
  assign bypass_data = mark3_hit_recent ? recent_data : older_data;

  for (genvar ram = 0; ram < 4; ram++) begin : g_merge
    assign merged[ram] = (bypass_valid ? bypass_data : read_word[ram]) | mark3_mask;
    assign ram_write_enable[ram] = (mark3_valid && mark3_ram == 2'(ram)) || clear_write;
    assign ram_write_data[32*ram +: 32] = mark3_valid ? merged[ram] : 32'd0;
  end

  assign ram_write_address = mark3_valid ? mark3_word : clear_word;

  // PORT 0 HISTORY
  logic        write_now;
  logic [31:0] write_now_data;

  assign write_now = mark3_valid || clear_write;
  assign write_now_data = mark3_valid ? merged[mark3_ram] : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    recent_all <= !mark3_valid;
    recent_ram <= mark3_ram;
    recent_word <= ram_write_address;
    recent_data <= write_now_data;
    older_data <= recent_data;
  end

  // STATUS
  assign mark_write_valid = mark3_valid;
  assign mark_write_ram = mark3_ram;
  assign mark_write_word = mark3_word;
  assign mark_accepted = mark_taken;

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      port0_shared: assert (!(mark3_valid && clear_write));
      port1_shared: assert (!(mark1_valid && scan_read && scan_ram == mark1_ram));
      closed_quiet: assert (!(cutoff_seen && (mark1_valid || mark3_valid)));
    end
  end

endmodule
