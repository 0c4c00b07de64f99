# CLK_CORE AND CLK_NAND
# Every path between the two goes through a channel FIFO's Gray pointers, its words qualified by them, or a two-flop synchronizer.
# The bound is the shorter period, so a Gray pointer is never overtaken by its next value.
# The page-sent report does not need to see every value of the sent count, which a bit skew could hide.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_nand]
# Same bound from the nand side.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_nand] -to [get_clocks clk_core]
# The two clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_nand]
# Same from the nand side.
set_false_path -hold -from [get_clocks clk_nand] -to [get_clocks clk_core]

# POWER FAIL
# power_fail is an asynchronous level, taken into clk_core by a two-flop synchronizer.
# The zero input delay only starts its paths in the timer; the bound below is what limits them.
set_input_delay 0.0 -clock clk_core [get_ports power_fail]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports power_fail]
# No hold check applies to an asynchronous pin.
set_false_path -hold -from [get_ports power_fail]
