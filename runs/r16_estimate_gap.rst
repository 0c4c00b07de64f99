r16: estimates against extraction, for the hold, slew and load margins
======================================================================

The flow repairs hold, slew and load on wire estimates. The margins it
uses (hold 0.15 ns in func and 0.3 ns in shift and capture, slew 40 % and
load 20 % of the limits) were set by hand. We measured the gap between
the estimates and sign-off's extraction on r15's layout (commit fa7e04b)
with ``make estimate-gap THREADS=2``, on the working tree after 0c2ca34,
with ``GAP_DB`` set to r15's ``6_final.odb`` and ``GAP_SPEF_DIR`` to r15's
sign-off parasitics. The 18 sessions (2 threads each, 3 at a time) took
23 s.

Every session times the same netlist and placement, the final database,
with one corner, one mode's constraints (5 % OCV included) and one source
of parasitics:

- placement estimates, by the platform's layer values and then the wire
  estimate setting, as after the clock tree;
- global-route estimates, from the routes that the final database holds;
- sign-off's SPEF of that corner (max rules at ss, min rules at ff).

Note that the estimates use the slow corner's rules at ff as well, as the
flow does, so the ff figures include that choice.

Hold
----

The gap is estimate minus extraction per endpoint, so a positive figure is
slack that the repair saw and the layout does not have. Hold binds at ff.
At ss no endpoint has under 0.5 ns of estimated slack in any mode, and the
99th percentile over all endpoints is 0.30 to 0.43 ns on placement
estimates. The rows below take the endpoints whose estimated slack at ff is
under 0.5 ns, the ones that a margin decides (about 13,000 per mode).

=======  ============  =====  =====  =====  =====================================================
mode     estimate      p50    p95    p99    worst (ns)
=======  ============  =====  =====  =====  =====================================================
func     placement     0.020  0.053  0.084  0.173 ``u_ctl_regs.w_data_q[2]$_DFF_P_/D``
func     global route  0.019  0.052  0.069  0.120 ``u_ctl_regs.w_data_q[2]$_DFF_P_/D``
shift    placement     0.020  0.055  0.090  0.173 ``g_channel[2].u_channel.u_tx_fifo...word_data[0]/SCD``
shift    global route  0.019  0.057  0.107  0.193 ``ch_tx_data[7]``
capture  placement     0.019  0.051  0.083  0.173 ``u_ctl_regs.w_data_q[2]$_DFF_P_/D``
capture  global route  0.019  0.050  0.068  0.121 ``u_ctl_regs.w_data_q[2]$_DFF_P_/D``
=======  ============  =====  =====  =====  =====================================================

Over all endpoints the tail is longer (p99 0.19 to 0.34 ns at ff, worst
0.843 ns at ss on ``g_channel[1].u_framer.g_bank[12].word_data[18]``), but
on endpoints with 2 ns or more of slack. That worst case is one ``inv_1``
net with 96 fF on the global-route estimate against 34 fF extracted.

The figures above hold the netlist fixed, so they cover the parasitics
alone. As a check on the whole step, the same sessions were run on the
step databases (``4_cts.odb`` with placement estimates, ``5_1_grt.odb``
with global-route estimates) against the final extraction. Near-critical
p99 at ff was 0.099 (func), 0.120 (shift) and 0.092 ns (capture) after the
tree, and 0.072, 0.096 and 0.067 ns at global route, worst 0.29 ns on
``ch_tx_data[30]`` in shift. Later repairs add delay to some of these
endpoints, so these figures lean optimistic.

Slew and load
-------------

Per driver at ss in func, with the test pins free of case analysis, we
took the ratio of extracted to estimated figure: the worst slew at the
driver's loads, and the net load. Only drivers whose estimate is at least
0.3 ns or 20 fF count. Nets are classed by the half perimeter of their pins,
and by section: a net whose pin box meets a row gap beside a macro column,
else one that meets the centre channel, else one in a strip or corridor.
The margin is ``1 - 1/p99``, the share of the limit that keeps the 99th
percentile driver under it.

==================  =======  ===============  ===============  ===============  ===============
class (um)          drivers  slew, placement  slew, global rt  load, placement  load, global rt
==================  =======  ===============  ===============  ===============  ===============
under 100           8,311    1.093 (8.5 %)    1.092 (8.4 %)    1.573 (36.4 %)   1.107 (9.6 %)
100 to 500          6,044    1.385 (27.8 %)   1.239 (19.3 %)   2.372 (57.9 %)   1.301 (23.1 %)
over 500            905      1.518 (34.1 %)   1.272 (21.4 %)   1.944 (48.6 %)   1.358 (26.4 %)
over 500, gap       195      1.393 (28.2 %)   1.318 (24.1 %)   1.548 (35.4 %)   1.415 (29.3 %)
over 500, channel   588      1.586 (37.0 %)   1.254 (20.2 %)   2.054 (51.3 %)   1.334 (25.0 %)
all                 15,260   1.311 (23.7 %)   1.194 (16.3 %)   2.068 (51.6 %)   1.273 (21.4 %)
==================  =======  ===============  ===============  ===============  ===============

Each cell is the p99 ratio and the margin that it supports. Driver counts
are those of the placement slew column. The worst ratios are 2.03 (slew,
placement, ``rebuffer11793``) and 6.59 (load, placement, ``rebuffer1351``).
No extracted slew is over the 0.75 ns limit (worst 0.676 ns).

Proposed margins
----------------

Each proposal is the p99 figure rounded up. The worst endpoint of each
figure is named above, and the ECO rounds, which repair on extraction,
take what lies beyond the 99th percentile.

=================================  ==========  ========
margin                             now         proposed
=================================  ==========  ========
hold, func, after the tree         0.15 ns     0.10 ns
hold, func, at global route        0.15 ns     0.08 ns
hold, shift, after the tree        0.3 ns      0.12 ns
hold, capture, after the tree      0.3 ns      0.10 ns
slew at placement, every class     40 %        40 %
slew at global route, under 100    40 %        10 %
slew at global route, 100 to 500   40 %        20 %
slew at global route, over 500     40 %        25 %
load at global route, under 100    20 %        10 %
load at global route, 100 to 500   20 %        25 %
load at global route, over 500     20 %        30 %
=================================  ==========  ========

The hold figures take the larger of the fixed-netlist and the step
figures. Placement loads need 36 to 58 %, which we do not propose, since
the repair at global route follows and measures nearer.

A per-class margin
------------------

``set_max_transition`` takes the design, ports and clocks only: given pins,
instances or nets it stops with an error, which we tried on each. Repair
skips nets that are held, so a per-class margin can be applied in passes,
the strictest class first:

.. code-block:: tcl

   set_dont_touch $nets_under_500
   repair_design -slew_margin 25 -cap_margin 30
   unset_dont_touch $nets_under_500
   set_dont_touch $nets_under_100
   repair_design -slew_margin 20 -cap_margin 25
   unset_dont_touch $nets_under_100
   repair_design -slew_margin 10 -cap_margin 10

We tried this in a session on the final database with global-route
estimates, without writing it. No held net changed its pins.

===================================  =========  =========  ======================
repair                               resized    buffers    over the class limits
===================================  =========  =========  ======================
before                               -          -          long 15, medium 38
passes by class (as above)           65         43         0
one pass at 25 % and 30 %            94         50         0
one pass at 40 % and 20 % (now)      376        245        0
===================================  =========  =========  ======================

Not checked
-----------

- The global-route estimates come from the final database, which holds
  routes for every net but 8, and 71 nets whose cells the ECO moved keep
  their old routes. These nets get a wrong or no wire estimate.
  ``5_1_grt.odb`` holds a different netlist, so it served only as the step
  check.
- The margins were not tried in a full build within this run. The flow
  took them afterwards, with the placement slew per class as well (10, 28
  and 35 %, the p99 figures above) in place of a flat 40 %; the layouts
  after r16 carry their effect.
- Hold at the SRAM pins rests on the typical-only SRAM model, so those
  figures are estimates.
- The target was seen to fail on three bad inputs: an empty
  ``capture.sdc`` (every capture session stops on a mode with no clock), a
  parasitics folder without SPEF (every extracted session fails), and the
  summary alone with one hold file removed (``FAIL missing``, no report
  written).
