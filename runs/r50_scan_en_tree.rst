r50: a tree of its own for scan_en
==================================

Release 4.1's RTL and flow with one change: ``scan_en`` reaches the two
clock controllers through a planned tree (``flow/scan_en_tree.tcl``,
called from the clock tree step) instead of the chain that repair built.
We first rebuilt release 4.1 from commit d1ab0f8 in an empty build folder
at four threads (``make final THREADS=4``, 4.5 minutes). Its clock report
equals r45's row for row (clk_core 2.701 to 3.221 ns, ``scan_en`` lead
0.424 ns), so the r45 figures below are that rebuild's. Then, at 5ada135,
``make final THREADS=4`` ran the clock tree, route, ECO and final stages
again (4.9 minutes), followed by ``make clock-report``, sign-off's timing
group at both grades, the hand-off views, ``make sim-scan``, ``make
sim-capture-netlist`` and the checks that CI runs.

Cause
-----

The port buffer of ``scan_en`` drives about 8,900 pins: the SCE pin of
every scan register, the clock gates' test enables, a few functional
gates and, in each controller, the shift select's AND and the first stage
of the ``scan_en`` synchronizer. Repair at placement buffers that net by
fanout and load. The controllers' four pins came out as leaves deep in its
tree, behind a branch that runs from the north-east pin down to the middle
of the die (x 860, y 920 um) and back. At ss the path to ``u_core_clock``
passes 18 buffers and inverters, each driving 0.08 to 0.15 pF of scan
wire and SCE pins at 0.4 to 0.55 ns of slew::

  load_slew91775/X (buf_4)        6   0.127   0.555   0.723   1.977
  ...
  load_slew101171/X (buf_4)       6   0.083   0.369   0.629  10.896
  u_core_clock.u_shift_select.u_cell/X (and2_4)  13  0.095  0.439  0.712  11.609

Fix
---

After the clock trunks, which put each controller's shift select beside
its AND-OR copies, the script takes the four controller pins off the
repair tree and gives the port buffer exactly two loads:

- ``scan_en_scan_root`` (buf_16) beside it, which takes every other load;
  its net stays free, so the later repairs rebuffer the SCE side as before;
- a buf_8 trunk along the north strip to the controllers' column, which
  forks there into ``scan_en_core_fork`` (north, one stage) and
  ``scan_en_nand_fork`` with four repeaters down the centre channel, at
  most 600 um apart.

The port net, the trunk, both branches and their buffers are dont_touch,
because every repair step rebuffers by fanout and length and would
otherwise remake the chain. The routed path at ss::

  scan_en (in)                     1   0.050   0.394   0.275   0.275
  load_slew91771/X (buf_16)        2   0.088   0.159   0.385   0.661
  scan_en_trunk_1/X (buf_8)        2   0.080   0.212   0.321   0.982
  scan_en_nand_fork/X (buf_8)      1   0.113   0.290   0.427   1.409
  scan_en_nand_1/X (buf_8)         1   0.163   0.411   0.492   1.901
  scan_en_nand_2/X (buf_8)         1   0.125   0.321   0.542   2.443
  scan_en_nand_3/X (buf_8)         1   0.097   0.252   0.460   2.903
  scan_en_nand_4/X (buf_8)         2   0.085   0.224   0.379   3.282
  u_nand_clock.u_shift_select.u_cell/X (and2_4)  1  0.013  0.100  0.374  3.656

Clock report, ``scan_en`` rows::

  ss_100C_1v60  shift    u_core_clock scan_en at the shift selects 1.835 ns, clk_shift 2.060 ns, margin 10.225 ns  pass
  ss_100C_1v60  shift    u_nand_clock scan_en at the shift selects 3.657 ns, clk_shift 2.428 ns, margin 8.771 ns  pass
  ss_100C_1v60  capture  u_core_clock scan_en at the shift selects 1.835 ns, clk_shift 2.060 ns, margin 10.225 ns  pass
  ss_100C_1v60  capture  u_nand_clock scan_en at the shift selects 3.657 ns, clk_shift 2.428 ns, margin 8.771 ns  pass

The clock report now also takes the lead in capture, where the clk_ctl
capture pulse must find both shift selects closed. The arrivals are the
same as in shift.

Figures
-------

=================================================  ===============  ===============
figure                                             r45              r50
=================================================  ===============  ===============
``scan_en`` lead at ``u_core_clock``, ss           0.424 ns         10.225 ns
``scan_en`` lead at ``u_nand_clock``, ss           3.387 ns         8.771 ns
``scan_en`` lead at tt, core / nand                5.092 / 6.667    10.150 / 9.411
``scan_en`` lead at ff, core / nand                6.996 / 7.993    10.119 / 9.688
buffers from the pin to the AND, core / nand       18 / 15          3 / 7
clk_core at ss, skew                               2.701-3.221 ns,  2.702-3.226 ns,
                                                   0.521 ns         0.525 ns
clk_nand at ss, skew                               1.843-2.314 ns,  1.849-2.317 ns,
                                                   0.471 ns         0.468 ns
DFI output band at ss                              2.806-2.853 ns   2.808-2.848 ns
worst clock-path slew at ss                        488 ps           425 ps
setup, grade 1: func / shift / capture             +0.220 / +1.043  +0.258 / +0.538
                                                   / +0.952 ns      / +0.538 ns
hold and removal at ff, grade 1                    +0.107, +0.102   +0.116, +0.100
grade 2 setup at ss, failing endpoints (r46)       -1.427 ns, 161   -1.215 ns, 157
standard cells without taps, fill and decaps       521,092 um2      521,401 um2
repair buffers (load_slew) / hold buffers          9,323 / 794      9,473 / 718
=================================================  ===============  ===============

The r45 setup and hold figures are r45's sign-off record, the others come
from the rebuild. Setup, hold and the grade 2 figures of r50 are sign-off's
timing group (``signoff run --only timing``). The area is counted on the
final database, which gives 911 um2 less than sign-off's count for r45.

What else moved
---------------

- Shift and capture setup at grade 1 fell from about 1.0 to +0.538 ns. The
  worst path is ``u_nand_clock.pulse_enable`` to its enable latch, through
  the clock-enable gate ``_26609_``, which the placer puts at the middle of
  the die (y 1,344 um) in both layouts, 1.3 mm from the controller. Its
  repair buffers came out 0.43 ns slower on this placement. At grade 2 the
  latch borrows 0.637 ns of its 3.346 ns in shift, against 0.13 ns in r46,
  and the check passes at 0.
- clk_core insertion moved by +5 ps and the repair buffers by 150, as the
  placement around the new buffers was legalized again. The latest sink and
  its stage table are r45's.
- Grade 2 fails setup in the same four classes as r46, since this branch
  has release 4.1's RTL.

Checks
------

``make clock-report`` fails only on clk_core insertion, as in r45.
Sign-off's timing group passes at grade 1 (slack, electrical, clocks,
constraints, exceptions, sdc) and fails slack at grade 2 as above.
Sign-off's structure, equiv, placement, grid, antenna, routing, gatesim,
LVS and DRC checks pass on the final layout. ``make sim-scan`` (SCAN PASS,
16 chains) and ``make sim-capture-netlist`` (CAPTURE PASS at ss and ff, no
timing-check violation) pass on the routed netlist. The CI steps pass
(floorplan and placement checks, equivalence of the placed netlist, the
early run, and lock, design, bench and coverage). Mutants stay open at 25
of 30, as listed. Sign-off's crossings, macros, rtl, power (138.2 mW) and
IR (0.075 %) checks pass as well. Its goals check could not run in that
partial run, since it reads the bench's workload figure and the die area
from checks that were left out, so the goals are unchecked here. Each
sign-off group ran with its own output folder.

A second ``make final`` at e11deb6, whose script differs from 5ada135 in
comments alone, gave the same final DEF byte for byte.
