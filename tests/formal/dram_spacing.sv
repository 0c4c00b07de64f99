// Checks the sequencer's tFAW and WRITE to READ spacings at its DFI ports, for any inputs.
module dram_spacing (
  input logic        clk,
  input logic        rst_n,
  input logic        dram_enter,
  input logic        dram_exit,
  input logic        group_start,
  input logic [15:0] group_region,
  input logic [1:0]  group_bank,
  input logic [1:0]  group_framer,
  input logic        sequencer_abort,
  input logic        restore_page_open,
  input logic [1:0]  restore_framer,
  input logic [15:0] restore_region,
  input logic [3:0]  restore_page,
  input logic [3:0]  line_credit,
  input logic [3:0]  write_line_ready,
  input logic [19:0] write_line_index,
  input logic        read_busy
);

  // The standard's counts at clk_core, written here rather than taken from the sequencer.
  localparam int FAW_CYCLES = 20;
  localparam int WRITE_READ_CYCLES = 17;
  localparam logic [4:0] AGE_LIMIT = 5'h1F;

  logic [17:0] dfi_address;
  logic        dfi_act_n;
  logic        dfi_cs_n;

  dfi_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .dram_enter (dram_enter), .dram_exit (dram_exit), .dram_ready (), .sequencer_idle (),
    .group_start (group_start), .group_region (group_region), .group_bank (group_bank), .group_framer (group_framer),
    .sequencer_abort (sequencer_abort), .group_busy (),
    .restore_page_open (restore_page_open), .restore_framer (restore_framer), .restore_region (restore_region),
    .restore_page (restore_page),
    .line_credit (line_credit), .line_issue (), .write_line_ready (write_line_ready),
    .write_line_index (write_line_index),
    .read_busy (read_busy), .read_tag_push (), .read_tag (), .write_beat_request (), .write_beat_tag (),
    .dfi_address (dfi_address), .dfi_bank (), .dfi_bg (), .dfi_act_n (dfi_act_n), .dfi_cs_n (dfi_cs_n),
    .dfi_cke (), .dfi_odt (), .dfi_reset_n (), .dfi_wrdata_en (), .dfi_rddata_en ()
  );

  // COMMANDS AT THE PORTS
  // Address bits 16 to 14 carry RAS_n, CAS_n and WE_n.
  logic act;
  logic read;
  logic write;

  assign act = !dfi_cs_n && !dfi_act_n;
  assign read = !dfi_cs_n && dfi_act_n && dfi_address[16:14] == 3'b101;
  assign write = !dfi_cs_n && dfi_act_n && dfi_address[16:14] == 3'b100;

  // COMMAND AGES
  // act_age[k] counts the cycles since the ACT k + 1 places back, and saturates. The block holds
  // dfi_reset_n low in reset, so the DRAM starts again and so do the ages.
  logic [4:0] act_age [4];
  logic [4:0] write_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        act_age[k] <= AGE_LIMIT;
      end
      write_age <= AGE_LIMIT;
    end else begin
      if (act) begin
        act_age[0] <= 5'd1;
        for (int k = 1; k < 4; k++) begin
          act_age[k] <= act_age[k - 1] == AGE_LIMIT ? AGE_LIMIT : act_age[k - 1] + 5'd1;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (act_age[k] != AGE_LIMIT) begin
            act_age[k] <= act_age[k] + 5'd1;
          end
        end
      end

      if (write) begin
        write_age <= 5'd1;
      end else if (write_age != AGE_LIMIT) begin
        write_age <= write_age + 5'd1;
      end
    end
  end

  // RESET
  logic first_step;

  step_history u_history (.now (32'd0), .previous (), .first_step (first_step));

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // PROPERTIES
  always @* begin
    if (!first_step) begin
      four_activate_window: assert (!act || act_age[3] >= 5'(FAW_CYCLES));
      write_to_read: assert (!read || write_age >= 5'(WRITE_READ_CYCLES));
    end
  end

  // Each count is the binding one: both spacings are reached at exactly their minimum.
  always @* begin
    if (!first_step) begin
      fifth_act_at_limit: cover (act && act_age[3] == 5'(FAW_CYCLES));
      read_at_limit: cover (read && write_age == 5'(WRITE_READ_CYCLES));
    end
  end

endmodule
