r41: far runs grouped within 300 um
===================================

r39 and r40 put the latest clk_core sink on one leaf of channel 2's
outbound FIFO at 3.351 ns, 0.074 ns above every other sink. Its trunk lies
1.44 mm below the root, so the tree treats it as a far item, and far items
within 400 um share a run. It shared one with a second far trunk 434 um
away, and the fork's repeater, placed at the near trunk, drove both:
0.421 ns into 114 fF, against about 0.35 ns for a fork with one near load.

The tree now groups far items within 300 um (``flow/clock_trunk.tcl``).
The two trunks take runs of their own, and so do the three trunks of r39's
run 12, whose items spanned 315 um (x 526 to 841 um). clk_core has 60
runs in place of 58, and every other rule of the tree stays. The layout was rebuilt from
the tree on r40's placement (``make clock-estimate``, ``make final``,
``make clock-report``, and sign-off's layout checks as in r39, every one
passed), at eight threads.

Placed gate, func at ss on the estimates:

=================================================  =========  =========  =========
figure                                             gate       r39        r41
=================================================  =========  =========  =========
DFI output spread                                  <= 0.10    0.044      0.038
DFI output band's top                              <= 2.78    2.721      2.711
DFI output band below the latest sink              <= 0.47    0.500      0.424
DFI input band below the latest sink               <= 0.47    0.485      0.415
latest sink                                                   3.178      3.097
=================================================  =========  =========  =========

Every gate passes. Routed, against releases 3.1 and r39:

=====================================  =============  =============  =============
figure                                 r38 (3.1)      r39 / r40      r41
=====================================  =============  =============  =============
clk_core at ss                         2.737-3.277    2.821-3.351    2.715-3.185
clk_core skew, ss / tt / ff            0.541 / 0.292  0.530 / 0.288  0.471 / 0.260
                                       / 0.195        / 0.192        / 0.172
DFI output registers at ss             2.842-2.887    2.867-2.923    2.846-2.892
shift skew, core / nand / ctl          0.538 / 0.471  0.527 / 0.452  0.470 / 0.451
                                       / 0.428        / 0.536        / 0.526
clk_nand at ss, skew                   2.221, 0.471   2.138, 0.452   2.137, 0.451
clock-path slew at ss                  426 ps         477 ps         402 ps
clock-pin slew at tt, sign-off         117 ps         122 ps         121 ps
setup, func at ss                      +0.231         +0.112         +0.124
hold at ff (removal)                   +0.106         +0.120         +0.115
                                       (+0.138)       (+0.066)       (+0.125)
hold buffers                           675            804            764
first global route, over adjusted      709 tracks     2,855 tracks   3,799 tracks
capacity, and its tightest spot        (106 %)        (109 %)        (110 %)
router's violations                    0              0              0
standard-cell area, um2                523,520        524,510        521,690
power                                  138.4 mW       138.4 mW       137.8 mW
=====================================  =============  =============  =============

The latest sink is now a tracker register at 3.185 ns behind a far run of
three trunks, which the change left as it was (r39's run 18, where the
same register lay at 3.222 ns). Stage table at ss, routed
(``u_tracker.mark1_region[14]``): pin and port buffer 0.43, AND-OR copy
0.46, run root 0.44, repeater 0.45, the fork's repeater 0.38 (83 fF over
261 um), trunk 0.36 (108 fF over 428 um), clock gate 0.35, leaf 0.27 ns. The late leaf of r39 moved with its own run well inside the
window. The insertion, the skew at every corner, the clock-path slew and
the area are better than release 3.1's. Still worse than 3.1: setup in
func, on ``dfi_rddata_en`` (+0.124 ns), the hold buffers (764), clk_ctl's
shift-mode skew (0.526 ns) and sign-off's clock-pin slew at tt (121 ps),
each within its limit. The first global route stopped at 3,799 tracks over
the flow's adjusted capacity, every edge with free tracks left, with its
tightest spot at (1118, 1670) um at 110 % of what detailed routing can
fill (0.5 % of the die above 100 %). It stops once no edge is short of
tracks, which r41 reached at iteration 29 and r39 at 42; at iteration 28
the two read 3,875 and 3,650 tracks. The added runs' wires do not reach
the tightest spot, and the total wire fell from 5.48 to 5.45 m. The
router ended with no violation.

The change goes into release 4.0 as the one change to release 3.1's flow,
and r42 is the release run.
