# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TEST MODES
# The clk_nand controller's own flops stay on clk_nand while shifting, and the
# channel streams keep their functional budget.
[[timing.clock]]
name = "clk_nand"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "ch_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
