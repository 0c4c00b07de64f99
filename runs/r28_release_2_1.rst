r28: release 2.1, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit f07d9b7, with an empty build folder, took 47 minutes: release 2.0's
flow to the final database (about 3.5 minutes), its checks and sign-off
run with the mutant proofs beside them, then release 2.1's synthesis,
metal change (20 seconds), checks and sign-off run.

Verdicts::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN vault_engine_eco1 (not signed off): 29 passed; open: mutants;
  not applicable: rebuilt, levels, faults, record

Release 2.0 came out equal to r25: ``record`` rewrote ``runs/signoff.csv``
with the same figures, and the change's stage gave the same database as
the development build (its DEF is byte for byte the same). ``record``
added the change's 16 figures to the file.

The change's own items::

  PASS  frozen       7 of 7 items passed
        ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  PASS  goals        6 of 6 items passed
        cells_added 3, cells_removed 0, cells_moved 0, nets_rerouted 324
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed: 23 of 30 caught

=====================================  ==============================  ==============================
item                                   release 2.0 (rebuilt in r28)    release 2.1 (r28)
=====================================  ==============================  ==============================
worst setup func / shift / capture     +0.367 / +5.637 / +1.168 ns     +0.367 / +5.637 / +1.169 ns
worst hold func / shift / capture      +0.104 / +0.032 / +0.061 ns     +0.104 / +0.032 / +0.061 ns
electrical, clocks, DRC, LVS, IR       pass                            pass
standard-cell area                     507,387 um2                     507,407 um2
routed wire                            4.238 m                         4.243 m
power on the workload                  135.42 mW                       135.43 mW
clk_ctl at ss (func)                   2.948 to 3.457 ns, 472 sinks    2.950 to 3.458 ns, 474 sinks
scan chain 13                          472 flops                       474 flops
reset nets, worst at ff                0.243 of the supply             0.243 of the supply
mutants (main bench)                   22 of 30                        23 of 30
=====================================  ==============================  ==============================

The project's checks on the change's layout (``make eco1-checks``): the
spare check with the 27 declared cells (0 faults), the four-state reset
bench on the patched RTL, the capture-pulse bench on the patched RTL, the
scan shift through all 16 chains of the final netlist (chain 13 at 474),
the hand-off views and the abstract check (658 pins), the capture pulses
on the routed netlist with SDF at ss and ff, the reset-noise check and the
pictures passed. The clock report failed on the same seven rows as release
2.0, all listed. ``make test-check-spares-eco1`` failed the spare check
on an undeclared used spare and on a removed one, as it must.
``make check-eco1-route`` failed: 182 nets besides the 52 touched had
their wires moved (listed).

The mutant proofs of release 2.0 (``make mutant-survivors``) all passed
again. Not run in r28: the estimate gap on 2.1 (the change touches no
repair margin), the cell table of 2.1 (three cells added, named in the
stage's figures), and ``make test-sim-capture-netlist`` and the other
tests of the project's checks, which ran on release 2.0 before.
