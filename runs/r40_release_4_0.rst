r40: release 4.0 on release 3.1's tree, make signoff from a clean clone
=======================================================================

This run made release 4.0 first, at commit 460b9bf, with release 3.1's
flow. Its tree put one leaf at 3.351 ns (r39). The cause was fixed in the
tree's grouping of far runs (r41), and r42 made release 4.0 again at
commit 433e154. This record keeps what r40 measured.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 460b9bf, with an empty build folder. The layout took 7 minutes and
the whole run 41 minutes, the sign-off command and the last mutant
proof most of it. It ended with status 2 from the clock report alone,
whose insertion rows are listed. Its layout equals r39's: the clock
report's rows match to the last digit.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote release 4.0's figures to ``runs/signoff.csv``.

===========================  ===========================================
check                        result
===========================  ===========================================
lock, design, bench          pass; bench 18 of 18 items, the twelve runs
                             24.7 s together
structure                    pass, the two enable latches listed
equiv, rtl, gatesim          pass; gatesim 24 of 24
coverage                     pass, lines 99.4 %, branches 99.0 %
mutants                      25 of 30 (83 %), design bench 24 of 30;
                             control 20 of 20; open
slack                        66 of 66; setup +0.112 / +1.051 / +0.806 ns
                             (func / shift / capture, worst corner), hold
                             +0.120 / +0.121 / +0.120 ns and removal
                             +0.066 ns (ff)
clocks, electrical           pass; clock-pin slew 122 ps at tt (r38: 117)
exceptions, sdc, crossings   pass
DRC, LVS, antennas, routing  pass
IR, power                    0.075 %, 138.4 mW (97.4 mW in the SRAMs)
mutant proofs                all eight passed
===========================  ===========================================

The project's checks: floorplan, spares (294 of 294 in 21 groups, none used), reset noise (0.263 of
the supply at ff, against 0.30), the capture bench on the RTL and on the
routed netlist (CAPTURE PASS at ss and ff, no timing-check violation), the four-state reset bench, the scan shift
through every chain and the abstract check (658 pins equal) pass.
``make clock-report`` fails on its insertion rows alone::

  ss_100C_1v60  func     core  clk_core   2.821  3.351  0.530  FAIL insertion
  ss_100C_1v60  func     dfi_out -        2.867  2.923  0.056  pass
  ss_100C_1v60  shift    core  clk_shift  4.357  4.884  0.527  pass
  ss_100C_1v60  capture  core  clk_core   2.821  3.351  0.530  FAIL insertion
  tt_025C_1v80  func     core  clk_core   1.526  1.813  0.288  pass
  ff_n40C_1v95  func     core  clk_core   0.999  1.192  0.192  pass
  ss_100C_1v60  func     nand  clk_nand   1.685  2.138  0.452  pass

``scan_en`` reaches every AND-OR copy with 4.2 ns of the 10 ns lead to
spare. The latest sink and every figure worse than release 3.1's are
traced in r39's record, whose layout this run repeats.

Against release 3.1 (r38): skew at ss 0.530 against 0.541 ns, latest sink
3.351 against 3.277 ns, DFI outputs 2.867 to 2.923 against 2.842 to
2.887 ns, setup in func +0.112 against +0.231 ns, worst hold or removal
+0.066 against +0.106 ns, hold buffers 804 against 675, standard-cell area
524,510 against 523,520 um2, power 138.4 mW both. Mutants: 24 of 30 by
the design's bench against 23, control 20 of 20 against 17.

Not run here: the hold trace (``make hold-trace``) and ``make
dfi-paths``, both run on r39's identical layout, and ``make
test-bench-cases``, run on the same RTL and bench outside this run.

The hand-off views, the port figures, the pin table and the spare table
in the integration notes and the pictures in ``doc/`` came from this run
at 78be74f, and were written again from r42.
