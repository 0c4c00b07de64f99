r53: release 5.0
================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit 2259146, build folder ``/var/cache/dnvc/rel53_build``. The run
builds the layout once, runs the project's checks at grade 1 and the
grade-aware ones again at grade 2, and runs sign-off for
``signoff/vault_engine.toml`` and ``signoff/vault_engine_sg2.toml`` one
after the other. It differs from r52 by the ECO's contact round alone,
which routed the five nets of ``u_sequencer.gap_write[1]`` again. Every
clock, timing, area and power figure equals r52's.

::

  PASS  drc          3 of 3 items passed, 851 s
  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants
  SIGNOFF OPEN vault_engine_sg2 (not signed off): 28 passed; open: mutants

Status 2 came from ``make clock-report`` at both grades alone, whose only
failing rows are clk_core's insertion in func and capture (listed). The
nine proofs of ``make mutant-survivors`` passed, the longest
(``beat_full_early``) in 38 minutes. The run took 44 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - grade 1 (10 ns)
     - grade 2 (7.5 ns)
   * - worst setup at ss, func / shift / capture
     - +0.335 / +2.516 / +1.677 ns
     - +0.254 / +1.341 / +0.254 ns
   * - worst hold, every mode and corner
     - +0.101 ns
     - +0.101 ns
   * - clk_core at ss (one tree), skew at ss / tt / ff
     - 2.695 to 3.286 ns, 0.591 / 0.321 / 0.213 ns
     - the same
   * - clk_nand at ss, skew; shift skew core / nand / ctl
     - 2.081 to 2.554 ns, 0.473 ns; 0.575 / 0.473 / 0.479 ns
     - the same
   * - DFI output band at ss
     - 2.695 to 2.740 ns
     - the same
   * - clock-path slew at ss / clock-pin slew at tt (sign-off)
     - 455 / 141 ps
     - the same
   * - ``scan_en`` lead at u_core_clock / u_nand_clock, ss
     - 9.711 / 8.596 ns
     - the same
   * - cell area (sign-off)
     - 552,504 um2
     - the same
   * - power / IR drop
     - 142.2 mW / 0.075 %
     - 147.0 mW / 0.075 %
   * - reset noise, worst at ff
     - 0.259 of the supply
     - the same
   * - vault throughput
     - 791.6 MB/s, 197.9 per channel
     - 1,055.7 MB/s, 263.9 per channel
   * - bench time (``rtl_simulation_s``)
     - 22.4 s
     - 24.3 s
   * - coverage, lines / branches (design bench)
     - 99.4 / 99.1 %
     - 99.6 / 99.2 %
   * - mutants, all (with the test-mode bench) / control
     - 23 of 30 / 20 of 20
     - 23 of 30 / 20 of 20 (the same survivors)

The scan shift went through all 16 chains (688 shift cycles, chain 12
across clk_core and clk_nand through ``scan_lockup_12_1``), the capture
netlist bench passed at ss and ff at both grades with two clk_nand pulses
7.5 ns apart at grade 2, the floorplan check passed 89 and 139 checks, and
the spare check found 294 of 294 spare cells in place.

Not run in this run: the test-mode bench at 7.5 ns (both configurations
run it with ``clk_nand`` at 10 ns) and the netlist runs of the design's
bench at grade 2 beyond sign-off's gate simulation.

Grade 1's written-out constraints
---------------------------------

Against r45's hand-off SDC of grade 1, with the comment lines left out,
r53's differ only in names: the reference pins of the port delays, which
the constraints take from a register of each group on the built tree
(``clk_nand``'s is now ``g_channel[1].u_channel.rx_room``, a register of
release 5.0's RTL), and, in func and capture, the data checks and clock
gating settings of the four AND-OR copies ``u_cell_copy13`` to
``u_cell_copy16`` that the tree's runs added. Shift mode's file is equal.
No delay, period, uncertainty or exception value changed; the constraint
files' only edits are the grade table's reading of ``SPEED_GRADE`` and a
comment in the crossing constraints.
