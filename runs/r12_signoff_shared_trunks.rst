r12: make signoff with the shared-trunk tree
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit b93e794. The figures went to ``runs/signoff.csv``.

Verdict::

  SIGNOFF FAIL vault_engine (not signed off): 24 passed; failed:
  crossings, clocks; open: mutants, slack, electrical

The ECO stage found 72 pins over the slew limit and 5 over their load
limit at ss, upsized 22 drivers, and again left 15 shorts at the corner of
the east row-3 SRAM, so its round was not written and the router's own
result went on (``eco/figures.txt``: "after: not written").

Failures by class:

- crossings: in capture the 145 DFI read-data inputs are false, so the
  crossing check saw them as asynchronous inputs with no scheme. They are
  now listed as static in capture; ``signoff run --only crossings`` on this
  layout with the new entry passed (16 of 16).
- clocks: every port-skew item passed, with the 317 DFI port registers
  listed as clocked apart for pin timing; the clock-pin slew at typical
  was 150.86 ps on 4 of 8,713 pins (limit 150), registers of one
  staging-bank clock gate. Listed in the pending list.
- slack: DFI output setup -0.003 ns on one pin (-0.44 ns in r06 and r09);
  removal -0.08 ns at tt on 20 FIFO pointer registers behind the channel-1
  core-side reset synchronizer; hold -0.02 ns at ff on 9 FIFO scan paths.
  Capture and shift otherwise pass.
- electrical: 115 pins over the slew limit and 5 over their load limit at
  ss, on nets that the router detoured round the channel.

Clock report (ss, func)::

  core  clk_core  7275  2.236  5.089  2.853  FAIL skew,insertion
  nand  clk_nand   968  3.037  3.383  0.345  pass
  ctl   clk_ctl    472  3.956  4.356  0.400  pass
  dfi_out          172  2.645  2.710  0.064  FAIL window

clk_core's lowest latencies are the DFI port registers (2.2 to 2.8 ns);
the rest of the domain lies between 3.8 and 5.1 ns. The tree was balanced
to 4.17 ns on the estimates; the latest sinks sit behind trunk wires that
the router took round the channel (one 4.6 mm long for 2.2 mm of
distance), where 0.8 ns was lost. clk_nand reaches 3.97 ns in capture
against 3.5 ns.

Passed: lock, design, size, bench (16 runs), structure, grid, antenna,
placement, macros, equivalence, parasitics, corners, coverage,
constrained, exceptions, sdc, power (147.8 mW, estimate), rtl, routing,
gate simulation, IR drop (0.077 %, 1.23 mV), LVS, DRC, goals (197.9 MB/s
per channel). The capture-pulse, four-state reset and scan shift benches
passed (16 chains, 647 shift cycles) and the hand-off views were written.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r09
     - r12
   * - worst setup, any mode (ns)
     - -3.55
     - -0.43
     - -0.003
   * - worst hold or removal (ns)
     - -0.98
     - -0.24
     - -0.08
   * - pins over the slew limit, ss
     - 917
     - 329
     - 115
   * - DFI registers from the clk_core mean
     - 1.04 ns
     - 0.43 ns
     - clocked apart (listed)
   * - checks passed
     - 25
     - 23
     - 24
