r09: make signoff with the new clock trees
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit da53bd9 (the layout of the last column of r08, with leaves of 20
ungated registers).

Verdict::

  SIGNOFF FAIL vault_engine (not signed off): 23 passed; failed:
  structure, clocks, sdc; open: mutants, slack, electrical

The clocks check failed only because the pending row for it was no longer
needed: every port-skew item passed, clk_core's DFI registers 0.43 ns from
the mean (limit 0.5) and the clock-pin slew at typical 132.7 ps (limit
150), against 1.04 ns and 150.8 ps in r06. The row was removed.

Failures by class:

- structure: the 18 ``dfi_wrdata_mask`` pins, now tied low, were not listed
  as constant outputs. Listed since.
- sdc: in shift and capture the DFI outputs had the tester's budget
  (min 0.0 ns) and in capture the DFI inputs counted from the pin; sign-off
  holds every mode to the DFI budget counted from the mean arrival. Both
  went back to the DFI budget, and the outputs get a false path in shift
  and capture instead, where the tester does not strobe them.
- slack: DFI outputs -0.43 ns at ss (registers at 3.08 to 3.29 ns, sdfrtp_1
  with 0.85 ns clock-to-output); hold -0.16 to -0.24 ns on 13 to 40 scan
  paths between staging-bank registers in every mode, which the routed
  tree's skew opened after the repair.
- electrical: 329 pins over the slew limit at ss. The worst are the inputs
  of branch buffers at the end of long trunks (2.3 ns): one trunk routed
  4.0 mm for a 2.6 mm distance, 2.2 mm of it on met2, whose resistance is
  5.7 times that of met3, so that its branch buffer switched 1.8 ns after
  the trunk buffer. The clk_ctl gate trees of the tree builder left
  1.25 ns at their leaf buffers.
- mutants: 23 of 30, as listed.

Clock report (ss, func): clk_core 3.10 to 4.40 ns, skew 1.29 ns, with 144
sinks above 4.0 ns behind the detoured trunks and the bulk from 3.2 to
3.6 ns; clk_nand 2.32 to 2.87 ns; clk_ctl 3.44 to 3.67 ns. In capture
clk_nand reaches 3.47 ns, inside its 3.5 ns limit for the first time.

Passed: lock, design, size, bench, placement, antenna, grid, crossings,
equiv, macros, parasitics, routing, rtl, power (152.1 mW, estimate), gate
simulation, IR drop, LVS, DRC, goals (197.9 MB/s per channel), coverage,
constrained, exceptions, corners. The four-state reset, scan shift (16
chains) and capture-pulse benches passed, and the hand-off views were
written.
