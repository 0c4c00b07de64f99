package vault_model_pkg;

  // PAGE FORMAT
  localparam int CHANNELS = 4;
  localparam int PAGE_WORDS = 517;
  localparam int PAGE_BEATS = 1034;
  localparam int HEADER_WORDS = 3;
  localparam int DATA_WORDS = 512;
  localparam int TRAILER_WORD = 515;
  localparam int CRC_WORD = 516;
  localparam int LINES_PER_PAGE = 32;
  localparam int WORDS_PER_LINE = 8;
  localparam int PAGES_PER_REGION = 16;
  localparam int GROUP_PAGES = 4;
  localparam int PAGE_DATA_BYTES = 2048;
  localparam bit [15:0] PAGE_MAGIC = 16'h5644;
  localparam bit [7:0] KIND_DATA = 8'h01;
  localparam bit [7:0] KIND_MANIFEST = 8'h02;

  // REGISTER VALUES
  localparam bit [7:0] VERSION = 8'd4;
  localparam bit [31:0] ID_VALUE = {16'h5645, VERSION, 8'(CHANNELS)};
  localparam bit [4:0] IRQ_BITS = 5'h1F;  // implemented bits of IRQ_STATUS and IRQ_ENABLE
  localparam int TAKE_TO_IRQ = 2;         // clk_ctl edges from a report's take edge to the rise of ctl_irq
  localparam int START_EDGE = 18;         // clk_core edges from the first sample of power_fail high
  localparam int COUNT_EVENT_DELAY = 2;   // clk_core edges from registering a read beat to its counts' event

  // SEC-DED COLUMNS
  function automatic bit [511:0] build_column_codes();
    bit [511:0] codes;
    int count;
    codes = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      bit [7:0] code;
      code = value[7:0];
      if ($countones(code) == 3) begin
        codes[8*count +: 8] = code;
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      bit [7:0] code;
      code = value[7:0];
      if ($countones(code) == 5 && count < 64) begin
        codes[8*count +: 8] = code;
        count++;
      end
    end
    return codes;
  endfunction

  localparam bit [511:0] COLUMN_CODES = build_column_codes();

  function automatic bit [511:0] build_check_masks();
    bit [511:0] masks;
    masks = '0;
    for (int check = 0; check < 8; check++)
      for (int bit_index = 0; bit_index < 64; bit_index++)
        masks[64*check + bit_index] = COLUMN_CODES[8*bit_index + check];
    return masks;
  endfunction

  localparam bit [511:0] CHECK_MASKS = build_check_masks();

  typedef class vault_model;

  // PAGES
  class vault_page;
    bit [31:0] word [PAGE_WORDS];
    int channel;

    function new();
      foreach (word[i])
        word[i] = '0;
      channel = -1;
    endfunction

    function bit [7:0] kind();
      return word[0][23:16];
    endfunction

    function bit [7:0] flags();
      return word[0][31:24];
    endfunction

    function bit [15:0] region();
      return word[1][15:0];
    endfunction

    function bit [3:0] page_index();
      return word[1][19:16];
    endfunction

    function bit [31:0] seq();
      return word[2];
    endfunction

    function bit [31:0] trailer();
      return word[TRAILER_WORD];
    endfunction

    function bit [31:0] data_word(int index);
      return word[HEADER_WORDS + index];
    endfunction

    function void set_data_word(int index, bit [31:0] value);
      word[HEADER_WORDS + index] = value;
    endfunction

    function bit [63:0] line_word(int line, int position);
      return {data_word(16*line + 2*position + 1), data_word(16*line + 2*position)};
    endfunction

    function void set_line_word(int line, int position, bit [63:0] value);
      set_data_word(16*line + 2*position, value[31:0]);
      set_data_word(16*line + 2*position + 1, value[63:32]);
    endfunction

    function void set_header(bit [7:0] kind_value, bit [7:0] flag_value, bit [15:0] region_value,
                             bit [3:0] page_value, bit [31:0] seq_value);
      word[0] = {flag_value, kind_value, PAGE_MAGIC};
      word[1] = {12'd0, page_value, region_value};
      word[2] = seq_value;
    endfunction

    function bit [31:0] compute_crc();
      bit [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < CRC_WORD; i++)
        crc = vault_model::crc32_word(crc, word[i]);
      return ~crc;
    endfunction

    function void seal();
      word[CRC_WORD] = compute_crc();
    endfunction

    function bit [15:0] beat(int index);
      return index[0] ? word[index / 2][31:16] : word[index / 2][15:0];
    endfunction

    function vault_page copy();
      vault_page other;
      other = new();
      other.word = word;
      other.channel = channel;
      return other;
    endfunction

    // Index of the first differing word, or -1.
    function int compare(vault_page other);
      for (int i = 0; i < PAGE_WORDS; i++)
        if (word[i] !== other.word[i])
          return i;
      return -1;
    endfunction
  endclass

  // DRAM CONTENTS
  // Lines never written hold a fill pattern of their address, stored with good check bits.
  bit [63:0] fill_seed;
  bit [71:0] dram_store [bit [27:0]];
  bit [71:0] dram_error_mask [bit [27:0]];

  // REFERENCE MODEL
  class vault_model;

    static function bit [7:0] column_code(int bit_index);
      return COLUMN_CODES[8*bit_index +: 8];
    endfunction

    // SEC-DED ENCODE AND DECODE
    static function bit [7:0] secded_check(bit [63:0] data);
      bit [7:0] check;
      for (int c = 0; c < 8; c++)
        check[c] = ^(data & CHECK_MASKS[64*c +: 64]);
      return check;
    endfunction

    static function bit [71:0] secded_encode(bit [63:0] data);
      return {secded_check(data), data};
    endfunction

    // Outcome: 0 clean, 1 corrected, 2 uncorrectable.
    static function int secded_decode(input bit [71:0] word, output bit [63:0] data);
      bit [7:0] syndrome;
      data = word[63:0];
      syndrome = word[71:64] ^ secded_check(word[63:0]);
      if (syndrome == 8'h00)
        return 0;
      if ($countones(syndrome) == 1)
        return 1;
      for (int d = 0; d < 64; d++) begin
        if (column_code(d) == syndrome) begin
          data[d] = ~data[d];
          return 1;
        end
      end
      return 2;
    endfunction

    // CRC-32
    static function bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
      crc = crc ^ {24'd0, value};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      return crc;
    endfunction

    static function bit [31:0] crc32_word(bit [31:0] crc, bit [31:0] word);
      for (int i = 0; i < 4; i++)
        crc = crc32_byte(crc, word[8*i +: 8]);
      return crc;
    endfunction


    // DRAM CONTENTS
    static function bit [24:0] line_key(bit [15:0] region, bit [3:0] page, bit [4:0] line);
      return {region, page, line};
    endfunction

    static function bit [27:0] word_key(bit [24:0] line, int position);
      return {line, position[2:0]};
    endfunction

    static function bit [63:0] mix64(bit [63:0] value);
      value = value ^ (value >> 31);
      value = value * 64'h9E3779B97F4A7C15;
      value = value ^ (value >> 29);
      value = value * 64'hBF58476D1CE4E5B9;
      value = value ^ (value >> 32);
      return value;
    endfunction

    static function bit [63:0] fill_data(bit [27:0] key);
      return mix64({36'd0, key} ^ fill_seed);
    endfunction

    static function bit [71:0] stored_word(bit [27:0] key);
      if (dram_store.exists(key))
        return dram_store[key];
      return secded_encode(fill_data(key));
    endfunction

    static function bit [71:0] read_word(bit [27:0] key);
      if (dram_error_mask.exists(key))
        return stored_word(key) ^ dram_error_mask[key];
      return stored_word(key);
    endfunction

    static function void write_word(bit [27:0] key, bit [71:0] value);
      dram_store[key] = value;
    endfunction

    static function void reset_dram(bit [63:0] seed);
      fill_seed = seed;
      dram_store.delete();
      dram_error_mask.delete();
    endfunction

    // Decoded line as the read path delivers it, with its word outcomes.
    static function void read_line(input bit [24:0] line, output bit [63:0] data [WORDS_PER_LINE],
                                      output int corrected, output int uncorrectable);
      corrected = 0;
      uncorrectable = 0;
      for (int position = 0; position < WORDS_PER_LINE; position++) begin
        int outcome;
        outcome = secded_decode(read_word(word_key(line, position)), data[position]);
        if (outcome == 1)
          corrected++;
        if (outcome == 2)
          uncorrectable++;
      end
    endfunction

    // EXPECTED VAULT PAGES
    static function vault_page data_page(bit [15:0] region, bit [3:0] page, bit [31:0] seq);
      vault_page result;
      result = new();
      result.set_header(KIND_DATA, 8'h00, region, page, seq);
      for (int line = 0; line < LINES_PER_PAGE; line++) begin
        bit [63:0] data [WORDS_PER_LINE];
        int corrected;
        int uncorrectable;
        read_line(line_key(region, page, line[4:0]), data, corrected, uncorrectable);
        for (int position = 0; position < WORDS_PER_LINE; position++)
          result.set_line_word(line, position, data[position]);
        if (uncorrectable != 0)
          result.word[TRAILER_WORD][line] = 1'b1;
      end
      result.seal();
      return result;
    endfunction

    static function vault_page manifest_page(bit [31:0] seq_base, bit [31:0] pages, bit complete);
      vault_page result;
      result = new();
      result.set_header(KIND_MANIFEST, {7'd0, complete}, 16'd0, 4'd0, seq_base + pages);
      result.word[1] = '0;
      result.set_data_word(0, pages);
      result.set_data_word(1, seq_base);
      result.set_data_word(2, seq_base + pages - 32'd1);
      result.set_data_word(3, {30'd0, !complete, complete});
      result.seal();
      return result;
    endfunction

    // IRQ_STATUS bits set by the end of a vault
    static function bit [4:0] vault_irq(bit complete);
      return {!complete, 4'b0001};
    endfunction

    // REPORTS FROM THE CORE
    // clk_core edges from an event edge to the clk_ctl edge that takes its report
    static function int take_delay(bit event_on_ctl_edge);
      return event_on_ctl_edge ? 2 : 3;
    endfunction

    // A rst_core_n fall before the take edge drops the event, also when it comes before the
    // event edge, where the event does not occur. Within 5 ns of the take edge either outcome
    // is allowed. Returns 1 kept, 0 dropped, -1 either.
    static function int report_kept(real fall_from_take_ns);
      if (fall_from_take_ns > 5.0)
        return 1;
      if (fall_from_take_ns < -5.0)
        return 0;
      return -1;
    endfunction

    // The event and its kind cross together, so a kept vault end sets both of its bits and a
    // dropped one sets neither.
    static function bit [4:0] vault_reset_irq(bit complete, bit kept);
      return kept ? vault_irq(complete) : 5'd0;
    endfunction

    // A kept vault start clears CONTROL.ARM, and a dropped one leaves it set.
    static function bit start_reset_arm(bit kept);
      return !kept;
    endfunction

    // The corrected and uncorrectable words of one read beat share its event edge, so a fall
    // keeps both increments or neither.
    static function bit [63:0] count_reset_values(int corrected, int uncorrectable, bit kept);
      return kept ? {32'(uncorrectable), 32'(corrected)} : 64'd0;
    endfunction

    // THROUGHPUT GOAL
    // Data rate of one channel with two idle beats between pages, rounded down to 0.5 MB/s, so
    // that three idle beats fail: 197.5 MB/s at 10 ns and 263.5 MB/s at 7.5 ns.
    static function real stream_goal_mbps(real nand_period_ns);
      real two_idle;
      two_idle = 1000.0 * real'(PAGE_DATA_BYTES) / (real'(PAGE_BEATS + 2) * nand_period_ns);
      return $floor(2.0 * two_idle) / 2.0;
    endfunction

    // BUDGET
    static function bit [39:0] group_cost(bit [31:0] line_cost, bit [31:0] program_cost);
      bit [39:0] per_page;
      per_page = ({8'd0, line_cost} << 5) + {8'd0, program_cost};
      return per_page << 2;
    endfunction

    static function bit [39:0] group_need(bit [31:0] reserve, bit [31:0] line_cost, bit [31:0] program_cost);
      return {8'd0, reserve} + group_cost(line_cost, program_cost) + {8'd0, program_cost};
    endfunction

    // Groups that pass their checks out of those available, and the energy left after the manifest.
    static function int budget_groups(input bit [31:0] energy, input bit [31:0] reserve,
                                         input bit [31:0] line_cost, input bit [31:0] program_cost,
                                         input int available, output bit [31:0] energy_left);
      bit [39:0] left;
      int groups;
      left = {8'd0, energy};
      groups = 0;
      while (groups < available && left >= group_need(reserve, line_cost, program_cost)) begin
        left = left - group_cost(line_cost, program_cost);
        groups++;
      end
      left = (left >= {8'd0, program_cost}) ? left - {8'd0, program_cost} : 40'd0;
      energy_left = left[31:0];
      return groups;
    endfunction

    // Whole vault stream for a list of dumped regions in ascending order, when the walker
    // offers available_groups groups in all.
    static function void plan_vault(input int regions [$], input int available_groups, input bit [31:0] seq_base,
                                       input bit [31:0] energy, input bit [31:0] reserve,
                                       input bit [31:0] line_cost, input bit [31:0] program_cost,
                                       output vault_page pages [$], output bit [31:0] energy_left);
      int groups;
      bit [31:0] count;
      pages.delete();
      groups = budget_groups(energy, reserve, line_cost, program_cost, available_groups, energy_left);
      if (groups > 4 * regions.size())
        groups = 4 * regions.size();
      for (int group = 0; group < groups; group++) begin
        for (int slot = 0; slot < GROUP_PAGES; slot++) begin
          int index;
          index = GROUP_PAGES * group + slot;
          pages.push_back(data_page(regions[index / PAGES_PER_REGION][15:0], index[3:0], seq_base + index));
        end
      end
      count = GROUP_PAGES * groups;
      pages.push_back(manifest_page(seq_base, count, groups == available_groups));
    endfunction

    // RESTORE
    // Words that a restore writes for one line of a page.
    static function bit [71:0] restore_word(vault_page page, int line, int position);
      bit [71:0] word;
      bit [31:0] trailer;
      word = secded_encode(page.line_word(line, position));
      trailer = page.trailer();
      if (trailer[line])
        word[71:64] = word[71:64] ^ 8'h03;
      return word;
    endfunction

    static function vault_page restore_page(bit [15:0] region, bit [3:0] page, bit [31:0] seq,
                                               bit [31:0] trailer, bit [63:0] seed);
      vault_page result;
      result = new();
      result.set_header(KIND_DATA, 8'h00, region, page, seq);
      for (int i = 0; i < DATA_WORDS; i++) begin
        bit [63:0] value;
        value = mix64(seed ^ {region, page, seq[11:0], i[31:0]});
        result.set_data_word(i, value[31:0]);
      end
      result.word[TRAILER_WORD] = trailer;
      result.seal();
      return result;
    endfunction

    // DIRECTORY
    static function bit [15:0] region_of(int ram, int word, int bit_index);
      return {ram[1:0], word[8:0], bit_index[4:0]};
    endfunction

  endclass

endpackage
