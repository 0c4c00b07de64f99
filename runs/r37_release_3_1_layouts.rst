r37: layouts of release 3.1, the DFI subtrees
=============================================

Release 3.0's window at ss was lost at the DFI output registers (r34, r35).
These layouts gave the DFI registers subtrees of their own and fixed the
output paths (r35), on release 3.0's RTL, constraints and floorplan. Each
ran from the stage that changed, on the working tree between fb97e23 and
the commits named below, at eight threads, in one build folder: ``make
final``, then ``make clock-report``, and ``make clock-estimate`` for the
placed figures. The full flow took about six minutes a layout on this
machine. Two placed trials came first:

- Four leaves to a trunk below a centre buffer put the output subtree at
  2.97 to 3.08 ns placed, seven stages below the AND-OR, with no delay
  cell. Not routed.
- Six leaves to a trunk without the centre buffer gave 2.77 to 2.81 ns
  with one delay cell (spread 0.041 ns), but the two DFI roots left every
  AND-OR copy with six loads, which put the latest sink 0.04 ns later
  (3.149 against 3.106 ns placed). Not routed.

Routed layouts, at ss in func unless named (clock report on the final
extraction; setup after the ECO stage by its own extraction):

=====  ============================================  ============  =====  ============  =====  ======  ======
try    change                                        clk_core      skew   DFI outputs   shift  slew    setup
=====  ============================================  ============  =====  ============  =====  ======  ======
a      13 copies, output subtree top 2.82 ns         2.782-3.342   0.559  2.921-2.981   0.564  465 ps  -0.125
b      top 2.72 ns, output path held (r35)           2.775-3.438   0.663  2.861-2.923   0.662  473 ps  +0.067
c      DFI input top 2.72 ns, ECO moves a repeater   2.753-3.568   0.816  2.863-2.925   0.813  480 ps  +0.065
d      ECO: clock-slew round of its own              2.766-3.566   0.800  2.863-2.925   0.798  582 ps  +0.065
e      runs along the line in the channel            2.708-3.433   0.725  2.854-2.911   0.725  435 ps  +0.078
f      DFI input subtree, ECO window 0.35 ns         2.747-3.337   0.589  2.860-2.908   0.590  452 ps  +0.096
g      ECO hold margin 0.025 ns                      2.747-3.337   0.590  2.860-2.908   0.590  454 ps  +0.097
h      DFI registers size 1, clkbuf_2 port buffers   2.737-3.277   0.541  2.842-2.887   0.538  426 ps  +0.126
=====  ============================================  ============  =====  ============  =====  ======  ======

What each try showed:

- a: the output subtree routed 0.18 to 0.20 ns later than placed, to
  2.981 ns, 0.001 ns over the 2.98 ns top. A clkbuf_1 that the repair
  after the tree had put between ``dfi_wrdata[135]``'s register and its
  port buffer cost 0.18 ns and failed output setup by 0.125 ns.
- b: with the top at 2.72 ns the outputs came to 2.86 to 2.92 ns. The run
  root of run 27 routed 1,608 um on a segment placed at 1,204 um, 0.521 ns
  of slew, and the ECO's split added 0.45 ns to the run, whose padded
  branches became the latest sinks (3.438 ns).
- c: three run segments routed 45 to 60 % long, up to 330 um to the side
  of the centre channel, where all 59 runs stood at the root's x. The ECO
  moved two repeaters back but split run 11, whose next segment was long.
- d: on c's route, moving a whole run's repeaters in the round that also
  re-balanced moved one of them twice, and the re-balance read 4.22 ns at
  the latest sink on stale wires. With the moves in a round of their own
  the re-balance read the true tree, but run 29 detoured once the moved
  runs were routed again (582 ps).
- e: with each run's repeaters on the line from the root towards its item,
  inside the channel, the worst tree net came to 435 ps and no ECO move was
  needed. The DFI input registers, still on release 3.0's two trunks of
  eight leaves within 1.2 mm, spread 0.30 ns once routed and set the
  window's low end at 2.708 ns. A north register 0.603 ns below the latest
  sink stayed unpadded, since a pad takes a shortfall of 0.2 ns or more and
  the floor was 0.4 ns below the latest sink.
- f: with the input subtree and the floor 0.35 ns below the latest sink,
  skew came to 0.589 ns. A trial that sized each subtree's root to take the
  last 0.06 ns changed nothing and was dropped.
- g: the hold margin of the ECO rounds, for the gap that r36 measured
  between the flow's extraction and sign-off's, added 205 hold buffers and
  put the standard cells 532 um2 over release 3.0 (524,826 um2). Sign-off's
  timing check on this layout passed, hold at ff +0.119 ns in every mode.
  Set in place on g's extraction, the output path with its registers at
  size 1 and clkbuf_2 port buffers left 2.982 ns at the least, against
  2.979 ns at size 2 with buf_6, for 1,700 um2 less.
- h: the layout that release 3.1 repeats. Its latest sink is a walker
  register at 3.277 ns, and every other sink lies within 0.541 ns of it.
  Standard cells 523,520 um2, hold buffers 675.

Placed gate of h, on the estimates at ss (``make clock-estimate``)::

  class               sinks earliest   latest   spread
  dfi_output            172    2.702    2.742    0.039
  dfi_input             145    2.634    2.687    0.053
  north_registers      6457    2.666    3.041    0.374
  tracker_walker        359    2.659    3.112    0.453
  clk_core and clk_ctl window 2.521 to 3.112 ns (0.591 ns)

The DFI output spread is 0.039 ns against 0.10 ns, and the output band
lies 0.37 to 0.41 ns below the latest sink, against 0.55 ns: the gate
passes. It passed on every routed try, a to h, and failed on the first
placed trial above, which was not routed.

Not checked on these layouts: the scan, capture and reset benches on the
netlist, reset noise and the mutant proofs, which the release run makes
(r38). ECO slew at 0.61 ns on four pins of h stays within the 0.75 ns
limit of the constraints.
