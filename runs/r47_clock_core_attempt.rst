r47: far runs and the wide rule, clk_core at 3.0 ns
====================================================

Release 4.1 (r45) reaches clk_core 2.701 to 3.221 ns at ss. Its latest
sink, ``u_tracker.mark1_region[14]``, hangs on a far run of three trunks.
On the global routes of release 4.1's tree the seven latest runs (3.099
to 3.171 ns) are all far runs of three items (three trunks, or two trunks
and a macro pin) whose forks carry only 146 to 281 um of wire. Their sinks
pass the fork's repeater (0.37 ns) and then a trunk buffer (0.31 ns). A
far run with a single trunk has neither, since its last repeater drives
the leaves. We tried the two ideas of the release plan, the wide rule where
it is new and the far-run rule on the fork's wire (design review, H1), and
then the far-run rule at its limit.

Every run used release 4.1's RTL, constraints and floorplan, four threads
and a build folder of its own under ``build/``. Placement was identical in
each (same DEF checksum). Each was run as ``make clock-estimate
clock-estimate-route THREADS=4 BUILD_DIR=build/NAME``, and r47e then as
``make clock-report THREADS=4 BUILD_DIR=build/r47e``.

The wide rule today
-------------------

``clock_wide`` (met3 and met4, 0.6 um width and spacing) is on every run
root, repeater and spine net, on the DFI subtrees and on the clk_shift
runs, in all three trees. It is not on trunks (138 nets and 28.1 mm of
global route in clk_core), leaves, gate outputs or the AND-OR copies'
nets. The global routes of r47a put 96 % of the root wire and 98 % of the
repeater wire on met3 and met4, so the rule already covers the layers that
the far wires use. Trunks ran 37 % on met1 and met2 and leaves 95 %.

Runs
----

======  ===================  =========================================  ======  ======  ======
run     source               change                                     placed  global  routed
                                                                                route
======  ===================  =========================================  ======  ======  ======
r45     f1aa418              release 4.1 (for reference)                3.080           3.221
r47a    6fc3122              none (release 4.1's flow)                  3.080   3.171
r47b    6fc3122 and a diff   ``clock_wide`` on clk_core's trunks        3.078   3.202
r47c    6fc3122 and a diff   far items on 300 um of fork wire (H1)      3.088   3.163
r47d    6fc3122 and a diff   r47c, each far trunk on a run of its own,  2.967   3.061
                             16 AND-OR copies
r47e    2564df5              r47d with 17 copies (five roots a copy)    2.952   3.120   3.171
======  ===================  =========================================  ======  ======  ======

Latest clk_core sink at ss in ns, func. The placed figure is ``make
clock-estimate`` after the balance and the global-route figure is ``make
clock-estimate-route``. The committed r47e differs from the run's working
tree in comments only. ``make clock-estimate`` at 36f0074 in a fresh
folder (``build/r47f``) wrote r47e's tree database byte for byte.

- **r47b.** The trunks took the rule but ran more on met1 and met2 (53 %
  against 37 %), the runs' wires grew from 56.5 to 58.3 mm (roots) and
  from 43.9 to 45.1 mm (repeaters), and the global route grew from 5.54 to
  5.63 m. The latest sink moved 0.031 ns later. Dropped.
- **Twice the width on the far runs** was judged without a layout. A rule
  of 1.2 um width and spacing was given to the 74 root and repeater nets
  of the far runs on r47a's global routes, and the estimates put the
  latest sink at 3.317 ns against 3.171 ns. One 994 um segment went from
  196 to 249 fF. On met3 and met4 the wire's resistance is small against
  a clkbuf_16's output, and the extra width adds capacitance. Dropped. On
  the same routes a single-width rule with 0.9 um spacing gave 3.105 ns,
  but a 0.6 um rule with 0.9 um spacing gave exactly 3.171 ns, so the
  estimates' handling of such rules is in doubt and was not pursued
  without extraction.
- **r47c (H1).** Far items now share a fork only on 300 um of wire (the
  half perimeter of up to three items, which is their Steiner wire). One
  run split (a macro pin and a trunk 354 um apart), giving 61 runs. The
  seven latest runs were untouched, as their forks are short, and the
  latest sink moved by less than 0.01 ns.
- **r47d and r47e.** Each far trunk of clk_core takes a run of its own,
  and far macro pins keep the 300 um fork-wire rule, which gives 82 runs.
  With 16 copies some copies drove six roots. r47e uses 17 copies, and
  its placed latest sink is 0.015 ns earlier, but r47d's global routes
  gave 3.061 ns against r47e's 3.120 ns. The difference is route detours
  on the latest run (root wire 925 um against 1,097 um for the same
  placed distance), not the copies. r47e keeps the controller rule of
  five roots a copy. It beat r45's placed estimate by 0.128 ns, so it
  was routed in detail.

Placed gate of r47e (r47a): DFI output spread 0.033 (0.035) ns, output
band's top 2.579 (2.688) ns, output band 0.406 (0.427) ns and input band
0.333 (0.255) ns below the latest sink. Every gate passes. The balance
used 219 delay cells against 697, and the tree stage took 47 s against
98 s. ``make clock-estimate`` reports no far fork in r47e, against ten in
r47a, whose worst is ``clk_core_repeater_13_2``: 0.379 ns over 354 um
placed and 0.396 ns over 393 um on the global routes.

Stage tables
------------

Latest sink at ss, delay of each cell in ns, with the wire it drives in
brackets (placed: bounding box; global route: route length; routed:
extracted length).

======================  ===============  ===============  ===============
stage                   r47a placed      r47a global      r45 routed
======================  ===============  ===============  ===============
sink                    tx FIFO ch 3     mark1_region     mark1_region
pin and port buffer     0.439            0.441            0.439
AND-OR copy             0.466            0.472            0.482
run root                0.420 (734)      0.430 (828)      0.453
repeater                0.435 (770)      0.519 (994)      0.528
fork repeater           0.361 (172)      0.387 (179)      0.397
trunk                   0.312 (221)      0.311 (483)      0.309
clock gate              0.341            0.338            0.338
leaf                    0.302            0.270            0.273
latest sink             3.080            3.171            3.221
======================  ===============  ===============  ===============

======================  ===============  ===============  ===============
stage                   r47e placed      r47e global      r47e routed
======================  ===============  ===============  ===============
sink                    tx FIFO ch 2     read_hold[17]    read_hold[10]
pin and port buffer     0.462            0.476            0.460
AND-OR copy             0.519            0.495            0.502
run root                0.530 (1,229)    0.476 (1,097)    0.509 (944)
repeater                                 0.576 (980)      0.563 (887)
repeater                                 0.488 (904)      0.515 (895)
fork repeater           0.460 (290)
trunk or last repeater  0.347 (304)      0.337 (97)       0.349 (75)
clock gate              0.348
leaf                    0.283            0.270            0.270
latest sink             2.952            3.120            3.171
======================  ===============  ===============  ===============

Each delay includes the wire ahead of the cell. The r45 column is r43's
routed table, whose final DEF equals r45's. The r47e tx FIFO sink placed
is on a north-half run whose root drives 1,229 um to a fork of three
trunks. Once routed, the directory read registers at the end of a run of
three repeaters are the latest.

Routed figures
--------------

``make clock-report`` on r47e's final database, and sign-off's slack,
electrical and clock checks (``signoff run signoff/vault_engine.toml
--only slack,electrical,clocks``, all three passed) run from a copy of
the working tree whose ``build/vault_engine`` pointed to r47e::

  ss_100C_1v60  func     core  clk_core   2.621  3.171  0.549  FAIL insertion
  ss_100C_1v60  func     dfi_out -        2.686  2.735  0.049  pass
  ss_100C_1v60  shift    core  clk_shift  4.215  4.769  0.554  pass
  tt_025C_1v80  func     core  clk_core   1.420  1.736  0.316  pass
  ff_n40C_1v95  func     core  clk_core   0.937  1.147  0.210  pass
  ss_100C_1v60  func     nand  clk_nand   1.842  2.305  0.463  pass

=====================================  =================  =================
figure                                 r45 (4.1)          r47e
=====================================  =================  =================
clk_core at ss                         2.701 to 3.221 ns  2.621 to 3.171 ns
clk_core skew, ss / tt / ff            0.521 / 0.286 /    0.549 / 0.316 /
                                       0.190 ns           0.210 ns
DFI output registers at ss             2.806 to 2.853 ns  2.686 to 2.735 ns
shift skew core / nand / ctl           0.523 / 0.471 /    0.554 / 0.463 /
                                       0.520 ns           0.526 ns
clk_nand at ss, skew                   1.843 to 2.314,    1.842 to 2.305,
                                       0.471 ns           0.463 ns
worst clock-path slew at ss            488 ps             474 ps
clock-pin slew at tt, sign-off         123 ps             143 ps
scan_en lead left at u_core_clock      0.42 ns            1.23 ns
setup, sign-off (func, ss)             +0.220 ns          +0.359 ns
hold, sign-off (ff)                    +0.102 ns          +0.094 ns
global route (first route stage),      3,410 after 39     692 after 35
tracks over adjusted capacity          iterations         iterations
router's violations                    0                  0
=====================================  =================  =================

Insertion falls by 0.050 ns and is still 0.171 ns over the target. The
skews grow by 0.02 to 0.03 ns and stay within 0.6 ns. The DFI band drops
0.12 ns and stays inside its window. Setup gains 0.14 ns. Sign-off's
worst clock-pin slew at tt is now 143 ps of the 150 allowed, at the
controller's own ``pulse_count[0]`` on the pin's buffer, which drives 25
inputs in place of 21. That is the cost of the four added copies, and it
leaves 7 ps of margin. The 82 runs add wide wire through the centre
channel. The first global route's total wire rose from 5.54 m (r47a) to
5.65 m, and at iteration 28 it was 6,253 tracks over the adjusted capacity
against 5,225 for r47a. It still ended with free tracks on every edge.
Standard-cell area on the final database, without taps, fill, decaps and
antenna diodes, is 521,849 um2. Sign-off's area figure was not run, so it
is not compared with r45's 522,003 um2.

The change is kept (commit 2564df5). The latest sink routed is now a
directory read register behind the controller (0.96 ns) and three run
stages of 0.51 to 0.56 ns over 2.8 mm. The next 0.17 ns would need a
shorter controller or fewer run stages to the directory rows. Neither
idea of the plan reaches that, and the 3.0 ns target stays listed.

Not run or not clean
--------------------

- The ECO's own measurement left two pins at 0.68 ns of slew against
  0.6 ns in shift mode at ss, on ``scan_in[1]``'s 1.7 mm net
  (``load_slew101686/A`` and its antenna diode). Sign-off's electrical
  check passes on its own extraction.
- The balance's clk_shift pad at the clk_nand controller follows the tree
  depth and fell from 0.382 to 0.207 ns. clk_nand's shift skew is within
  its limit.
- Not run on r47e: sign-off's layout, DRC, LVS, antenna, IR, power,
  routing and area checks, the capture and scan simulations, the
  equivalence proof and grade 2's configuration. The changed far-run
  rule has not been through the design review that the requirements ask
  for.
- A complete layout takes about 6 minutes at four threads: 2 to 3
  minutes from an empty folder through the tree, global route and
  estimates, then 42 s routing, 146 s ECO, 22 s final and 25 s clock
  report. Sign-off's three checks took 5 minutes.
