module vault_dram_model (
  input  logic         sample_clk,
  input  logic         rst_core_n,
  input  logic [17:0]  dfi_address,
  input  logic [1:0]   dfi_bank,
  input  logic [1:0]   dfi_bg,
  input  logic         dfi_act_n,
  input  logic         dfi_cs_n,
  input  logic         dfi_cke,
  input  logic         dfi_odt,
  input  logic         dfi_reset_n,
  input  logic [143:0] dfi_wrdata,
  input  logic         dfi_wrdata_en,
  input  logic [17:0]  dfi_wrdata_mask,
  input  logic         dfi_rddata_en,
  output logic [143:0] dfi_rddata,
  output logic         dfi_rddata_valid
);
  import vault_model_pkg::*;
  import vault_tb_pkg::*;

  // TIMING IN CLK_CORE CYCLES
  localparam longint T_XS = 28;
  localparam longint T_MRD = 8;
  localparam longint T_MOD = 24;
  localparam longint T_RCD = 2;
  localparam longint T_RP = 2;
  localparam longint T_RAS = 3;
  localparam longint T_RC = 5;
  localparam longint T_RRD_S = 4;
  localparam longint T_RRD_L = 4;
  localparam longint T_FAW = 16;
  localparam longint T_CCD_S = 4;
  localparam longint T_CCD_L = 5;
  localparam longint T_WTR = 3;
  localparam longint T_WR = 3;
  localparam longint T_RTP = 2;
  localparam longint T_RFC = 27;
  localparam longint T_REFI = 585;
  localparam longint T_CKESR = 2;
  localparam longint STAGING_SPACING = 16;
  localparam longint NEVER = -1000000;

  // COMMAND CODES
  localparam int CMD_NONE = 0;
  localparam int CMD_ACT = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_WRITE = 3;
  localparam int CMD_PRE = 4;
  localparam int CMD_PREA = 5;
  localparam int CMD_REF = 6;
  localparam int CMD_MRS = 7;

  class line_transfer;
    bit [24:0] line;
    longint start;
    bit [71:0] word [WORDS_PER_LINE];
  endclass

  // DRAM STATE
  longint cycle;
  int reset_cycles;
  int release_cycles;
  bit cke_previous;
  bit powered;                            // CKE high after an entry
  bit bank_open [16];
  bit [13:0] bank_row [16];
  longint act_cycle [16];
  longint pre_cycle [16];
  longint read_cycle [16];
  longint write_end [16];
  longint act_history [$];
  longint last_act;
  int last_act_group;
  longint last_cas;
  int last_cas_group;
  longint last_read;
  int last_read_group;
  longint last_wrdata_end;
  longint last_ref;
  longint last_refresh;
  longint sre_cycle;
  longint cke_rise;
  longint last_mrs;
  int mrs_step;
  int last_command;
  longint framer_read [CHANNELS];
  bit [15:0] read_enable_expect;          // bit i: expected in cycle + i
  bit [15:0] write_enable_expect;
  line_transfer read_returns [$];
  line_transfer write_pending [$];
  longint return_free;
  bit refresh_reported;

  function automatic void power_off();
    for (int b = 0; b < 16; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      act_cycle[b] = NEVER;
      pre_cycle[b] = NEVER;
      read_cycle[b] = NEVER;
      write_end[b] = NEVER;
    end
    act_history.delete();
    last_act = NEVER;
    last_act_group = -1;
    last_cas = NEVER;
    last_cas_group = -1;
    last_read = NEVER;
    last_read_group = -1;
    last_wrdata_end = NEVER;
    last_ref = NEVER;
    last_refresh = NEVER;
    sre_cycle = NEVER;
    cke_rise = NEVER;
    last_mrs = NEVER;
    mrs_step = 0;
    last_command = CMD_NONE;
    for (int k = 0; k < CHANNELS; k++)
      framer_read[k] = NEVER;
    read_enable_expect = '0;
    write_enable_expect = '0;
    read_returns.delete();
    write_pending.delete();
    return_free = NEVER;
    powered = 1'b0;
    cke_previous = 1'b0;
    refresh_reported = 1'b0;
  endfunction

  function automatic void complain(string message);
    bench_fail($sformatf("DFI cycle %0d: %s", cycle, message));
  endfunction

  function automatic int bank_index();
    return {dfi_bg, dfi_bank};
  endfunction

  // Common to every command other than DES and NOP.
  function automatic void check_spacing(bit is_mrs);
    if (cycle - cke_rise < T_XS)
      complain($sformatf("command %0d cycles after CKE rose (tXS %0d)", cycle - cke_rise, T_XS));
    if (cycle - last_ref < T_RFC)
      complain($sformatf("command %0d cycles after REF (tRFC %0d)", cycle - last_ref, T_RFC));
    if (!is_mrs) begin
      if (mrs_step != 3)
        complain("command before the mode register sequence finished");
      else if (cycle - last_mrs < T_MOD)
        complain($sformatf("command %0d cycles after the last MRS (tMOD %0d)", cycle - last_mrs, T_MOD));
    end
  endfunction

  function automatic bit all_banks_ready(string what);
    bit ready;
    ready = 1'b1;
    for (int b = 0; b < 16; b++) begin
      if (bank_open[b]) begin
        complain($sformatf("%s with bank %0d open", what, b));
        ready = 1'b0;
      end else if (cycle - pre_cycle[b] < T_RP) begin
        complain($sformatf("%s %0d cycles after the precharge of bank %0d (tRP %0d)", what,
                           cycle - pre_cycle[b], b, T_RP));
        ready = 1'b0;
      end
    end
    return ready;
  endfunction

  // ACTIVATE
  function automatic void do_activate();
    int b;
    b = bank_index();
    check_spacing(1'b0);
    if (dfi_address[17:14] != 4'd0)
      complain($sformatf("ACT with row bits above 13 set (address %05h)", dfi_address));
    if (bank_open[b])
      complain($sformatf("ACT to open bank %0d", b));
    if (cycle - pre_cycle[b] < T_RP)
      complain($sformatf("ACT %0d cycles after PRE of bank %0d (tRP %0d)", cycle - pre_cycle[b], b, T_RP));
    if (cycle - act_cycle[b] < T_RC)
      complain($sformatf("ACT %0d cycles after ACT of bank %0d (tRC %0d)", cycle - act_cycle[b], b, T_RC));
    if (last_act_group == dfi_bg && cycle - last_act < T_RRD_L)
      complain($sformatf("ACT %0d cycles after ACT in the same bank group (tRRD_L %0d)", cycle - last_act, T_RRD_L));
    if (last_act_group != dfi_bg && cycle - last_act < T_RRD_S)
      complain($sformatf("ACT %0d cycles after ACT in another bank group (tRRD_S %0d)", cycle - last_act, T_RRD_S));
    if (act_history.size() >= 4 && cycle - act_history[act_history.size() - 4] < T_FAW)
      complain($sformatf("fifth ACT within %0d cycles (tFAW %0d)", cycle - act_history[act_history.size() - 4], T_FAW));
    act_history.push_back(cycle);
    if (act_history.size() > 4)
      void'(act_history.pop_front());
    bank_open[b] = 1'b1;
    bank_row[b] = dfi_address[13:0];
    act_cycle[b] = cycle;
    last_act = cycle;
    last_act_group = dfi_bg;
  endfunction

  // READ AND WRITE
  function automatic void do_column(bit is_write);
    int b;
    bit [24:0] line;
    line_transfer transfer;
    b = bank_index();
    check_spacing(1'b0);
    if (dfi_address[17] || dfi_address[13] || !dfi_address[12] || dfi_address[11] || dfi_address[10]
        || dfi_address[2:0] != 3'd0)
      complain($sformatf("%s with a bad address field (address %05h)", is_write ? "WRITE" : "READ", dfi_address));
    if (!bank_open[b])
      complain($sformatf("%s to closed bank %0d", is_write ? "WRITE" : "READ", b));
    if (cycle - act_cycle[b] < T_RCD)
      complain($sformatf("column command %0d cycles after ACT (tRCD %0d)", cycle - act_cycle[b], T_RCD));
    if (last_cas_group == dfi_bg && cycle - last_cas < T_CCD_L)
      complain($sformatf("column commands %0d cycles apart in one bank group (tCCD_L %0d)", cycle - last_cas, T_CCD_L));
    if (last_cas_group != dfi_bg && cycle - last_cas < T_CCD_S)
      complain($sformatf("column commands %0d cycles apart (tCCD_S %0d)", cycle - last_cas, T_CCD_S));
    last_cas = cycle;
    last_cas_group = dfi_bg;
    line = vault_model::line_key({bank_row[b], dfi_address[9:8]}, {dfi_bank, dfi_bg}, dfi_address[7:3]);
    transfer = new();
    transfer.line = line;

    if (!is_write) begin
      int framer;
      int latency;
      int corrected;
      int uncorrectable;
      bit [63:0] data [WORDS_PER_LINE];
      if (cycle - last_wrdata_end < T_WTR)
        complain($sformatf("READ %0d cycles after write data (tWTR %0d)", cycle - last_wrdata_end, T_WTR));
      if (last_read_group == dfi_bg && cycle - last_read < STAGING_SPACING)
        complain("consecutive READs in one bank group");
      framer = (read_seq_base + {28'd0, dfi_bank, dfi_bg}) % CHANNELS;
      if (cycle - framer_read[framer] < STAGING_SPACING)
        complain($sformatf("READs for framer %0d %0d cycles apart (staging bank takes %0d)", framer,
                           cycle - framer_read[framer], STAGING_SPACING));
      framer_read[framer] = cycle;
      read_cycle[b] = cycle;
      last_read = cycle;
      last_read_group = dfi_bg;
      read_enable_expect[5:2] = 4'hF;
      for (int position = 0; position < WORDS_PER_LINE; position++)
        transfer.word[position] = vault_model::read_word(vault_model::word_key(line, position));
      vault_model::read_line(line, data, corrected, uncorrectable);
      expected_corrected += corrected;
      expected_uncorrectable += uncorrectable;
      reads_issued++;
      latency = $urandom_range(read_latency_max, read_latency_min);
      if (read_return_bursts)
        latency = reads_issued % 8 == 1 ? read_latency_max : read_latency_min;
      transfer.start = cycle + 2 + latency;
      if (transfer.start < return_free)
        transfer.start = return_free;
      return_free = transfer.start + 4;
      read_returns.push_back(transfer);
    end else begin
      write_enable_expect[5:2] = 4'hF;
      transfer.start = cycle + 2;
      write_end[b] = cycle + 5;
      write_pending.push_back(transfer);
    end
  endfunction

  // PRECHARGE
  function automatic void do_precharge();
    bit all;
    all = dfi_address[10];
    check_spacing(1'b0);
    if ((dfi_address & ~18'h1C400) != 18'd0)
      complain($sformatf("PRE with unused address bits set (address %05h)", dfi_address));
    for (int b = 0; b < 16; b++) begin
      if ((all || b == bank_index()) && bank_open[b]) begin
        if (cycle - act_cycle[b] < T_RAS)
          complain($sformatf("PRE %0d cycles after ACT of bank %0d (tRAS %0d)", cycle - act_cycle[b], b, T_RAS));
        if (cycle - read_cycle[b] < T_RTP)
          complain($sformatf("PRE %0d cycles after READ of bank %0d (tRTP %0d)", cycle - read_cycle[b], b, T_RTP));
        if (cycle - write_end[b] < T_WR)
          complain($sformatf("PRE %0d cycles after write data of bank %0d (tWR %0d)", cycle - write_end[b], b, T_WR));
        bank_open[b] = 1'b0;
        pre_cycle[b] = cycle;
      end
    end
  endfunction

  // REFRESH AND SELF-REFRESH ENTRY
  function automatic void do_refresh(bit self_refresh);
    check_spacing(1'b0);
    if ((dfi_address & ~18'h1C000) != 18'd0)
      complain($sformatf("REF with unused address bits set (address %05h)", dfi_address));
    void'(all_banks_ready(self_refresh ? "SRE" : "REF"));
    if (self_refresh) begin
      if (last_command != CMD_PREA)
        complain("SRE not preceded by PREA");
      if (read_returns.size() != 0 || write_pending.size() != 0)
        complain("SRE with data transfers outstanding");
      sre_cycle = cycle;
      powered = 1'b0;
    end
    last_ref = cycle;
    last_refresh = cycle;
    refresh_reported = 1'b0;
  endfunction

  // MODE REGISTERS
  function automatic void do_mode_register();
    int register_number;
    bit [13:0] opcode;
    register_number = {dfi_bg[0], dfi_bank};
    opcode = dfi_address[13:0];
    check_spacing(1'b1);
    void'(all_banks_ready("MRS"));
    if (dfi_address[17] || dfi_bg[1])
      complain("MRS with unused bits set");
    if (mrs_step > 0 && cycle - last_mrs < T_MRD)
      complain($sformatf("MRS %0d cycles after MRS (tMRD %0d)", cycle - last_mrs, T_MRD));
    case (mrs_step)
      0: if (register_number != 1 || opcode != 14'h0000)
           complain($sformatf("first MRS is MR%0d %04h, expected MR1 0000", register_number, opcode));
      1: if (register_number != 0 || opcode != 14'h0004)
           complain($sformatf("second MRS is MR%0d %04h, expected MR0 0004", register_number, opcode));
      2: if (register_number != 2 || opcode != 14'h0000)
           complain($sformatf("third MRS is MR%0d %04h, expected MR2 0000", register_number, opcode));
      default: complain("MRS outside the entry sequence");
    endcase
    mrs_step++;
    last_mrs = cycle;
  endfunction

  // WRITE DATA CAPTURE
  function automatic void capture_write_data();
    line_transfer transfer;
    int beat;
    if (write_pending.size() == 0)
      return;
    transfer = write_pending[0];
    beat = int'(cycle - transfer.start);
    if (beat < 0 || beat > 3)
      return;
    transfer.word[2*beat] = dfi_wrdata[71:0];
    transfer.word[2*beat + 1] = dfi_wrdata[143:72];
    last_wrdata_end = cycle;
    if (beat == 3) begin
      dram_write record;
      record = new();
      record.line = transfer.line;
      record.time_ns = $realtime;
      for (int position = 0; position < WORDS_PER_LINE; position++) begin
        record.word[position] = transfer.word[position];
        vault_model::write_word(vault_model::word_key(transfer.line, position), transfer.word[position]);
      end
      write_log.push_back(record);
      lines_written[transfer.line[24:5]] = lines_written.exists(transfer.line[24:5])
                                           ? lines_written[transfer.line[24:5]] | (32'd1 << transfer.line[4:0])
                                           : (32'd1 << transfer.line[4:0]);
      void'(write_pending.pop_front());
    end
  endfunction

  // READ DATA RETURN
  function automatic void drive_read_data();
    bit [159:0] noise;
    noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
    dfi_rddata_valid = 1'b0;
    dfi_rddata = noise[143:0];
    if (read_returns.size() != 0 && read_returns[0].start <= cycle) begin
      int beat;
      beat = int'(cycle - read_returns[0].start);
      dfi_rddata_valid = 1'b1;
      dfi_rddata = {read_returns[0].word[2*beat + 1], read_returns[0].word[2*beat]};
      if (beat == 3)
        void'(read_returns.pop_front());
    end
  endfunction

  initial begin
    cycle = 0;
    reset_cycles = 0;
    release_cycles = 0;
    power_off();
    dfi_rddata_valid = 1'b0;
    dfi_rddata = '0;
  end

  always @(posedge sample_clk) begin
    cycle++;

    // RESET
    if (!rst_core_n) begin
      reset_cycles++;
      release_cycles = 0;
      if (dram_checks_on && reset_cycles > 1) begin
        if (dfi_cke !== 1'b0 || dfi_reset_n !== 1'b0 || dfi_cs_n !== 1'b1)
          complain($sformatf("in reset cke %b reset_n %b cs_n %b, expected 0 0 1", dfi_cke, dfi_reset_n, dfi_cs_n));
      end
      power_off();
      dfi_rddata_valid = 1'b0;
    end else if (!dram_checks_on) begin
      reset_cycles = 0;
      release_cycles++;
      power_off();
      dfi_rddata_valid = 1'b0;
    end else begin
      reset_cycles = 0;
      release_cycles++;

      // STATIC OUTPUTS
      if (release_cycles > 4) begin
        if (dfi_reset_n !== 1'b1)
          complain("dfi_reset_n low out of reset");
        if (dfi_odt !== 1'b0)
          complain("dfi_odt high");
        if (dfi_wrdata_mask !== 18'd0)
          complain("dfi_wrdata_mask not 0");
      end

      // DATA ENABLES
      read_enable_expect = read_enable_expect >> 1;
      write_enable_expect = write_enable_expect >> 1;
      if (release_cycles > 4) begin
        if (dfi_rddata_en !== read_enable_expect[0])
          complain($sformatf("dfi_rddata_en %b, expected %b", dfi_rddata_en, read_enable_expect[0]));
        if (dfi_wrdata_en !== write_enable_expect[0])
          complain($sformatf("dfi_wrdata_en %b, expected %b", dfi_wrdata_en, write_enable_expect[0]));
      end
      if (dfi_wrdata_en === 1'b1)
        capture_write_data();

      // CLOCK ENABLE
      if (dfi_cke === 1'b1 && !cke_previous) begin
        if (cycle - sre_cycle < T_CKESR)
          complain($sformatf("CKE rose %0d cycles after SRE (tCKESR %0d)", cycle - sre_cycle, T_CKESR));
        cke_rise = cycle;
        last_refresh = cycle;
        mrs_step = 0;
        powered = 1'b1;
        for (int b = 0; b < 16; b++)
          bank_open[b] = 1'b0;
      end

      // COMMANDS
      if (dfi_cke === 1'b0 && cke_previous) begin
        if (!(dfi_cs_n === 1'b0 && dfi_act_n === 1'b1 && dfi_address[16:14] === 3'b001))
          complain("CKE fell without SRE");
        else
          do_refresh(1'b1);
        last_command = CMD_REF;
      end else if (dfi_cke === 1'b1 && dfi_cs_n === 1'b0) begin
        if (dfi_act_n === 1'b0) begin
          do_activate();
          last_command = CMD_ACT;
        end else begin
          case (dfi_address[16:14])
            3'b111: ;
            3'b101: begin
              do_column(1'b0);
              last_command = CMD_READ;
            end
            3'b100: begin
              do_column(1'b1);
              last_command = CMD_WRITE;
            end
            3'b010: begin
              do_precharge();
              last_command = dfi_address[10] ? CMD_PREA : CMD_PRE;
            end
            3'b001: begin
              do_refresh(1'b0);
              last_command = CMD_REF;
            end
            3'b000: begin
              do_mode_register();
              last_command = CMD_MRS;
            end
            default: complain($sformatf("reserved command code %b", dfi_address[16:14]));
          endcase
        end
      end else if (dfi_cke !== 1'b0 && dfi_cke !== 1'b1) begin
        complain("dfi_cke unknown");
      end

      // REFRESH INTERVAL
      if (powered && dfi_cke === 1'b1 && cycle - last_refresh > T_REFI && !refresh_reported) begin
        complain($sformatf("no REF for %0d cycles (tREFI %0d)", cycle - last_refresh, T_REFI));
        refresh_reported = 1'b1;
      end

      cke_previous = (dfi_cke === 1'b1);
      drive_read_data();
    end
  end

endmodule
