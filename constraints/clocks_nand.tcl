# CLK_NAND
create_clock -name clk_nand -period 10.0 -waveform {0 5.0} [get_ports clk_nand]
set_clock_uncertainty -setup 0.3 [get_clocks clk_nand]
set_clock_uncertainty -hold 0.05 [get_clocks clk_nand]
