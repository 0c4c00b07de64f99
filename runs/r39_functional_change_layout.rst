r39: release 4.0's RTL on release 3.1's flow
=============================================

The RTL of commit 7aa27dd (the vault's done event as two one-hot bits, ID
3) laid out with release 3.1's floorplan, constraints and flow at eight
threads: ``make clock-estimate``, then ``make final`` and ``make
clock-report``, then sign-off's layout checks alone (``signoff run
--only structure,equiv,placement,antenna,electrical,parasitics,corners,
grid,slack,power,macros,exceptions,constrained,clocks,sdc,rtl,routing,ir``,
every one passed). DRC and LVS were left to the release run. The layout
took 7 minutes. The merged bench of commit 0a24321 then ran in
``signoff run --only lock,design,bench,coverage,mutants`` (below).

Synthesis gave 30,070 cells and 329,765 um2, 141 cells and 367 um2 more
than release 3.1 (29,929 cells). The change itself is three report
flops and a few gates; the rest is the synthesis result moving around
them.

Placed gate
-----------

``make clock-estimate`` after the balance, func at ss::

  dfi_output            172    2.678    2.721    0.044
  dfi_input             145    2.693    2.706    0.013
  north_registers      6459    2.744    3.178    0.434
  tracker_walker        359    2.769    3.103    0.335
  latest clk_core sink g_channel[2].u_channel.u_tx_fifo.g_word[0].word_data[6] at 3.178 ns

Against the specification's gate before routing:

=================================================  =========  ============  =========
figure                                             gate       r37h (3.1)    r39
=================================================  =========  ============  =========
DFI output spread                                  <= 0.10    0.039         0.044
DFI output band's top                              <= 2.78    2.742         2.721
DFI output band below the latest sink              <= 0.47    0.410         0.500
DFI input band below the latest sink               <= 0.47    0.478         0.485
latest sink                                                   3.112         3.178
=================================================  =========  ============  =========

The spread and the top pass. Both bands miss the 0.47 ns bound, the
output band by 0.030 ns and the input band by 0.015 ns, because the latest
sink moved up by 0.066 ns (traced below) while the subtrees stay at their
set arrival of 2.72 ns. The layout went on to routing anyway, to see
whether routing kept the bands inside the 0.6 ns window, which the bound
protects: routed, the output band lies 0.484 ns and the input band
0.506 ns below the latest sink, and the window at ss is 0.530 ns. That
departure from the gate is listed.

Routed figures against release 3.1
----------------------------------

=====================================  =================  =================
figure                                 r38 (3.1)          r39
=====================================  =================  =================
clk_core at ss                         2.737 to 3.277 ns  2.821 to 3.351 ns
clk_core skew, ss / tt / ff            0.541 / 0.292 /    0.530 / 0.288 /
                                       0.195 ns           0.192 ns
DFI output registers at ss             2.842 to 2.887 ns  2.867 to 2.923 ns
shift skew, core / nand / ctl          0.538 / 0.471 /    0.527 / 0.452 /
                                       0.428 ns           0.536 ns
clk_nand at ss                         1.750 to 2.221 ns  1.685 to 2.138 ns
clock-path slew at ss                  426 ps             477 ps
clock-pin slew at tt                   118 ps             110 ps
setup, func at ss                      +0.231 ns          +0.112 ns
hold at ff (removal)                   +0.106 (+0.138)    +0.120 (+0.066)
global route, over adjusted capacity   709 tracks         2,855 tracks
global route, tightest spot            106 %              109 %
router's violations                    0                  0
hold buffers                           675                804
standard-cell area                     523,520 um2        524,510 um2
power                                  138.4 mW           138.4 mW
=====================================  =================  =================

Every clock figure that release 3.1 meets is met. Worse figures and their
causes:

- **Insertion, 3.351 ns.** One leaf is late: the 16 registers of word 0
  of channel 2's outbound FIFO sit at 3.346 to 3.351 ns, and every other
  sink at 3.277 ns or earlier. The registers stand where release 3.1 put
  them (the mean positions of the four channels' FIFO words
  moved by 35 um at most), but the tree's clustering is drawn again
  from the new placement. Their trunk now lies 1.44 mm below the root, so it is a far
  item, and it shares a run with a second far trunk 434 um away. The
  run's fork repeater drives both (0.421 ns, 114 fF), and the trunk
  gathers six leaves over 317 um (0.343 ns). Stage table at ss: pin and
  port buffer 0.443, AND-OR copy 0.489, run root 0.496 (821 um), repeater
  0.499 (773 um), fork 0.431, trunk 0.344, clock gate 0.351, leaf 0.297
  ns.
- **Removal at ff, +0.066 ns.** The core-side reset of channel 2 to its
  inbound FIFO pointers, whose clock sits behind the same late spine.
- **Setup, +0.112 ns.** The DFI output ``dfi_address[2]``. Its register
  has 14.9 fF on its output, a load 31 um away, and reaches its port
  buffer 0.800 ns after the clock at ss (r38's worst, 0.770 ns), and the
  output band sits 0.036 ns later. ``make dfi-paths``: every DFI output
  register can take 2.948 ns of clock latency (r38: 2.985 ns).
- **Hold buffers, 804.** ``make hold-trace`` against r38: the hold rounds
  after routing add 135 buffers in func (r38: 53), and the control
  registers' endpoints take 121 (r38: 86). The budget unit's 42 went.
- **Area, +990 um2.** 367 um2 is the synthesized change, the rest the
  129 more hold buffers and 193 more repair buffers.
- **Congestion.** The first global route stopped at 2,855 tracks over
  the flow's adjusted capacity (r38: 709), every edge with free tracks
  left, and its tightest spot, in the centre channel at (1118, 1670) um,
  at 109 % of what detailed routing can fill (r38: 106 %, 0.1 % of the die
  above 100 % against 0.4 %). Wire length rose from 5.45 to 5.48 m. The
  router ended with no violation, and sign-off's routing check passes.
- **Clock-path slew, 477 ps.** Run 27's root drives 1,418 um of routed
  wire to its single repeater 1,175 um away (r38: 1,253 um), within the
  0.5 ns limit.

No step was changed for these: each follows from the placement and the
tree drawn again around a netlist that moved by 141 cells, and each stays
within its limit. The 3.0 ns insertion target stays listed.

Bench and mutants
-----------------

On the merged bench (the reset sweeps, the test-mode cases and the
restore cases for the control survivors): bench 18 of 18, 26.3 s for the
twelve runs on a machine busy with a layout, vault throughput 791.6 MB/s,
coverage 99.4 % of lines and 99.0 % of branches. Mutants:

====================================  ==========  ==========
count                                 r38 (3.1)   r39
====================================  ==========  ==========
all, design's bench alone             23 of 30    24 of 30
all, with the test-mode bench         25 of 30    25 of 30
control, design's bench alone         17 of 20    20 of 20
====================================  ==========  ==========

The draw is release 3.1's, mutant for mutant. Mutant 7 (the clk_nand
pulse enable's condition inverted) is now caught by the design's
``stalls`` run. Mutant 13 (the shift select's ``test_mode`` input stuck at
0) is caught only by the test-mode bench's ``limits`` run, as the design
review's G5 expects. The all-module check stays open at 24 of 30 against
26.
