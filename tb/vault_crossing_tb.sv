module vault_crossing_tb;
  import vault_tb_pkg::*;

  vault_engine_tb bench ();

  // CLK_CORE EDGES
  realtime core_edge;
  bit reported [string];

  initial
    core_edge = -1.0;

  always @(posedge bench.bus.clk_core)
    core_edge = $realtime;

  function automatic bit functional();
    return bench.bus.checks_on && bench.bus.test_mode === 1'b0 && bench.bus.scan_en === 1'b0;
  endfunction

  function automatic bit core_running();
    return bench.bus.rst_core_n === 1'b1 && bench.bus.core_edges_since_release >= 2;
  endfunction

  function automatic bit between_edges();
    return $realtime != core_edge;
  endfunction

  function automatic void crossing_fail(string nets, string source);
    if (reported.exists(nets))
      return;
    reported[nets] = 1'b1;
    bench_fail($sformatf("%s changed %0.3f ns after a clk_core edge, with %s (a crossing into clk_core logic must change only at clk_core edges)",
                         nets, $realtime - core_edge, source));
  endfunction

  function automatic string reset_pins();
    return $sformatf("rst_core_n %b rst_ctl_n %b rst_nand_n %b", bench.bus.rst_core_n, bench.bus.rst_ctl_n,
                     bench.bus.rst_nand_n);
  endfunction

  // CHANNEL RESET AND THE CHANNEL PORTS' CORE HALVES
  for (genvar k = 0; k < 4; k++) begin : g_channel
    always @(bench.dut.channel_reset[k])
      if (functional() && core_running() && between_edges())
        crossing_fail($sformatf("channel_reset[%0d]", k), reset_pins());

    always @(bench.dut.g_channel[k].tx_ready or bench.dut.g_channel[k].tx_free_count
             or bench.dut.g_channel[k].tx_sent_count or bench.dut.g_channel[k].rx_valid)
      if (functional() && core_running() && between_edges())
        crossing_fail($sformatf("the core half of channel %0d (tx_ready, tx_free_count, tx_sent_count, rx_valid)", k),
                      reset_pins());

    always @(bench.dut.g_channel[k].rx_word or bench.dut.g_channel[k].rx_last)
      if (functional() && core_running() && between_edges() && bench.dut.g_channel[k].rx_valid === 1'b1)
        crossing_fail($sformatf("rx_word or rx_last of channel %0d with rx_valid high", k), reset_pins());
  end

  // REGISTER FILE TO THE CORE
  always @(bench.dut.arm or bench.dut.energy or bench.dut.reserve or bench.dut.line_cost or bench.dut.program_cost
           or bench.dut.seq_base or bench.dut.restore_first or bench.dut.restore_count or bench.dut.restore_timeout
           or bench.dut.clear_command or bench.dut.restore_command)
    if (functional() && core_running() && between_edges())
      crossing_fail("the configuration and commands from the register file", reset_pins());

  // DIRECTORY PORT 0
  always @(bench.dut.u_tracker.ram_write_enable or bench.dut.u_tracker.ram_write_address
           or bench.dut.u_tracker.ram_write_data)
    if (functional() && between_edges())
      crossing_fail("directory port 0 (ram_write_enable, ram_write_address, ram_write_data)", reset_pins());

  // SPLIT EDGES
  // A zero-delay simulation gives every flop a change between edges at the next edge. Where a
  // change comes between edges, a real flop near its setup time can take it one edge later than
  // the rest, and that is forced here until just after the next clk_core edge.

  // The flops that start a vault take ARM as it was before the clk_ctl reset cleared it, while
  // those that take the configuration take the cleared values.
  logic arm_seen;
  logic arm_before;
  bit arm_split;

  initial begin
    arm_seen = 1'b0;
    arm_split = 1'b0;
  end

  always @(bench.dut.arm) begin
    arm_before = arm_seen;
    arm_seen = bench.dut.arm;
    if (!arm_split && functional() && core_running() && between_edges()) begin
      arm_split = 1'b1;
      force bench.dut.arm = arm_before;
      @(posedge bench.bus.clk_core);
      #0.5;
      release bench.dut.arm;
      arm_split = 1'b0;
    end
  end

  // The directory macros register the old enable and address of a write that the clk_core reset
  // cut, with the new data.
  logic [3:0] enable_seen;
  logic [3:0] enable_before;
  logic [8:0] address_seen;
  logic [8:0] address_before;
  bit directory_split;

  initial begin
    enable_seen = '0;
    address_seen = '0;
    directory_split = 1'b0;
  end

  always @(bench.dut.u_tracker.ram_write_enable or bench.dut.u_tracker.ram_write_address) begin
    enable_before = enable_seen;
    address_before = address_seen;
    enable_seen = bench.dut.u_tracker.ram_write_enable;
    address_seen = bench.dut.u_tracker.ram_write_address;
    if (!directory_split && functional() && between_edges() && enable_before != 4'd0) begin
      directory_split = 1'b1;
      force bench.dut.u_tracker.ram_write_enable = enable_before;
      force bench.dut.u_tracker.ram_write_address = address_before;
      @(posedge bench.bus.clk_core);
      #0.5;
      release bench.dut.u_tracker.ram_write_enable;
      release bench.dut.u_tracker.ram_write_address;
      directory_split = 1'b0;
    end
  end

  // Vault control's step and state take a channel reset at the edge after its rise, and the group
  // counts that rewind_load loads take it one edge later, when rewind_load has fallen again.
  logic [3:0] channel_reset_seen;
  logic [3:0] channel_reset_before;
  bit channel_split;

  initial begin
    channel_reset_seen = '0;
    channel_split = 1'b0;
  end

  always @(bench.dut.channel_reset) begin
    channel_reset_before = channel_reset_seen;
    channel_reset_seen = bench.dut.channel_reset;
    if (!channel_split && functional() && core_running() && between_edges()
        && (channel_reset_seen & ~channel_reset_before) != 4'd0) begin
      channel_split = 1'b1;
      force bench.dut.u_vault.rewind_load = 1'b0;
      @(posedge bench.bus.clk_core);
      #0.5;
      release bench.dut.u_vault.rewind_load;
      channel_split = 1'b0;
    end
  end

endmodule
