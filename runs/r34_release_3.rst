r34: release 3.0, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 4bf042c, with an empty build folder. A first start stopped when the
disk filled with earlier builds; those were removed and the run was
started again from nothing. It took 44 minutes, the last of them for the
slowest mutant proof, and ended with status 2 from the clock report alone.
``make test-sim-capture-netlist`` on its database failed the one-pulse,
three-pulse and open-latch netlists as it must, once its log search took
in the reference run (8eeeaf7).

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote release 3.0's figures to ``runs/signoff.csv``.

===========================  ===========================================
check                        result
===========================  ===========================================
lock, design, bench          pass; bench 18 of 18 items
structure                    pass, the two enable latches listed
equiv, rtl, gatesim          pass; gatesim 24 of 24
coverage                     pass, lines 99.1 %, branches 98.2 %
mutants                      25 of 30 (83 %), main bench 23 of 30; open
slack                        66 of 66; setup +0.082 / +0.883 / +0.883 ns
                             (func / shift / capture, ss), hold +0.067 /
                             +0.002 / +0.067 ns (ff)
clocks, electrical           pass; clock-pin slew 122 ps at tt
exceptions, sdc, crossings   pass
DRC, LVS, antennas, routing  pass
IR, power                    0.075 %, 138.5 mW (97.4 mW in the SRAMs)
mutant proofs                all eight passed
===========================  ===========================================

The project's checks: floorplan, spares (294 of 294 in 21 groups, none
used), reset noise (0.222 of the supply at ff), the capture bench on the
RTL and on the routed netlist (CAPTURE PASS at ss and ff, no timing-check
violation), the four-state reset bench, the scan shift through every
chain, the hand-off views and the abstract check (658 pins equal) pass.
``make clock-report`` fails on four rows:

::

  ss_100C_1v60  func     core  clk_core   2.624  3.354  0.730  FAIL skew,insertion
  ss_100C_1v60  func     dfi_out -        2.624  2.778  0.155  FAIL window
  ss_100C_1v60  shift    core  clk_shift  4.376  5.106  0.730  FAIL skew
  ss_100C_1v60  capture  core  clk_core   2.624  3.354  0.730  FAIL skew,insertion
  tt_025C_1v80  func     core  clk_core   1.436  1.818  0.383  pass
  ff_n40C_1v95  func     core  clk_core   0.947  1.195  0.249  pass
  ss_100C_1v60  func     nand  clk_nand   1.721  2.229  0.508  pass

Latest clk_core sink at ss, ``u_walker.byte_busy[0]`` at 3.354 ns: pin and
port buffer 0.406, AND-OR copy 0.457, run root 0.491 (927 um), repeater
0.501 (794 um), the fork's repeater 0.436, trunk 0.365, clock gate 0.347,
leaf 0.273 ns. On the same extraction every class but the DFI registers
lies at 2.75 to 3.35 ns, and the DFI output registers at 2.62 to 2.78 ns.
``scan_en`` reaches every AND-OR copy with 2.9 ns of the 10 ns lead to
spare at ss.

The data checks of the AND-OR copies, timed by the layout tool on r34's
final database with the clock report's ss extraction, with the derates, in
func (capture gives the same); 26 checks, one setup and one hold on each of
the twelve clk_core copies and on the clk_nand AND-OR, all met. The worst
of each kind::

  u_core_clock.u_clock_select.u_cell/A2   setup  required 13.38  arrival 8.30  slack 5.08 (next rising edge)
  u_core_clock.u_clock_select.u_cell/A2   hold   required  7.10  arrival 7.79  slack 0.68 (launching falling edge)
  u_nand_clock.u_clock_select.u_cell/A2   hold   required  5.15  arrival 5.67  slack 0.52 (launching falling edge)

Track use at global route per section, against release 2.0's, is in the
specification (Floorplan). Standard-cell area 524,294 um2 (open against
520,000 um2), 487 hold buffers, 4.45 m of wire. The port figures, the pin
table and the spare table in the integration notes were written from
this run's database.

Release 3.0 beats 2.1 in every clk_core figure, but not in clk_nand's skew
(0.508 against 0.458 ns) or the worst clock-path slew (468 against 429 ps),
both within their limits, and it misses the area goal that 2.1 met. The
placed-tree gate was not met (r31). So release 2.1 stays the current
release, and 3.0 stands as made.
