r15: release 1.0, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit fa7e04b, with an empty build folder. The run took 21 minutes; DRC
alone took 17 of them, beside the other checks. It rebuilt the last layout of r14 to the figure (worst setup
+0.099819 ns, worst hold +0.141632 ns), since the flow's inputs were the
same and the thread count was pinned.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` rather than comparing it, since the
outline and the tree moved every figure from r12.

=========================  ============================  ============================
item                       r13 (old outline)             r15
=========================  ============================  ============================
sign-off verdict           OPEN, 26 passed               OPEN, 28 passed
open checks                mutants, slack, clocks,       mutants
                           electrical
worst setup / hold         -0.003 / -0.082 ns            +0.100 / +0.142 ns
slew misses at ss          115                           0
die area                   4,316,828 um2                 5,936,472 um2 (goal passes)
starting utilization       21.6 % (62 % by the flow)     45.0 %
clk_core at ss             2.24 to 5.09 ns               2.44 to 4.68 ns
clk_nand at ss, capture    3.97 ns                       3.42 ns
cell area                  622,220 um2                   595,701 um2
power                      147.8 mW                      139.1 mW
IR drop                    0.077 %                       0.076 %
mutants                    23 of 30                      22 of 30 (control 17 of 20)
=========================  ============================  ============================

The project's own checks: the floorplan check (85 and 115 checks, none
failed), the four-state reset bench (2,295 samples of 31 control outputs),
the scan shift through all 16 chains of the routed netlist with no SRAM
port selected, the capture-pulse bench on the RTL and on the routed netlist
with SDF delays at ss and ff (two pulses at the functional period, scan_out
equal to the reference), the abstract check (658 pins equal to the layout)
and the hand-off views all passed. The clock report failed on ten rows:
clk_core insertion and skew at ss in func and capture, its skew at ff and
tt, the shift-mode skew over the clk_core registers, and the DFI window.
These stay open in the pending list.

The mutant count moved from 23 to 22 of 30 with the new draw over the
changed RTL; the mutant on ``u_nand_clock``'s shift select is new and is
caught only by the capture bench, outside the sign-off benches.

Clock wires and congestion
--------------------------

``make clock-wires`` and ``make pictures`` on r15's databases (commit
7b606cc added the scripts; the layout is fa7e04b's). Routed length against
the Manhattan distance from driver to load, for the 57 clock wires longer
than 200 um:

====================================  ===========  ===========  ===========================
wire                                  routed (um)  distance     ratio
====================================  ===========  ===========  ===========================
longest clk_core, root 6 to spine      1,956        1,613        1.21
longest clk_core, root 0 to spine      1,631        1,586        1.03
clk_shift root to the clk_core mux     2,154        1,856        1.16
worst ratio, clk_ctl repeater 4          999          673        1.48
the other 53                                                      within 15 % of the distance
====================================  ===========  ===========  ===========================

In r12 one trunk wire ran 4.6 mm for 2.2 mm of distance. Use of the met2 to
met4 tracks at global route, per section (counting the tracks that the
layer adjustments hold back as used):

==============  ======  ======  ======
section         use     worst   over
==============  ======  ======  ======
north strip     48.7%   100%    0
gap 1-2         47.1%   100%    0
gap 2-3         44.4%   100%    0
gap 3-4         56.5%   109%    18
south strip     55.4%   113%    27
centre channel  66.9%   127%    1,076
corridors       37.5%   100%    0
==============  ======  ======  ======

The router reported 1,388 gcell edges over its adjusted capacity by 1,461
tracks at the end of global routing, all with free tracks, and detailed
routing ended with 0 violations.

Both scripts were seen to fail on a bad input: ``clock_wires.tcl`` on the
unrouted tree database (``FAIL clk_core_root_0_net has no routed wire``),
and ``section_congestion.py`` on a dump without its macros.

Hold buffers per mode
---------------------

==========================================  =======  =========================
step                                        mode     hold buffers inserted
==========================================  =======  =========================
repair on the built tree (estimates)        func     1,049
hold repair, own session (estimates)        shift    7,838
hold repair, own session (estimates)        capture  84
repair after global routing                 func     257
ECO rounds on the routed database           func     9
                                            shift    237
                                            capture  3
==========================================  =======  =========================

In shift ``scan_en`` is held high, so the functional inputs of the scan
registers are deselected and the shift rounds pad only scan paths: chain
hops between registers that the clk_core tree clocks up to 2.25 ns apart
(the DFI port registers early, the rest late) need up to about 2 ns each,
which is most of the 7,838. The functional repair runs with ``scan_en``
free, so it pads the scan paths on the functional clocks too. The capture
rounds pad paths between clk_core and the clk_ctl registers, which take
clk_shift in that mode.
