# CLK_CTL
# Edge-aligned with clk_core at half its rate from the same PLL, so paths between the two are timed.
create_clock -name clk_ctl -period 26.666 -waveform {0 13.333} [get_ports clk_ctl]
set_clock_uncertainty -setup 0.8 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]
