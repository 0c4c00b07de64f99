// Asynchronous FIFO with Gray-coded pointers and separate fetch and release of a word.
module async_fifo #(
  parameter int WIDTH = 33,
  parameter int ADDRESS_BITS = 3,
  parameter bit SEPARATE_RELEASE = 1'b1
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDRESS_BITS:0] write_count,
  output logic [ADDRESS_BITS:0] write_release_count,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_fetch,
  input  logic             read_release,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] write_count_synced;

  logic [ADDRESS_BITS:0] fetch_pointer;
  logic [ADDRESS_BITS:0] release_pointer;
  logic [ADDRESS_BITS:0] release_pointer_next;
  logic [ADDRESS_BITS:0] release_gray;
  logic [ADDRESS_BITS:0] release_gray_synced;

  // WRITE POINTER
  // The clears empty a side at a clock edge, for a reset of the other domain that reaches this
  // side through a synchronizer.
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word_data;

    clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign memory[i] = word_data;
  end

  // RELEASE POINTER INTO THE WRITE CLOCK
  for (genvar b = 0; b <= ADDRESS_BITS; b++) begin : g_release_sync
    sync_cell u_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (release_gray[b]),
      .data_out (release_gray_synced[b])
    );
  end

  always_comb begin
    for (int b = 0; b <= ADDRESS_BITS; b++) begin
      write_release_count[b] = ^(release_gray_synced >> b);
    end
  end

  assign write_count = write_pointer;

  // WRITE POINTER INTO THE READ CLOCK
  for (genvar b = 0; b <= ADDRESS_BITS; b++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_synced[b])
    );
  end

  always_comb begin
    for (int b = 0; b <= ADDRESS_BITS; b++) begin
      write_count_synced[b] = ^(write_gray_synced >> b);
    end
  end

  // READ POINTERS
  assign release_pointer_next = release_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fetch_pointer <= '0;
    end else if (read_clear) begin
      fetch_pointer <= '0;
    end else if (read_fetch) begin
      fetch_pointer <= fetch_pointer + 1'b1;
    end
  end

  // Without a separate release the fetch pointer frees each word as it is fetched.
  if (SEPARATE_RELEASE) begin : g_release
    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        release_pointer <= '0;
      end else if (read_clear) begin
        release_pointer <= '0;
      end else if (read_release) begin
        release_pointer <= release_pointer_next;
      end
    end
  end else begin : g_fetch_release
    assign release_pointer = fetch_pointer;
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      release_gray <= '0;
    end else if (read_clear) begin
      release_gray <= '0;
    end else if (read_release) begin
      release_gray <= release_pointer_next ^ (release_pointer_next >> 1);
    end
  end

  assign read_empty = fetch_pointer == write_count_synced;
  assign read_data = memory[fetch_pointer[ADDRESS_BITS-1:0]];

  // CHECKS
  // The empty reset branches keep these blocks in the asynchronous-reset form that synthesis reads.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
    end else begin
      write_overflow: assert (!(write_enable && !write_clear && write_pointer - write_release_count == (ADDRESS_BITS+1)'(DEPTH)));
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
    end else begin
      read_underflow: assert (!(read_fetch && !read_clear && read_empty));
      release_ahead: assert (!(SEPARATE_RELEASE && read_release && !read_clear && release_pointer == fetch_pointer));
    end
  end

endmodule
