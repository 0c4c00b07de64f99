module vault_dram_model (
  input  logic         sample_clk,
  input  var real      clk_period_ns,      // clk_core period that the bench drives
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

  // DDR4 SPACINGS
  typedef enum int {
    T_XS,
    T_MRD,
    T_MOD,
    T_RCD,
    T_RP,
    T_RAS,
    T_RAS_MAX,
    T_RC,
    T_RRD_S,
    T_RRD_L,
    T_FAW,
    T_CCD_S,
    T_CCD_L,
    T_WTR_S,
    T_WTR_L,
    T_WR,
    T_RTP,
    T_RFC,
    T_CKE,
    T_REFI,
    SPACINGS
  } spacing_t;

  localparam real TCK_MIN_NS = 8.0;       // DLL-off mode
  localparam int DLL_OFF_CL = 10;
  localparam int DLL_OFF_CWL = 9;
  localparam int BURST_CYCLES = 4;        // BL8
  localparam longint STAGING_SPACING = 16;
  localparam longint NEVER = -1000000;

  // PART FIGURES
  // 8 Gb x8 DDR4-2400U in DLL-off mode at 0 to 85 C. Each entry is the standard's nCK term and the
  // part's nanosecond term. A minimum takes the greater of the two at the bench's clock period, and
  // tRAS_MAX and tREFI are maximums.
  function automatic void part_figure(input spacing_t spacing, output string name, output int nck, output real ns);
    case (spacing)
      T_XS:      begin name = "tXS";      nck = 0;  ns = 360.0;   end  // tRFC1 + 10 ns
      T_MRD:     begin name = "tMRD";     nck = 8;  ns = 0.0;     end
      T_MOD:     begin name = "tMOD";     nck = 24; ns = 15.0;    end
      T_RCD:     begin name = "tRCD";     nck = 0;  ns = 15.0;    end
      T_RP:      begin name = "tRP";      nck = 0;  ns = 15.0;    end
      T_RAS:     begin name = "tRAS";     nck = 0;  ns = 32.0;    end
      T_RAS_MAX: begin name = "tRAS_MAX"; nck = 0;  ns = 70200.0; end  // 9 x tREFI
      T_RC:      begin name = "tRC";      nck = 0;  ns = 47.0;    end
      T_RRD_S:   begin name = "tRRD_S";   nck = 4;  ns = 3.3;     end
      T_RRD_L:   begin name = "tRRD_L";   nck = 4;  ns = 4.9;     end
      T_FAW:     begin name = "tFAW";     nck = 20; ns = 21.0;    end
      T_CCD_S:   begin name = "tCCD_S";   nck = 4;  ns = 0.0;     end
      T_CCD_L:   begin name = "tCCD_L";   nck = 5;  ns = 5.0;     end
      T_WTR_S:   begin name = "tWTR_S";   nck = 2;  ns = 2.5;     end
      T_WTR_L:   begin name = "tWTR_L";   nck = 4;  ns = 7.5;     end
      T_WR:      begin name = "tWR";      nck = 0;  ns = 15.0;    end
      T_RTP:     begin name = "tRTP";     nck = 4;  ns = 7.5;     end
      T_RFC:     begin name = "tRFC";     nck = 0;  ns = 350.0;   end
      T_CKE:     begin name = "tCKE";     nck = 3;  ns = 5.0;     end
      T_REFI:    begin name = "tREFI";    nck = 0;  ns = 7800.0;  end
      default:   begin name = "none";     nck = 0;  ns = 0.0;     end
    endcase
  endfunction

  // MODE REGISTER CODES
  localparam int MR0_CL [24] = '{9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 23, 17, 19, 21,
                                 25, 26, 27, 28, 29, 30, 31, 32};
  localparam int MR0_WR [10] = '{10, 12, 14, 16, 18, 20, 24, 22, 26, 28};  // RTP is half of WR
  localparam int MR2_CWL [8] = '{9, 10, 11, 12, 14, 16, 18, 20};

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
  longint write_cycle [16];
  bit ras_reported [16];
  longint act_history [$];
  longint group_act [4];
  longint group_cas [4];
  longint group_write [4];
  longint last_read;
  int last_read_group;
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

  // MODE REGISTER VALUES
  int cas_latency;
  int cas_write_latency;
  bit [1:0] additive_code;

  // CKE AND CLOCK
  // The fall of CKE is kept through a reset, which holds CKE low, so tCKE is checked across it.
  // tCKSRE and tCKSRX are not checked, because the bench never stops the DRAM clock.
  bit cke_level;
  longint cke_fall;
  real last_edge_ns;
  bit period_reported;

  // CYCLE COUNTS AT THE BENCH PERIOD
  real derived_period_ns;
  longint need [SPACINGS];
  longint need_ckesr;

  function automatic void derive_cycles();
    string name;
    int nck;
    real ns;
    string summary;
    derived_period_ns = clk_period_ns;
    summary = "";
    for (int index = 0; index < SPACINGS; index++) begin
      part_figure(spacing_t'(index), name, nck, ns);
      // A spacing of exactly t ns fits in t / tCK cycles, so the quotient is trimmed before the rounding.
      if (index == T_RAS_MAX || index == T_REFI)
        need[index] = longint'($floor(ns / clk_period_ns + 1.0e-6));
      else
        need[index] = longint'($ceil(ns / clk_period_ns - 1.0e-6));
      if (need[index] < nck)
        need[index] = nck;
      summary = {summary, $sformatf(" %s %0d", name, need[index])};
    end
    need_ckesr = need[T_CKE] + 1;
    bench_note($sformatf("DRAM model at tCK %0.3f ns:%s tCKESR %0d", clk_period_ns, summary, need_ckesr));
    if (clk_period_ns < TCK_MIN_NS)
      complain($sformatf("tCK: clk_core period %0.3f ns, DLL-off minimum %0.1f ns", clk_period_ns, TCK_MIN_NS));
  endfunction

  function automatic void power_off();
    for (int b = 0; b < 16; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      act_cycle[b] = NEVER;
      pre_cycle[b] = NEVER;
      read_cycle[b] = NEVER;
      write_cycle[b] = NEVER;
      ras_reported[b] = 1'b0;
    end
    act_history.delete();
    for (int g = 0; g < 4; g++) begin
      group_act[g] = NEVER;
      group_cas[g] = NEVER;
      group_write[g] = NEVER;
    end
    last_read = NEVER;
    last_read_group = -1;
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
    // The latencies only matter once the entry has written them, and a command before that fails.
    cas_latency = DLL_OFF_CL;
    cas_write_latency = DLL_OFF_CWL;
    additive_code = 2'b00;
  endfunction

  function automatic void complain(string message);
    bench_fail($sformatf("DFI cycle %0d: %s", cycle, message));
  endfunction

  function automatic bit too_soon(longint earlier, longint minimum);
    return cycle - earlier < minimum;
  endfunction

  function automatic void complain_gap(string parameter_name, string later, string earlier, longint earlier_cycle,
                                       longint minimum, string basis = "");
    complain($sformatf("%s: %s %0d cycles after %s at cycle %0d, minimum %0d%s", parameter_name, later,
                       cycle - earlier_cycle, earlier, earlier_cycle, minimum, basis));
  endfunction

  function automatic int bank_index();
    return {dfi_bg, dfi_bank};
  endfunction

  function automatic int additive_latency();
    return additive_code == 2'b00 ? 0 : cas_latency - int'(additive_code);
  endfunction

  function automatic int read_latency();
    return cas_latency + additive_latency();
  endfunction

  function automatic int write_latency();
    return cas_write_latency + additive_latency();
  endfunction

  // tWR and tWTR count from the end of the write burst, WL + 4 cycles after its WRITE.
  function automatic longint after_write(spacing_t spacing);
    return write_latency() + BURST_CYCLES + need[spacing];
  endfunction

  function automatic string write_basis(spacing_t spacing);
    return $sformatf(" (burst end WL %0d + 4, then %0d)", write_latency(), need[spacing]);
  endfunction

  // Common to every command other than DES and NOP.
  function automatic void check_spacing(string command, bit is_mrs);
    if (too_soon(cke_rise, need[T_XS]))
      complain_gap("tXS", command, "the CKE rise", cke_rise, need[T_XS]);
    if (too_soon(last_ref, need[T_RFC]))
      complain_gap("tRFC", command, "REF", last_ref, need[T_RFC]);
    if (!is_mrs) begin
      if (mrs_step != 3)
        complain($sformatf("%s before the mode register sequence finished", command));
      else if (too_soon(last_mrs, need[T_MOD]))
        complain_gap("tMOD", command, "the last MRS", last_mrs, need[T_MOD]);
    end
  endfunction

  function automatic bit all_banks_ready(string what);
    bit ready;
    ready = 1'b1;
    for (int b = 0; b < 16; b++) begin
      if (bank_open[b]) begin
        complain($sformatf("%s with bank %0d open", what, b));
        ready = 1'b0;
      end else if (too_soon(pre_cycle[b], need[T_RP])) begin
        complain_gap("tRP", what, $sformatf("the precharge of bank %0d", b), pre_cycle[b], need[T_RP]);
        ready = 1'b0;
      end
    end
    return ready;
  endfunction

  // ACTIVATE
  function automatic void do_activate();
    int b;
    b = bank_index();
    check_spacing("ACT", 1'b0);
    if (dfi_address[17:14] != 4'd0)
      complain($sformatf("ACT with row bits above 13 set (address %05h)", dfi_address));
    if (bank_open[b])
      complain($sformatf("ACT to open bank %0d", b));
    if (too_soon(pre_cycle[b], need[T_RP]))
      complain_gap("tRP", $sformatf("ACT of bank %0d", b), "its PRE", pre_cycle[b], need[T_RP]);
    if (too_soon(act_cycle[b], need[T_RC]))
      complain_gap("tRC", $sformatf("ACT of bank %0d", b), "its ACT", act_cycle[b], need[T_RC]);
    for (int g = 0; g < 4; g++) begin
      if (g == dfi_bg && too_soon(group_act[g], need[T_RRD_L]))
        complain_gap("tRRD_L", $sformatf("ACT in bank group %0d", g), "the ACT in that group", group_act[g],
                     need[T_RRD_L]);
      if (g != dfi_bg && too_soon(group_act[g], need[T_RRD_S]))
        complain_gap("tRRD_S", $sformatf("ACT in bank group %0d", dfi_bg), $sformatf("the ACT in group %0d", g),
                     group_act[g], need[T_RRD_S]);
    end
    if (act_history.size() >= 4 && too_soon(act_history[act_history.size() - 4], need[T_FAW]))
      complain_gap("tFAW", "fifth ACT", "the first", act_history[act_history.size() - 4], need[T_FAW]);
    act_history.push_back(cycle);
    if (act_history.size() > 4)
      void'(act_history.pop_front());
    bank_open[b] = 1'b1;
    bank_row[b] = dfi_address[13:0];
    act_cycle[b] = cycle;
    ras_reported[b] = 1'b0;
    group_act[dfi_bg] = cycle;
  endfunction

  // READ AND WRITE
  function automatic void do_column(bit is_write);
    int b;
    string command;
    bit [24:0] line;
    line_transfer transfer;
    b = bank_index();
    command = is_write ? "WRITE" : "READ";
    check_spacing(command, 1'b0);
    if (dfi_address[17] || dfi_address[13] || !dfi_address[12] || dfi_address[11] || dfi_address[10]
        || dfi_address[2:0] != 3'd0)
      complain($sformatf("%s with a bad address field (address %05h)", command, dfi_address));
    if (!bank_open[b])
      complain($sformatf("%s to closed bank %0d", command, b));
    if (too_soon(act_cycle[b], need[T_RCD]))
      complain_gap("tRCD", $sformatf("%s of bank %0d", command, b), "its ACT", act_cycle[b], need[T_RCD]);
    for (int g = 0; g < 4; g++) begin
      if (g == dfi_bg && too_soon(group_cas[g], need[T_CCD_L]))
        complain_gap("tCCD_L", $sformatf("%s in bank group %0d", command, g), "the column command in that group",
                     group_cas[g], need[T_CCD_L]);
      if (g != dfi_bg && too_soon(group_cas[g], need[T_CCD_S]))
        complain_gap("tCCD_S", $sformatf("%s in bank group %0d", command, dfi_bg),
                     $sformatf("the column command in group %0d", g), group_cas[g], need[T_CCD_S]);
    end
    group_cas[dfi_bg] = cycle;
    line = vault_model::line_key({bank_row[b], dfi_address[9:8]}, {dfi_bank, dfi_bg}, dfi_address[7:3]);
    transfer = new();
    transfer.line = line;

    if (!is_write) begin
      int framer;
      int latency;
      int corrected;
      int uncorrectable;
      bit [63:0] data [WORDS_PER_LINE];
      for (int g = 0; g < 4; g++) begin
        spacing_t spacing;
        spacing = g == dfi_bg ? T_WTR_L : T_WTR_S;
        if (too_soon(group_write[g], after_write(spacing)))
          complain_gap(g == dfi_bg ? "tWTR_L" : "tWTR_S", $sformatf("READ in bank group %0d", dfi_bg),
                       $sformatf("the WRITE in group %0d", g), group_write[g], after_write(spacing),
                       write_basis(spacing));
      end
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
      longint read_to_write;
      read_to_write = read_latency() + BURST_CYCLES - write_latency() + 2;
      if (too_soon(last_read, read_to_write))
        complain_gap("tRTW", $sformatf("WRITE of bank %0d", b), "READ", last_read, read_to_write,
                     $sformatf(" (RL %0d + 4 - WL %0d + 2)", read_latency(), write_latency()));
      write_enable_expect[5:2] = 4'hF;
      transfer.start = cycle + 2;
      write_cycle[b] = cycle;
      group_write[dfi_bg] = cycle;
      write_pending.push_back(transfer);
    end
  endfunction

  // PRECHARGE
  function automatic void do_precharge();
    bit all;
    string command;
    all = dfi_address[10];
    command = all ? "PREA" : "PRE";
    check_spacing(command, 1'b0);
    if ((dfi_address & ~18'h1C400) != 18'd0)
      complain($sformatf("PRE with unused address bits set (address %05h)", dfi_address));
    for (int b = 0; b < 16; b++) begin
      if ((all || b == bank_index()) && bank_open[b]) begin
        if (too_soon(act_cycle[b], need[T_RAS]))
          complain_gap("tRAS", $sformatf("%s of bank %0d", command, b), "its ACT", act_cycle[b], need[T_RAS]);
        if (too_soon(read_cycle[b], need[T_RTP]))
          complain_gap("tRTP", $sformatf("%s of bank %0d", command, b), "its READ", read_cycle[b], need[T_RTP]);
        if (too_soon(write_cycle[b], after_write(T_WR)))
          complain_gap("tWR", $sformatf("%s of bank %0d", command, b), "its WRITE", write_cycle[b],
                       after_write(T_WR), write_basis(T_WR));
        bank_open[b] = 1'b0;
        pre_cycle[b] = cycle;
      end
    end
  endfunction

  // REFRESH AND SELF-REFRESH ENTRY
  function automatic void do_refresh(bit self_refresh);
    check_spacing(self_refresh ? "SRE" : "REF", 1'b0);
    if ((dfi_address & ~18'h1C000) != 18'd0)
      complain($sformatf("REF with unused address bits set (address %05h)", dfi_address));
    void'(all_banks_ready(self_refresh ? "SRE" : "REF"));
    if (self_refresh) begin
      if (last_command != CMD_PREA)
        complain("SRE not preceded by PREA");
      if (read_returns.size() != 0 || write_pending.size() != 0)
        complain("SRE with data transfers outstanding");
      if (too_soon(cke_rise, need[T_CKE]))
        complain_gap("tCKE", "CKE fall with SRE", "the CKE rise", cke_rise, need[T_CKE]);
      sre_cycle = cycle;
      powered = 1'b0;
    end
    last_ref = cycle;
    last_refresh = cycle;
    refresh_reported = 1'b0;
  endfunction

  // MODE REGISTERS
  // Only the fields that DLL-off mode fixes are decoded here. The opcode check of the entry sequence
  // holds every other bit. MR3 to MR6 are never written, so their settings cannot be seen at the ports.
  function automatic void check_mr0(bit [13:0] opcode);
    bit [4:0] cl_code;
    bit [3:0] wr_code;
    if (opcode[1:0] != 2'b00)
      complain($sformatf("MR0 burst length (A1:A0) %b, BL8 needs 00", opcode[1:0]));
    cl_code = {opcode[12], opcode[6:4], opcode[2]};
    cas_latency = cl_code < 5'd24 ? MR0_CL[cl_code] : 0;
    if (cas_latency != DLL_OFF_CL)
      complain($sformatf("MR0 CL (A12, A6:A4, A2) %0d, DLL-off mode needs CL %0d", cas_latency, DLL_OFF_CL));
    wr_code = {opcode[13], opcode[11:9]};
    if (wr_code > 4'd9)
      complain($sformatf("MR0 WR and RTP (A13, A11:A9) reserved code %b", wr_code));
    else begin
      if (MR0_WR[wr_code] < need[T_WR])
        complain($sformatf("MR0 WR (A13, A11:A9) %0d nCK, below tWR %0d", MR0_WR[wr_code], need[T_WR]));
      if (MR0_WR[wr_code] / 2 < need[T_RTP])
        complain($sformatf("MR0 RTP (A13, A11:A9) %0d nCK, below tRTP %0d", MR0_WR[wr_code] / 2, need[T_RTP]));
    end
  endfunction

  function automatic void check_mr1(bit [13:0] opcode);
    if (opcode[0] != 1'b0)
      complain("MR1 DLL enable (A0) 1, DLL-off mode needs 0");
    additive_code = opcode[4:3];
    if (opcode[4:3] != 2'b00)
      complain($sformatf("MR1 AL (A4:A3) %b, additive latency must be off", opcode[4:3]));
    if (opcode[10:8] != 3'b000)
      complain($sformatf("MR1 RTT_NOM (A10:A8) %b, termination must be off", opcode[10:8]));
  endfunction

  function automatic void check_mr2(bit [13:0] opcode);
    cas_write_latency = MR2_CWL[opcode[5:3]];
    if (cas_write_latency != DLL_OFF_CWL)
      complain($sformatf("MR2 CWL (A5:A3) %0d, DLL-off mode needs CWL %0d", cas_write_latency, DLL_OFF_CWL));
    if (opcode[7:6] != 2'b00)
      complain($sformatf("MR2 self-refresh mode (A7:A6) %b, 0 to 85 C needs manual normal range 00", opcode[7:6]));
    if (opcode[10:9] != 2'b00)
      complain($sformatf("MR2 RTT_WR (A10:A9) %b, termination must be off", opcode[10:9]));
    if (opcode[12] != 1'b0)
      complain("MR2 write CRC (A12) 1, must be off");
  endfunction

  function automatic void do_mode_register();
    int register_number;
    bit [13:0] opcode;
    register_number = {dfi_bg[0], dfi_bank};
    opcode = dfi_address[13:0];
    check_spacing("MRS", 1'b1);
    void'(all_banks_ready("MRS"));
    if (dfi_address[17] || dfi_bg[1])
      complain("MRS with unused bits set");
    if (mrs_step > 0 && too_soon(last_mrs, need[T_MRD]))
      complain_gap("tMRD", "MRS", "MRS", last_mrs, need[T_MRD]);
    case (register_number)
      0: check_mr0(opcode);
      1: check_mr1(opcode);
      2: check_mr2(opcode);
      default: ;
    endcase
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
    cke_level = 1'b0;
    cke_fall = NEVER;
    last_edge_ns = -1.0;
    period_reported = 1'b0;
    derived_period_ns = 0.0;
    dfi_rddata_valid = 1'b0;
    dfi_rddata = '0;
  end

  always @(posedge sample_clk) begin
    cycle++;

    // CLOCK PERIOD
    if (clk_period_ns != derived_period_ns)
      derive_cycles();
    if (dram_checks_on && last_edge_ns >= 0.0 && !period_reported
        && ($realtime - last_edge_ns < clk_period_ns - 0.001 || $realtime - last_edge_ns > clk_period_ns + 0.001)) begin
      complain($sformatf("tCK: clock edges %0.3f ns apart, the counts are for %0.3f ns", $realtime - last_edge_ns,
                         clk_period_ns));
      period_reported = 1'b1;
    end
    last_edge_ns = $realtime;
    if (dfi_cke !== 1'b1 && cke_level)
      cke_fall = cycle;
    cke_level = (dfi_cke === 1'b1);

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
        if (too_soon(sre_cycle, need_ckesr))
          complain_gap("tCKESR", "CKE rise", "SRE", sre_cycle, need_ckesr, $sformatf(" (tCKE %0d + 1)", need[T_CKE]));
        if (too_soon(cke_fall, need[T_CKE]))
          complain_gap("tCKE", "CKE rise", "the CKE fall", cke_fall, need[T_CKE]);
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

      // MAXIMUMS
      if (powered && dfi_cke === 1'b1 && cycle - last_refresh > need[T_REFI] && !refresh_reported) begin
        complain($sformatf("tREFI: no REF for %0d cycles since cycle %0d, maximum %0d", cycle - last_refresh,
                           last_refresh, need[T_REFI]));
        refresh_reported = 1'b1;
      end
      for (int b = 0; b < 16; b++) begin
        if (bank_open[b] && cycle - act_cycle[b] > need[T_RAS_MAX] && !ras_reported[b]) begin
          complain($sformatf("tRAS_MAX: bank %0d open for %0d cycles since its ACT at cycle %0d, maximum %0d", b,
                             cycle - act_cycle[b], act_cycle[b], need[T_RAS_MAX]));
          ras_reported[b] = 1'b1;
        end
      end

      cke_previous = (dfi_cke === 1'b1);
      drive_read_data();
    end
  end

endmodule
