r63: release 5.2 rebuilt after the interface change
===================================================

The interface specification changed after release 5.2 (r62), so we rebuilt
the block from a clean clone of commit f8821b9 with ``make signoff
THREADS=8``, as r61 did, to see that the tree still gives r61's result.
Between 41dfecf and f8821b9 no RTL, bench, constraint or flow file changed,
only documents, pictures, run records and the pending rows.

The layout reached the final database in 20 minutes. Sign-off's record
check compares the run's figures with r61's (``runs/signoff.csv``), and it
passed at both grades::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN vault_engine_sg2 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The figures are r61's: setup +0.197 and +0.057 ns at grades 1 and 2, hold
+0.098 ns, 141.54 and 146.23 mW, 5.2718e+05 um2 of standard cells, and
791.6 and 1,055.7 MB/s.

The project's targets failed where r61's did, and on nothing else:

- ``make clock-report`` at both grades, on clk_core's insertion (2.682 to
  3.210 ns at ss, listed).
- ``make mutant-survivors``. ``nand_side_stage1_reset`` ended on its
  counterexample as in r61, and seven proofs passed. ``beat_full_early``
  stayed in one induction solver call, at step 1, from 20:27 to 21:49 and
  was stopped then, so it counts as failed.

The design's bench took 89 s and 77 s of sign-off's run time, with the
proofs running beside it. The DRAM spacing proof passed in 387 s.
