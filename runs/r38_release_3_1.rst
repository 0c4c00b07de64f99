r38: release 3.1, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit bd6013c, with an empty build folder. The layout took 7 minutes and
the whole run 38 minutes, the sign-off command and the last mutant proof
most of it. It ended with status 2 from the clock report alone, whose
insertion rows are listed.
Its layout equals r37h's: the clock report's rows match to the last
digit.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote release 3.1's figures to ``runs/signoff.csv``.

===========================  ===========================================
check                        result
===========================  ===========================================
lock, design, bench          pass; bench 18 of 18 items
structure                    pass, the two enable latches listed
equiv, rtl, gatesim          pass; gatesim 24 of 24
coverage                     pass, lines 99.1 %, branches 98.2 %
mutants                      25 of 30 (83 %), main bench 23 of 30; open
slack                        66 of 66; setup +0.231 / +0.854 / +0.854 ns
                             (func / shift / capture, ss), hold +0.106 /
                             +0.106 / +0.106 ns (ff)
clocks, electrical           pass; clock-pin slew 117 ps at tt
exceptions, sdc, crossings   pass
DRC, LVS, antennas, routing  pass
IR, power                    0.075 %, 138.4 mW (97.4 mW in the SRAMs)
mutant proofs                all eight passed
===========================  ===========================================

The project's checks: floorplan, spares (294 of 294 in 21 groups, none
used), reset noise (0.243 of the supply at ff, against 0.30), the capture
bench on the RTL and on the routed netlist (CAPTURE PASS at ss and ff, no
timing-check violation), the four-state reset bench, the scan shift
through every chain and the abstract check (658 pins equal) pass. ``make
clock-report`` fails on its insertion rows alone::

  ss_100C_1v60  func     core  clk_core   2.737  3.277  0.541  FAIL insertion
  ss_100C_1v60  func     dfi_out -        2.842  2.887  0.045  pass
  ss_100C_1v60  shift    core  clk_shift  4.294  4.831  0.538  pass
  ss_100C_1v60  capture  core  clk_core   2.737  3.277  0.541  FAIL insertion
  tt_025C_1v80  func     core  clk_core   1.484  1.776  0.292  pass
  ff_n40C_1v95  func     core  clk_core   0.973  1.168  0.195  pass
  ss_100C_1v60  func     nand  clk_nand   1.750  2.221  0.471  pass

Latest clk_core sink at ss, ``u_walker.byte_busy[3]`` at 3.277 ns: pin and
port buffer 0.410, AND-OR copy 0.470, run root 0.459 (746 um), repeater
0.478 (786 um), the fork's repeater 0.462, trunk 0.370, clock gate 0.349,
leaf 0.277 ns. ``scan_en`` reaches every AND-OR copy with 3.4 ns of the
10 ns lead to spare. ``make dfi-paths`` on this layout: every DFI output
register can take 2.985 ns, and the worst output setup slack is +0.126 ns
on the flow's extraction (+0.231 ns at sign-off).

Against release 3.0 (r34): skew at ss 0.541 against 0.730 ns, the DFI
output band 0.44 against 0.73 ns below the latest sink, insertion 3.277
against 3.354 ns, worst clock-path slew 426 against 468 ps, clk_nand skew
0.471 against 0.508 ns, worst hold at ff +0.106 against +0.002 ns, hold
buffers 675 against 487, standard cells 523,520 against 524,294 um2.

The hand-off views were written from this run's database, and the port
figures, pin table and spare table of the integration notes from its
files, with the scripts of ``make port-figures``, ``make pin-table`` and
``make spare-table`` run on its build folder. The pictures are this run's.
