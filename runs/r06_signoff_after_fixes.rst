r06: make signoff after the bench fixes
=======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 646b7a9,
eight threads, after the framer and sequencer fixes for a clk_nand reset
during restore. The figures went to ``runs/signoff.csv``.

Verdict::

  SIGNOFF FAIL vault_engine (not signed off): 25 passed; failed: mutants;
  open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
  faults, record

Against r05, bench, gate simulation (all runs from three random starts and
from all ones, on the synthesized and the final netlist) and coverage now
pass. Mutants catch 21 of 30 over all modules (bar 26) and pass the control
bar; the survivors are listed in ``signoff/pending``. DRC, LVS, IR drop
(0.08 %, 1.2 mV), power (144.9 mW, an estimate), routing, equivalence,
``rtl`` and crossings pass again. The capture and four-state reset benches
passed; the scan shift simulation was added after this run and passed on its
final netlist (all sixteen chains, 472 to 559 flops).

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup, func, ss (DFI outputs)
     - -0.33 ns
     - -0.44 ns
   * - setup, capture, ss (``dfi_rddata``)
     - -2.50 ns
     - -3.55 ns
   * - hold, func, ff
     - +0.09 ns
     - +0.12 ns
   * - worst hold, shift
     - -0.75 ns
     - -0.98 ns
   * - clk_core insertion, ss func
     - 2.89 to 4.16 ns
     - 3.06 to 4.47 ns
   * - pins over the slew limit, ss
     - 724
     - 917
   * - placed cells / cell area
     - 53,419 / 572,000 um2
     - 53,994 / 575,449 um2

The timing moved only with the RTL changes, through the tree builder's
clustering; the cause is unchanged from r05. The shift-mode hold misses on
the FIFO pointer synchronizers come from the post-tree repair, which fixes
hold in func only. The capture-mode miss on ``dfi_rddata`` grew with the
0.6 ns that the clock controller's gate and muxes add before the capture
flops, against an input budget counted at the pin.
