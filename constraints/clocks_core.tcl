# CLK_CORE
create_clock -name clk_core -period 13.333 -waveform {0 6.6665} [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
