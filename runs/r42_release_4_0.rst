r42: release 4.0, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 433e154, with an empty build folder. The layout took 7 minutes and
the whole run 38 minutes, the sign-off command and the last mutant
proof most of it. It ended with status 2 from the clock report alone,
whose insertion rows are listed. Its layout equals r41's: the clock
report's rows match to the last digit.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote release 4.0's figures to ``runs/signoff.csv``.

===========================  ===========================================
check                        result
===========================  ===========================================
lock, design, bench          pass; bench 18 of 18 items, the twelve runs
                             30.0 s together on a machine busy with
                             another layout's checks
structure                    pass, the two enable latches listed
equiv, rtl, gatesim          pass; gatesim 24 of 24
coverage                     pass, lines 99.4 %, branches 99.0 %
mutants                      25 of 30 (83 %), design bench 24 of 30;
                             control 20 of 20; open
slack                        66 of 66; setup +0.124 / +0.925 / +0.793 ns
                             (func / shift / capture, worst corner), hold
                             +0.115 ns in every mode and removal +0.125 ns
                             (ff)
clocks, electrical           pass; clock-pin slew 121 ps at tt (r38: 117)
exceptions, sdc, crossings   pass
DRC, LVS, antennas, routing  pass
IR, power                    0.075 %, 137.8 mW (97.4 mW in the SRAMs)
mutant proofs                all eight passed
===========================  ===========================================

The project's checks: floorplan, spares (294 of 294 in 21 groups, none used), reset noise (0.236 of
the supply at ff, against 0.30), the capture bench on the RTL and on the
routed netlist (CAPTURE PASS at ss and ff, no timing-check violation), the four-state reset bench, the scan shift
through every chain and the abstract check (658 pins equal) pass. ``make
clock-report`` fails on its insertion rows alone::

  ss_100C_1v60  func     core  clk_core   2.715  3.185  0.471  FAIL insertion
  ss_100C_1v60  func     dfi_out -        2.846  2.892  0.046  pass
  ss_100C_1v60  shift    core  clk_shift  4.280  4.749  0.470  pass
  ss_100C_1v60  capture  core  clk_core   2.715  3.185  0.471  FAIL insertion
  tt_025C_1v80  func     core  clk_core   1.469  1.729  0.260  pass
  ff_n40C_1v95  func     core  clk_core   0.968  1.140  0.172  pass
  ss_100C_1v60  func     nand  clk_nand   1.686  2.137  0.451  pass

``scan_en`` reaches every AND-OR copy with 4.0 ns of the 10 ns lead to
spare. ``make dfi-paths`` on r41's identical layout: every DFI output
register can take 2.914 ns, and the worst, ``dfi_rddata_en``, drives
16.8 fF to its port buffer 55 um away.

Against release 3.1 (r38): insertion 3.185 against 3.277 ns, skew at ss
0.471 against 0.541 ns, DFI outputs 2.846 to 2.892 against 2.842 to
2.887 ns, setup in func +0.124 against +0.231 ns, worst hold +0.115
against +0.106 ns and removal +0.125 against +0.138 ns, hold buffers 764
against 675, standard-cell area 521,690 against 523,520 um2, power 137.8
against 138.4 mW. Mutants: 24 of 30 by the design's bench against 23,
control 20 of 20 against 17.

The hand-off views, the port figures, the pin table and the spare table
in the integration notes and the pictures in ``doc/`` come from this run.
