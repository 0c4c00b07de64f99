r45: release 4.1, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit f1aa418, with an empty build folder, in 29 minutes. It ended with
status 2 from the clock report alone, whose insertion rows are listed. Its
final DEF equals r43's and r44's byte for byte; it differs from r44 by the
bench's restore case that meets a loaded write with a clk_nand reset.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote release 4.1's figures to ``runs/signoff.csv``.

===========================  ===========================================
check                        result
===========================  ===========================================
lock, design, bench          pass; bench 18 of 18 items, the twelve runs
                             22.2 s together
structure                    pass, the two enable latches listed
equiv, rtl, gatesim          pass; gatesim 24 of 24
coverage                     pass, lines 99.4 %, branches 99.0 %
mutants                      25 of 30 (83 %), design bench 24 of 30;
                             control 20 of 20; open; the survivors of
                             release 4.0
slack                        66 of 66; setup +0.220 (a DFI output) /
                             +1.043 / +0.952 ns (func / shift / capture),
                             hold +0.107 ns and removal +0.102 ns (ff)
clocks, electrical           pass; clock-pin slew 123 ps at tt
exceptions, sdc, crossings   pass
DRC, LVS, antennas, routing  pass
IR, power                    0.075 %, 138.1 mW (97.4 mW in the SRAMs)
goals                        197.9 MB/s per channel, die area
mutant proofs                all eight passed
===========================  ===========================================

The project's checks: floorplan, spares (294 of 294 in 21 groups, none
used), reset noise (0.258 of the supply at ff, against 0.30), the capture
bench on the RTL and on the routed netlist (CAPTURE PASS at ss and ff), the
four-state reset bench, the scan shift through every chain and the
abstract check (658 pins equal) pass. ``make clock-report`` fails on its
insertion rows alone::

  ss_100C_1v60  func     core  clk_core   2.701  3.221  0.521  FAIL insertion
  ss_100C_1v60  func     dfi_out -        2.806  2.853  0.046  pass
  ss_100C_1v60  shift    core  clk_shift  4.277  4.800  0.523  pass
  ss_100C_1v60  capture  core  clk_core   2.701  3.221  0.521  FAIL insertion
  tt_025C_1v80  func     core  clk_core   1.460  1.746  0.286  pass
  ff_n40C_1v95  func     core  clk_core   0.961  1.151  0.190  pass
  ss_100C_1v60  func     nand  clk_nand   1.843  2.314  0.471  pass

Against release 4.0 (r42), with the causes of each worse figure in r43's
record: insertion 3.221 against 3.185 ns, skew at ss 0.521 against
0.471 ns, DFI outputs 2.806 to 2.853 against 2.846 to 2.892 ns, setup in
func +0.220 against +0.124 ns, worst hold +0.107 against +0.115 ns and
removal +0.102 against +0.125 ns, hold buffers 794 against 764,
standard-cell area 522,003 against 521,685 um2, power 138.1 against
137.8 mW, ``scan_en`` lead 0.42 against 3.97 ns. Mutants and coverage
equal 4.0's.

Every check that release 4.0 passes passed, and every specification clock
figure that 4.0 meets is met, so release 4.1 is the current release. The
hand-off views, the port figures, the pin table and the spare table in the
integration notes and the pictures in ``doc/`` come from this run.
