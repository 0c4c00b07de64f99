r61: release 5.2
================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit 41dfecf, build folder ``/var/cache/dnvc/r61_build``. The layout is
r60's layout C, database for database (the same SRAM pin figure, 0.370 ns,
and the same clock report).

::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN vault_engine_sg2 (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
  PASS  slack        66 of 66 items passed      (both grades)
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        all: 23 of 30 by the design's own bench, 24 of 30 with the
        test-mode bench; control 20 of 20
        survivors 0, 1, 14, 15, 18 and 26

The project's checks ran in the same target. The clock report failed at
both grades only on clk_core's insertion (3.210 ns at ss in func and
capture). ``make mutant-survivors`` failed on ``nand_side_stage1_reset``,
whose proof ends on a counterexample at step 11 (mutant 14, see the
verification notes, Proofs). ``beat_full_early`` was still in induction
after 71 minutes, against 28 minutes in r58, and was stopped, so it counts
as failed. The other seven proofs passed. The DRAM
spacing proof, the capture benches on the RTL and the routed netlist, the
crossing bench at both grades, the scan flush, the hand-off views and
their checks, the floorplan and spare checks and ``make sram-pin-slew``
(0.370 ns at worst) passed. Reset noise read 0.274 of the supply at ff
(limit 0.30).

=====================================  ========================  ========================
figure                                 grade 1                   grade 2
=====================================  ========================  ========================
setup func / shift / capture, ss (ns)  +0.197 / +2.685 / +0.324  +0.057 / +1.510 / +0.057
hold (ns)                              +0.098 (func, ff)         +0.098
standard cells (um2)                   527,183                   same
power (mW)                             141.54                    146.23
IR drop                                0.075 %                   0.075 %
throughput (MB/s)                      791.6                     1,055.7
bench time (s)                         56.1                      76.0
coverage lines / branches (%)          99.6 / 99.2               99.6 / 99.2
clock-pin slew at tt (ps)              139.2                     same
=====================================  ========================  ========================

The bench took 56.1 s at grade 1 in this run, which shared the machine
with the background proofs and other work, against 19.6 s in r58.
Run again alone on the machine after r61 (``signoff run --only
design,bench``), it took 65 s and 78 s. Release 5.1's bench took 36.3 and
39.1 s in its rebuild on this machine (r59), so the new cases about double
it, and the bench is over the 40 s that the plan gives it. The longest
additions are the clk_nand reset sweeps in ``nand_resets`` and
``restore`` and the second rate vault in ``stalls``.

The integration tables (pins, port figures, spares), the pictures and
``runs/signoff.csv`` were written from this run's build in its clone and
copied to the records.
