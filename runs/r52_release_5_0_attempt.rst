r52: first release run of 5.0
=============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit 784aff5, build folder ``/var/cache/dnvc/rel50_build``. The layout
equals the one measured during the work on the same commit's flow, figure
for figure (clk_core 2.695 to 3.286 ns at ss in both).

Both configurations ended SIGNOFF FAIL on one check each, besides the open
mutant check:

::

  FAIL  drc          3 of 4 items passed, 923 s
    fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
    at (1019.25, 2144.97) in vault_engine, (1019.25, 2144.80) in vault_engine
  SIGNOFF FAIL vault_engine (not signed off): 27 passed; failed: drc; open: mutants
  SIGNOFF FAIL vault_engine_sg2 (not signed off): 27 passed; failed: drc; open: mutants

Every other check passed at both grades, timing included (setup +0.335 ns
at grade 1 and +0.254 ns at grade 2, hold +0.101 ns).

Cause
-----

The router landed a contact (``L1M1_PR`` at 1019.31, 2144.89) on the
SET_B pin of ``u_sequencer.gap_write[1]`` (sdfstp_1, R0), a pin of the
reset net ``net97503``, which carries the reset nets' spacing rule. The
cell's own contact for that pin lies at 1019.100 to 1019.270, so the two
overlapped by 0.045 um and the deck saw one contact 0.295 um long. The
router's own check does not look inside the cell, and release 4.1's layout
never met the case.

Fix
---

The ECO stage gains a last round, ``contacts``, which takes a list of
cells with their own contact in the cell's frame (``ECO_CONTACT_BLOCKS``
in the Makefile), puts an obstruction on the contact layer over that
contact and routes the cell's nets again. On the same flow it routed the
five nets of that cell again and removed the router contact (commit
2259146). The release run was made again from a clean clone (r53).

``make cell-sources`` also failed, on nine cells that fitted no class:
the scan lockup latch and the ``scan_en`` tree's eight buffers. The
classes were added in f13ee65. ``make clock-report`` failed at both
grades only on the listed clk_core insertion rows.
