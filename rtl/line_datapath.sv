// DFI data port with SEC-DED correction of read lines and SEC-DED encoding of write lines.
module line_datapath #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // DFI DATA
  input  logic [143:0]              dfi_rddata,
  input  logic                      dfi_rddata_valid,
  output logic [143:0]              dfi_wrdata,
  output logic [17:0]               dfi_wrdata_mask,

  // READ TAGS
  input  logic                      read_tag_push,
  input  logic [1:0]                read_tag,
  output logic                      read_busy,

  // LINE BEATS
  output logic                      line_beat_valid,
  output logic [127:0]              line_beat_data,
  output logic [1:0]                line_beat_index,
  output logic [1:0]                line_beat_tag,
  output logic                      line_beat_uncorrectable,
  output logic [1:0]                corrected_count_inc,
  output logic [1:0]                uncorrectable_count_inc,

  // WRITE BEATS
  input  logic                      write_beat_request,
  input  logic [1:0]                write_beat_tag,
  input  logic [128*NUM_CHANNELS-1:0] write_beat_data,
  input  logic [NUM_CHANNELS-1:0]   write_beat_poison
);

  // READ DATA PORT
  // The port flops sample every cycle. A clock gate here would sit on the shortest clock branch.
  logic         port_valid;
  logic [143:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= dfi_rddata;
  end

  // READ TAGS
  // The sequencer pushes the framer of every read it issues. The tag is popped with the line's fourth beat.
  logic [1:0] tag_entry [8];
  logic [2:0] tag_head;
  logic [2:0] tag_tail;
  logic [3:0] tag_count;
  logic [1:0] beat_count;
  logic       tag_pop;

  assign tag_pop = port_valid && beat_count == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_head <= 3'd0;
      tag_tail <= 3'd0;
      tag_count <= 4'd0;
      beat_count <= 2'd0;
    end else begin
      if (read_tag_push) begin
        tag_tail <= tag_tail + 3'd1;
      end
      if (tag_pop) begin
        tag_head <= tag_head + 3'd1;
      end
      tag_count <= tag_count + {3'd0, read_tag_push} - {3'd0, tag_pop};
      if (port_valid) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_tag_push) begin
      tag_entry[tag_tail] <= read_tag;
    end
  end

  // SYNDROME STAGE
  logic [7:0]   recomputed_low;
  logic [7:0]   recomputed_high;
  logic         syndrome_valid;
  logic [127:0] syndrome_data;
  logic [7:0]   syndrome_low;
  logic [7:0]   syndrome_high;
  logic [1:0]   syndrome_index;
  logic [1:0]   syndrome_tag;
  logic         syndrome_clk;

  secded_encode u_check_low (
    .data  (port_data[63:0]),
    .check (recomputed_low)
  );

  secded_encode u_check_high (
    .data  (port_data[135:72]),
    .check (recomputed_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= port_valid;
    end
  end

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_data <= {port_data[135:72], port_data[63:0]};
    syndrome_low <= port_data[71:64] ^ recomputed_low;
    syndrome_high <= port_data[143:136] ^ recomputed_high;
    syndrome_index <= beat_count;
    syndrome_tag <= tag_entry[tag_head];
  end

  // CORRECTION AND RELAY SOUTH
  // The corrected beat is registered once, in the relay that carries it towards the staging banks.
  logic [127:0] fixed_data;
  logic         corrected_low;
  logic         corrected_high;
  logic         uncorrectable_low;
  logic         uncorrectable_high;

  secded_correct u_correct_low (
    .data           (syndrome_data[63:0]),
    .syndrome       (syndrome_low),
    .corrected_data (fixed_data[63:0]),
    .corrected      (corrected_low),
    .uncorrectable  (uncorrectable_low)
  );

  secded_correct u_correct_high (
    .data           (syndrome_data[127:64]),
    .syndrome       (syndrome_high),
    .corrected_data (fixed_data[127:64]),
    .corrected      (corrected_high),
    .uncorrectable  (uncorrectable_high)
  );

  relay_stage #(
    .WIDTH (133)
  ) u_relay (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (syndrome_valid),
    .in_data   ({uncorrectable_low || uncorrectable_high, syndrome_tag, syndrome_index, fixed_data}),
    .out_valid (line_beat_valid),
    .out_data  ({line_beat_uncorrectable, line_beat_tag, line_beat_index, line_beat_data})
  );

  // error counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count_inc <= 2'd0;
      uncorrectable_count_inc <= 2'd0;
    end else if (syndrome_valid) begin
      corrected_count_inc <= {1'b0, corrected_low} + {1'b0, corrected_high};
      uncorrectable_count_inc <= {1'b0, uncorrectable_low} + {1'b0, uncorrectable_high};
    end else begin
      corrected_count_inc <= 2'd0;
      uncorrectable_count_inc <= 2'd0;
    end
  end

  // read activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= tag_count != 4'd0 || read_tag_push || port_valid || syndrome_valid;
    end
  end

  // WRITE PATH
  // The request is registered here and in each framer, so the framer shows the beat requested in
  // cycle r during cycle r+1. The beat is selected at the end of r+1 and encoded into the port flops
  // at the end of r+2, so it is on the pins in cycle r+3.
  logic         request_seen;
  logic [1:0]   request_tag;
  logic         select_valid;
  logic [127:0] select_data;
  logic         select_poison;
  logic         select_clk;
  logic         port_clk;
  logic [7:0]   check_low;
  logic [7:0]   check_high;
  logic [7:0]   poison_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      request_tag <= 2'd0;
      select_valid <= 1'b0;
    end else begin
      request_seen <= write_beat_request;
      request_tag <= write_beat_tag;
      select_valid <= request_seen;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (request_seen),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // framer select
  always_ff @(posedge select_clk) begin
    select_data <= write_beat_data[128*request_tag +: 128];
    select_poison <= write_beat_poison[request_tag];
  end

  // encode
  secded_encode u_encode_low (
    .data  (select_data[63:0]),
    .check (check_low)
  );

  secded_encode u_encode_high (
    .data  (select_data[127:64]),
    .check (check_high)
  );

  // A poisoned word carries a syndrome of weight two, so it reads back as uncorrectable.
  assign poison_mask = select_poison ? 8'h03 : 8'h00;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_wrdata <= 144'd0;
    end else begin
      dfi_wrdata <= {check_high ^ poison_mask, select_data[127:64], check_low ^ poison_mask, select_data[63:0]};
    end
  end

  // The mask is never used, so it is tied low like dfi_odt. A flop for it
  // fanned out to all 18 pins and was the worst DFI output path.
  assign dfi_wrdata_mask = 18'd0;

  // CHECKS
  // The empty reset branch keeps this block in the asynchronous-reset form that synthesis reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      tag_overflow: assert (!(read_tag_push && !tag_pop && tag_count == 4'd8));
      tag_underflow: assert (!(tag_pop && tag_count == 4'd0));
    end
  end

endmodule
