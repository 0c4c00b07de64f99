r29: release 2.1's change in the RTL, on release 2.0's flow
===========================================================

``make signoff THREADS=8`` on commit 039c16e, which applies release 2.1's
RTL, model and bench patches to ``rtl/``, ``model/`` and ``tb/`` and adds
the two truncated-vault runs to the design's bench runs, with release
2.0's controller, constraints and flow. It took 21 minutes. It shows that
the folded RTL passes every check that the patched copy passed, before any
clock change.

Verdict::

  SIGNOFF FAIL vault_engine (not signed off): 28 passed; failed: record;
  open: mutants; not applicable: frozen, rebuilt, levels, faults

``record`` failed only because the netlist is new: one figure left its 2 %
band (excepted endpoints 4,183 against 4,185 in r25's ``runs/signoff.csv``).
The run was not recorded, since release 3.0 was to follow.

===========================  ===================================
check                        result
===========================  ===================================
lock, design, bench          pass, bench 18 of 18 runs
coverage                     pass, lines 99.1 %, branches 98.2 %
mutants                      23 of 30 (open, as in release 2.1)
size, structure, equiv, rtl  pass
gatesim                      24 of 24
slack, electrical, clocks    pass; setup +0.327 ns at ss (func), hold +0.006 ns
DRC, LVS, antennas, IR       pass
mutant proofs                all passed (``make mutant-survivors``)
===========================  ===================================

The project's clock report failed on the rows listed for release 2.0, and
worse on this placement: clk_core 2.414 to 3.994 ns at ss (skew 1.580 ns)
with 0.522 ns of clock-path slew, against r25's 2.43 to 3.67 ns. The same
tree on a new netlist moved the latest sink by 0.33 ns, so r25's 3.67 ns
was a good placement rather than the structure's figure. The capture bench
on the routed netlist reported 50 timing-check violations at ss and 15 at
ff, all from the bench's stimulus (r30).
