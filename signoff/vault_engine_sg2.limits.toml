kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# CLOCKS
# Speed grade 2: clk_nand at 133 MHz, the next NV-DDR2 timing mode. The
# other clocks are grade 1's.
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk_nand"
modes = ["func", "capture"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_shift"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
# The channel streams keep grade 1's 40% of the clk_nand period.
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [1.5, 8.7]
output_ns = [-0.3, 8.7]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "mark_*"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# THROUGHPUT
# At most two idle beats per 1,034-beat page at 7.5 ns: 263.58 MB/s with
# two, 263.32 with three, 264.09 with none.
[[goal]]
figure = "vault_mbps_per_channel"
value = "bench_vault_mbps / bench_channels"
min = 263.5

# OUTLINE
# One layout serves both grades, so the outline is grade 1's.
[[goal]]
figure = "die_area_um2"
min = 5700000
max = 6300000
