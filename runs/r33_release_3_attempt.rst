r33: first release run of 3.0, failed
=====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 06b6dce took 40 minutes and gave the layout of r32 try f again
(the same ECO figures: setup +0.030 ns, hold +0.073 ns at ff).

Verdict::

  SIGNOFF FAIL vault_engine (not signed off): 26 passed; failed: structure,
  slack; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

- ``structure``: the two enable latches were not listed as allowed
  latches. They are listed now, with their reason.
- ``slack``: one shift-mode hold end at ff missed by 0.000123 ns
  (``config_hold[11]`` to ``base_seq[11]``). The ECO's hold rounds repaired
  ends below -0.001 ns only; the margin is now -0.0001 ns.
- ``make reset-noise`` failed: a buf_4 that a slew repair put on 227 um of
  a reset net reached 0.304 of the supply at ff against 0.30. The ECO
  rounds gave new reset-net buffers neither the triple spacing nor the
  driver size of the reset nets at global route. They do now, and a reset
  net over 100 um takes size 8 at least, since with the rounds' rerouting
  another buf_4, on 146 um, reached 0.333 in a development run.
- ``make clock-report`` failed on the rows that stay listed (below).

Everything else passed: electrical, clocks, DRC, LVS, antennas, routing,
IR (0.075 %), power (138.5 mW), equivalence, gatesim (24 of 24), the
exceptions (the four multicycle settings of the enable latches are named
as needing the project's own proof or assertion, which the capture bench's
enable check gives), and the capture bench on the routed netlist at ss and
ff with no timing-check violation. Mutants: 25 of 30 (83 %).

The clock report at ss: clk_core 2.625 to 3.349 ns, skew 0.724 ns; the DFI
output registers 2.625 to 2.778 ns, below the 0.6 ns window; at tt and ff
the skew is 0.379 and 0.245 ns. The standard-cell area (logic without
taps) is 523,095 um2.
