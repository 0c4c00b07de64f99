r04: first routed block and partial sign-off
============================================

The widened floorplan through the clock trees, routing, fill and GDS, then
``signoff run`` for placement, routing, antenna, grid, macros and timing,
working tree after commit 48b2e4c, eight threads. Stage times: synthesis 5 s,
floorplan 5 s, placement 17 s, clock trees 45 s, routing 194 s, final 22 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells / cell area
     - 53,419 / 572,000 um2
   * - utilization with macros
     - 68.9 %
   * - wire / vias
     - 5.01 m / 503,730
   * - router violations, antennas
     - 0, 0
   * - setup, func, ss
     - -0.33 ns (DFI outputs only; TNS -14.0 ns)
   * - setup, capture, ss
     - -2.50 ns (DFI inputs)
   * - hold, func, ff
     - +0.09 ns
   * - hold, shift, ss
     - -0.75 ns (``rst_ctl_n`` removal)
   * - clk_core insertion, ss func
     - 2.89 to 4.16 ns, skew 1.28 ns
   * - clk_nand insertion, ss func
     - 3.04 to 3.24 ns, skew 0.21 ns

Report lines::

  setup_slack_func_ss_100C_1v60_ns     -0.326
  setup_slack_capture_ss_100C_1v60_ns  -2.498
  hold_slack_shift_ss_100C_1v60_ns     -0.749
  hold_slack_func_ff_n40C_1v95_ns       0.094
  router_violations                     0

Diagnosis. The clk_core tree is 1.2 ns over the 3.0 ns limit. Each buffer
stage costs 0.35 to 0.8 ns at the slow corner, the clock gates about 0.4 ns,
and the capture path 0.6 ns more. The DFI port registers, held early at about
2.9 ns, account for most of the skew and so miss their window on one side
and the mean-arrival budget on the other. 724 pins break the 0.75 ns slew
limit on nets the router detoured to about four times their length.

Next: fewer tree stages with the clock gates higher in the tree, repair after
routing, and port buffers on ``ctl_araddr[2,3,5]``. Not run: function,
logic, power, IR drop, DRC and LVS.
