# clk_ctl is divided from the same PLL as clk_core and edge-aligned with it
related_clocks = [["clk_core", "clk_ctl"]]

# The plan's ceiling is 72,000 cells, which the locked file gives as the
# planned size; a ratio of 1.0 keeps the synthesized netlist under it.
[limits]
size_ratio = 1.0

# TEST MODES
# The controllers' own flops stay on the functional clocks while shifting.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# The functional budgets also hold in the test modes, counted from the mean arrival of the clock
# that each port's flops have in that mode.
[[timing.port]]
name = "dfi_*"
modes = ["shift", "capture"]
input_ns = [1.5, 8.7]
output_ns = [-0.3, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "mark_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ctl_*"
modes = ["shift", "capture"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The tester has a quarter of the shift period on each side of the block.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

# Clocks, resets, power_fail and the test pins
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.offset]]
name = ["u_datapath.dfi_wrdata*", "u_sequencer.dfi_*", "u_datapath.port_data*", "u_datapath.port_valid*"]
reason = "DFI is timed against the clock at the block pin, and the output budget leaves its port registers at most 2.98 ns of latency at ss, which the full clk_core tree (4.1 to 4.5 ns) does not reach, so they hang two levels higher on roots of their own at about 2.5 ns, about 1.5 ns ahead of the clk_core mean; the read data passes a planned hold delay of 1.4 ns at ss"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, its largest table index, which no kit cell can drive; the project's SRAM pin slew check (make sram-pin-slew) holds them to 0.6 ns at ss on the final extraction in every mode instead"

# NETLIST
[[allow]]
what = "constant_output"
names = ["dfi_odt"]
reason = "the DRAM runs without on-die termination, so the specification ties it low"

[[allow]]
what = "constant_output"
names = ["dfi_wrdata_mask[*]"]
reason = "every write stores whole lines, so the specification ties the write mask low"

[[allow]]
what = "latch"
names = ["u_core_clock.u_enable_latch.u_cell", "u_nand_clock.u_enable_latch.u_cell"]
reason = "each fast clock controller holds its clock enable in a latch that is transparent while the functional clock is low, so that the enable reaches the AND-OR on the clock path only in the low phase (specification, Clock controller)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that crosses from one clock domain into the next passes a lockup latch at the join, transparent while the launching register's clock is low, so that the next domain takes the held bit whatever the skew between the two shift trees (specification, Scan)"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored by the specification"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# The scan outputs come first, so that no later entry takes a chain that ends on a FIFO word or pointer.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out copies the last flop of each chain and is read by the tester only at the shift rate after capture"

[[crossing]]
scheme = "static"
from = ["dfi_rddata*", "dfi_rddata_valid"]
to = ["u_datapath.port_data*", "u_datapath.port_valid*"]
modes = ["capture"]
reason = "the tester holds the DFI read data steady from the fall of scan_en until after the second capture pulse, so the capture constraints leave these inputs untimed"

[[crossing]]
scheme = "synchroniser"
from = ["power_fail"]
reason = "asynchronous level from the board, taken into clk_core by a two-flop synchronizer ahead of the filter"

[[crossing]]
scheme = "synchroniser"
from = ["capture_core", "capture_nand"]
reason = "static test selects, each sampled by its clock controller's two-flop synchronizer on the free-running functional clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_channel.u_tx_fifo.write_gray", "g_channel[*].u_channel.u_tx_fifo.release_gray", "g_channel[*].u_channel.u_rx_fifo.write_gray", "g_channel[*].u_channel.u_rx_fifo.release_gray", "g_channel[*].u_channel.tx_sent_gray"]
reason = "Gray-coded FIFO pointers and the sent-word count, one bit changing per step, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_channel.rx_release_toggle"]
reason = "page release toggle from the framer, taken into clk_nand by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_nand_reset_sync.stage2"]
reason = "the channel reset, a clk_core level taken into each channel's clk_nand half by a two-flop synchronizer that holds the receive ready low until the core half has left reset"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_channel.u_tx_fifo.g_word[*].word_data", "g_channel[*].u_channel.u_rx_fifo.g_word[*].word_data"]
reason = "FIFO words, written before the Gray write pointer moves and read only once the synchronized pointer shows them"

# rst_nand_n also enters clk_core as data, so this entry comes before the reset entry.
[[crossing]]
scheme = "synchroniser"
from = ["rst_nand_n"]
to = ["u_nand_reset_sync.stage1"]
reason = "the clk_nand reset, taken into clk_core by one two-flop synchronizer that only the clk_core reset clears. Its output, the channel reset, clears the core halves of the channel ports at a clk_core edge and is the level that vault control and the framers take, so its assertion reaches them all at the same edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n", "rst_nand_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctl_n", "rst_nand_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester drives the reset pins on clk_shift while shifting and holds them released through capture"

[[crossing]]
scheme = "other"
from = ["u_ctl_regs.*"]
modes = ["capture"]
reason = "in capture clk_shift clocks the clk_ctl flops, and it pulses only while both capture selects are low, when clk_core and clk_nand are stopped, so data between the two sides is static"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_ctl_regs.*"]
modes = ["capture"]
reason = "status into the register file, static in capture for the same reason"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session and selects clocks and reset bypasses only"

# POWER
# The power check takes its default run, the one named after the workload,
# in each configuration. Naming it here would match grade 1's run alone,
# since grade 2's name carries the clk_nand plusarg.
