r17: layouts towards release 1.1
================================

Ten layouts on the working tree between commits 7f3f868 and b6561bd, each
``make final THREADS=8`` from the stage that changed, with the scan
reorder, the cell table, the margins per class, the spare cells and the
fourth clk_core structure of release 1.1. A full layout took 6 to 8
minutes. Each was judged with ``signoff run --only slack,electrical,clocks``
(its own output folder), ``make clock-report``, ``make cell-sources`` and
the reset-noise script on the final database; not every layout got every
check, as the table shows.

Layouts
-------

=====  ===========================================================  =====================================================
run    change (the step that changed)                               result
=====  ===========================================================  =====================================================
r17a   everything above integrated (placement)                      stopped in the tree step: the scan reorder counted
                                                                    the 42 spare flops (FLW-0934)
r17b   spare flops left out of the reorder (tree)                   routed; repair after the tree removed 4,139 buffers,
                                                                    added 9,167 and resized 13,288 cells for one
                                                                    -1.117 ns miss at a gate copy's enable; ECO hold
                                                                    rounds at 0.05 ns added 1,210 buffers
r17c   pulse gate on the pin, setup repair on failing paths only    the setup repair changed nothing and left -1.117 ns;
       (tree)                                                       stopped at routing
r17d   slew and load repair after the tree, before setup repair;    cells 531,402 um2; ECO shift round padded 655 ends
       reset nets at triple spacing (tree, global route)            that met hold
r17e   ECO hold margin below zero (ECO)                             sign-off slack passes (hold +0.003 ns); 8 slew
                                                                    misses; clock pins 0.205 ns at tt (limit 0.15);
                                                                    clk_core 2.41 to 4.31 ns, tree slew 0.65 ns at a
                                                                    fork; two reset nets over 0.30
r17f   gate drives a clkbuf_8 leaf; fork repeater; balance 0.4 ns;  cells 527,851 um2; 15 slew misses; clock pins
       repair after the tree at the limits; second slew round       0.176 ns at tt; one reset net at 0.307
       (tree, ECO)
r17g   clkbuf_16 leaves; spines within 600 um; clk_shift runs;      cells 539,889 um2; clocks pass; 6 slew misses; a
       ECO last round upsizing only; placement margins 5/12/16 %    scan input misses hold by 0.031 ns (slew rounds after
       (placement)                                                  the hold rounds); clk_nand skew 0.70 ns
r17h   gates moved up to the trunk level (tree)                     84 gate copies but 32 runs and 4.55 ns on estimates;
                                                                    stopped, structure dropped
r17i   leaf buffers sized by their registers; ECO order with        cells 530,690 um2; slack passes; 2 slew misses
       shift and capture after the slew rounds; reset drivers by    (an antenna buffer of a hold round); clk_core 2.39 to
       fan-out (tree, global route, ECO)                            4.66 ns, tree slew 0.555 ns; clk_nand skew 0.604 ns;
                                                                    three reset nets over 0.30
r17j   repeaters at most 1.2 mm apart; balance 0.35 ns; a last      the layout of the release run (see below)
       slew round (tree, ECO)
=====  ===========================================================  =====================================================

What the trials showed
----------------------

- The repair after the tree is where release 1.0's churn came from: the
  layout tool resizes the whole block once any end fails. The ends that
  failed were the enables of the new gate copies, which no repair had
  seen; a slew repair ahead of the setup repair removes the cause, and the
  setup repair then touches a handful of cells.
- Gates that drive their registers directly save a cell on the path but
  break sign-off's clock-pin slew at tt. A leaf buffer below each gate
  costs about 0.3 ns of insertion, which ate most of what the pin-side
  pulse gate and the wider runs had gained (latest sink 4.31 ns without
  leaf buffers, 4.66 ns with them).
- Hold buffers fell from 9,520 to about 1,400 once the margins came from
  the measured gap and the ECO padded only real misses; the scan reorder
  took the shift repair from 974 to 446 to 699 buffers over the layouts as
  the tree changed.
- Moving buffers between the placement repair and the repair after the
  tree did not change their sum (68,500 and 69,700 um2).

Not checked on every layout: LVS, DRC, antennas, the benches and the
scan shift ran only in the release run.
