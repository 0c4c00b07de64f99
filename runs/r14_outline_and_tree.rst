r14: the 45 % outline and the shallower clock tree
===================================================

Layouts on the working tree between commits 09da2ee and d887157, built
with ``make final THREADS=8`` in a working build folder and checked with
``signoff run --only slack,clocks,electrical,routing,placement`` and the
clock report. They decided the outline, the tree and the DFI port changes.

Outline
-------

The synthesized netlist (29,339 cells, 323,316 um2 of standard cells and
2,276,308 um2 of SRAM) over a core of 2,108.18 x 2,739.04 um starts at
45.0 % by the floorplan step's count ("Design area 2601879 um^2 45%
utilization"), 1.299:1. The floorplan check passes on it and fails on the
r12 floorplan (62.2 %, 1.267, gaps of 121.7 and 149.3 um against 140, 150
and 250 um). Placement densities: channel south 34.5 %, gaps 3-4 18 %, every
other region under 11 %.

Global routing after repair: 30.2 % of the met1 to met4 resources in use;
the router reports 0.0 % of the die above 100 %, the tightest area at the
west mouth of gap 3-4 at 103 %, and about 1,700 gcell edges over the
capacity that its layer adjustments leave, all with free tracks (r12: up to
50,000 tracks of overflow at the channel mouths). Detailed routing and the
ECO route ended with 0 violations.

Clock tree
----------

The tree of r12 (root buffers beside the mux on fan buffers, long wires
to trunk buffers, then branch, leaf, a gate copy per ten registers, and
balance cells on every level) reached 4.0 to 4.6 ns on the placed new
outline, with 0.9 ns of balance cells on the path of the latest sink.
Three structures were tried on placement estimates before routing:

================================================  ===================
tree below the mux (estimates at ss)              clk_core latest
================================================  ===================
r12's tree on the new outline                     4.60 ns
5 cells, spines of 4 trunks (16 roots)            4.58 ns
5 cells, 8 roots, repeater past 1.3 mm            4.43 ns
5 cells, 32 roots, smaller leaves and trunks      4.58 ns
5 cells, 16 roots of at most 6 trunks, DFI apart  4.44 ns
================================================  ===================

Each clkbuf_16 stage costs 0.4 to 0.6 ns at ss with its wire (1.2 mm of
met3 is about 0.25 pF), the pulse gate and mux 1.0 ns, so five cells below
the mux reach about 4.2 ns at best; the 3.0 ns target is missed by the
stage delays, not by detours. Routed (first layout of this run):

=========================================  ==============  ==============
clock report, ss func                      r12             r14
=========================================  ==============  ==============
clk_core                                   2.24-5.09 ns    2.46-4.56 ns
clk_core in capture                        same            same
clk_nand, func / capture                   3.38 / 3.97 ns  3.27 / 3.27 ns
clk_ctl                                    3.96-4.36 ns    3.97-4.44 ns
DFI output registers                       2.65-2.71 ns    2.52-2.66 ns
=========================================  ==============  ==============

The functional clock now passes the pulse gate and mux in every mode, so
clk_nand is the same in func and capture and within its 3.5 ns limit. Long
root wires have a repeater halfway, and no trunk wire is detoured: the
longest, 1.83 mm of half-perimeter, runs straight down the channel.

Sign-off (first layout)
-----------------------

- Slack passes in all three modes at ss, ff and tt (66 of 66 items; the
  old pending row was stale). Worst setup +0.213 ns, worst hold +0.123 ns.
- Clocks passes (27 of 27, with the DFI port registers listed as clocked
  apart), clock-pin slew at tt 124 ps.
- Electrical: 40 pins over the slew limit at ss, and the port-buffer rule
  failed on 107 DFI outputs, which that layout drove straight from their
  registers. That change was reverted; the registers keep four times the
  drive behind their port buffers.

The second layout (spines of at most six trunks, buf_16 on the test and
reset pins) had 14 slew misses at ss: a port buffer on one long wire
(0.97 ns), scan wires into SCD pins (up to 1.14 ns), a spine input and
antenna diodes behind one buffer. The ECO stage saw only 4 of them on its
own extraction and may not resize port buffers; it now counts slew from
0.65 ns and may upsize port buffers. The later layouts fixed, one cause at a time:

=============================================  ===========================
layout change                                  sign-off (ss unless noted)
=============================================  ===========================
spines of at most six trunks, buf_16 on the    slack passes; 14 slew misses
test and reset pins
clk_ctl delay ahead of each root buffer,       capture hold -2.44 ns from
repeater past 1.0 mm                           clk_core to clk_ctl; 10 slew
own clk_shift roots to the three muxes, the    slack passes; 11 slew misses
clk_ctl delay ahead of the mux's A0 input
port buffers sized by their net's span, ECO    shift hold -0.08 ns at ff;
slew threshold 0.55 ns                         4 slew misses
ECO rounds per mode (func, shift, capture)     setup -1.74 ns: the DFI read
                                               delay was also put on the
                                               output dfi_rddata_en
read delay on inputs only                      slack passes; 12 slew misses
test pins free of case analysis in the ECO's   slack passes; 4 slew misses
slew measurement and repair
last ECO round for slew on a fresh extraction  slack, clocks and electrical
                                               pass
=============================================  ===========================

The capture hold miss came from the tree builder's H-tree on the clk_shift
net to the three controllers' muxes: seven cells, 3.7 ns at the clk_ctl
mux, on top of the 1.2 ns that delays clk_ctl to clk_core's mean, so in
capture the clk_ctl registers saw clk_shift 2.4 ns after the clk_core
registers saw their pulse. The ECO's slew figures missed the test pins'
nets because func mode holds those pins constant; sign-off judges them.
The last layout is the one that the release run r15 rebuilds.
