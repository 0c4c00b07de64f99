r02: trial placement on the planned floorplan
=============================================

The flow through detailed placement on the planned outline (core about
1,620 x 2,120 um, centre channel 224 um, gaps 60/80 um, corridors 15 um),
working tree after commit c0ee15a, eight threads, with the scan chain limit
raised to 700 in a scratch copy because the RTL then needed 17 chains.

- Starting utilization 42.8 % (404,035 um2 over 944,633 um2).
- Density per region 54 to 56 %, with the gaps below row 3 at 60.8 % (west)
  and 61.5 % (east), under the 65 % limit.
- Worst setup slack with ideal clocks: clk_core +0.63 ns
  (``u_budget.cost_carry``), clk_nand +0.77 ns (``ch_tx_ready[0]`` through the
  FIFO read mux to ``ch_tx_data[14]``), clk_ctl +3.09 ns, crossings +1.71 ns.
- The placed netlist was proved equal to the RTL.

Timing-driven global placement added about 14,000 buffers (+23 % of cell
area), driven by adder steps in the budget unit and restore counters that
synthesis shared behind an operand mux. Those steps were split in the RTL
afterwards. Hold, the fast corner and congestion were not examined here.
