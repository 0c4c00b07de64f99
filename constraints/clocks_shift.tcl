# CLK_SHIFT
create_clock -name clk_shift -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports clk_shift]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]
