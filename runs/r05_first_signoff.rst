r05: first make signoff
=======================

``make signoff`` from a clean clone of commit fbd7a57, eight threads: every
stage from nothing to GDS in about 6 minutes (synthesis 4 s, floorplan 4 s,
placement 18 s, clock trees 49 s, routing 234 s, final 24 s), then the
floorplan check, the clock report, the small benches and ``signoff run``
(28 minutes, DRC alone 17).

Verdict::

  SIGNOFF FAIL vault_engine (not signed off): 22 passed; failed: coverage,
  mutants, gatesim, slack, clocks, electrical, record; open: bench

Passed: lock, design, size, structure, grid, placement, antenna, macros,
crossings, equiv, rtl, parasitics, corners, constrained, exceptions, sdc,
power (142.9 mW), routing (0 violations), IR drop, LVS, DRC, goals
(``vault_mbps_per_channel`` 197.9). Figures that rest on the SRAM's
typical-only view, power and IR drop among them, are estimates.

Failures by class:

- bench run ``nand_resets`` (restore after ``rst_nand_n``): a WRITE issued a
  cycle before the channel reset lost beats 2 to 4 in the framer. Coverage
  and mutants need every run to pass, and gate simulation failed on the same
  run from every start. The framer fix followed this run.
- slack: DFI outputs -0.33 ns at ss in func (162 of 308 endpoints);
  ``dfi_rddata`` into the datapath -2.50 ns at ss in capture; DFI output hold
  -0.42 ns in shift and capture; ``rst_ctl_n`` removal -0.75 ns and
  clk_core to clk_nand pointer hold -0.19 ns in shift.
- clocks: DFI port registers 0.95 ns from the clk_core mean (limit 0.5);
  clock-pin slew 157 ps at typical on 38 pins (limit 150).
- electrical: 724 pins over the 0.75 ns slew limit at ss, on nets the router
  detoured; no port buffer on ``ctl_araddr[2,3,5]``.
- record: no ``runs/signoff.csv`` yet.

Clock report (ss, func)::

  tree   sinks  min_ns  max_ns  skew_ns  result
  core    7260   2.888   4.163    1.275  FAIL skew,insertion
  nand     968   3.036   3.241    0.205  pass
  ctl      472   3.584   3.828    0.243  pass
  dfi_out  190   2.901   3.064    0.163  FAIL window

Diagnosis. Most timing misses come from one cause: the clk_core tree is
4.16 ns deep at the slow corner against 3.0 ns. The DFI output budget leaves
at most 2.99 ns of latency, so the DFI registers are held early, which then
breaks the 0.5 ns port-skew rule against the 3.9 ns mean and the output hold
in the test modes, where the controllers' gate and muxes add 0.6 ns. The
next tree needs fewer stages with the clock gates higher in the tree, so
that every sink lands near 2.5 ns.
