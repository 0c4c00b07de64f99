# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { speed_grade = "2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { speed_grade = "2" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { speed_grade = "2" }

# TEST MODES
# The clk_nand controller's own flops stay on clk_nand while shifting, and the
# channel streams keep their functional budget.
[[timing.clock]]
name = "clk_nand"
modes = ["shift"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "ch_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# TEST-MODE BENCH
# Capture pulses seen at the functional ports, from reset within the test-mode rules (capture) and in mid-vault
# with test_mode raised under running clocks (capture_live), and scan_en switched at the protocol's limits seen at
# the clock pins, with clk_nand at grade 2's 7.5 ns. Its chains run needs a netlist with scan inserted.
[[extra_bench]]
top = "test_clocking_tb"
files = ["tests/bench_clocks.sv", "tests/test_clocking_tb.sv"]
plusargs = ["+test=capture +nand_period_ns=7.5", "+test=capture_live +nand_period_ns=7.5", "+test=limits +nand_period_ns=7.5"]
