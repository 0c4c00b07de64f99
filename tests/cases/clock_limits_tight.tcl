# Limits below what any tree of this block reaches, so that the clock
# report must fail on them.
set limit_insertion [dict create clk_core 1.0 clk_nand 1.0]
set limit_skew 0.05
