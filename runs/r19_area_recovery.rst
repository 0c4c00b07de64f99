r19: standard-cell area after release 1.1's first run
=====================================================

Five layouts between commits 870a70a and ee11e90, each ``make final
THREADS=8`` from the stage that changed (r19c placed at four threads),
judged with ``signoff run --only slack,electrical,clocks`` in an output
folder of its own and the reset-noise script. r18 had left 553,921 um2 of
standard cells against the release's 520,000.

Where the area went
-------------------

The cell table of r18 puts about 104,000 um2 into slew and load repair:
61,600 at placement, 22,700 after the tree, 18,000 at global route and
5,000 in the ECO. Another 16,300 um2 was the ECO's upsizing of every
driver on a net over 400 um, measured by comparing the masters of
``5_3_fillcell.odb`` and ``6_final.odb`` (3,281 cells resized). Of the
buffers of the placement repair, 27,600 um2 sit on nets that span 500 um
or more at global placement, mostly buses between the row-3 and row-4
framers and the channel logic.

Two causes were found.

- **The ECO's slew rule.** The rule came from sign-off reading up to
  1.14 ns on long nets that the ECO had passed, which was taken for a gap
  between the two extractions. On r18's layout the ECO's extraction and
  sign-off's agree: over 17,362 nets with more than 0.3 ns of slew the
  ratio is 0.97 at the median and 1.08 at p99, and the layout tool and
  sign-off's timer give the same slews on one SPEF (p99 1.003). The misses
  were on scan wires. In the functional mode the layout tool gives the
  buffers of a scan wire no slew at all, even with the test pins freed,
  while in shift mode it reads what sign-off reads::

    load_slew100142/X   func, pins freed   0.000 ns
    load_slew100142/X   shift              1.128 ns   (sign-off 1.128 ns)

- **The placement repair's estimates.** The placement margins were
  measured (r16) on estimates by the slow corner's extraction rules, as
  after the tree, but the placement repair ran on the platform's layer
  values, which put long nets 20 to 30 % faster. The repair after the
  tree then found 859 slew misses again and buffered the same chains a
  second and third time (2,884 buffers).

Layouts
-------

Areas here are the standard cells of each final database without taps,
fill and antenna diodes, summed from its masters; sign-off's figure adds
the diodes (r18: 553,921 um2 against 552,470 here).

=====  ===========================================  ===========  =========================================================
run    change                                       area (um2)   result
=====  ===========================================  ===========  =========================================================
r18    release 1.1's first run                      552,470      sign-off slack, electrical and clocks pass
r19a   ECO without the long-net upsizing, on r18's   537,935      electrical fails on 9 pins, worst 1.213 ns on a scan
       routed database                                            input behind three ECO buffers (``load_slew100140``
                                                                  to ``100143``); slack and clocks pass
r19b   ECO also reads slew in shift mode, and its    537,803      slack (+0.217 / +0.019 ns), electrical and clocks pass
       first slew round buffers in shift mode
r19c   placement repair on extraction-rule          534,106      523,804 at global route, but the routed wire fell only
       estimates, and target density 0.60 (trial)                 5 % while detailed routing took 355 s against 79 s and
                                                                  2.6 % of the die was over capacity against 0.5 %; the
                                                                  ECO's last round left 26 pins over 0.75 ns after its
                                                                  own routes (1.80 ns at an SRAM address pin). Dropped
r19d   the estimates alone, density 0.50            533,493      527,697 before the ECO; slack and electrical pass;
                                                                  clocks fail on four clock pins at 0.165 ns at tt
                                                                  behind one clkbuf_4 leaf whose registers spread 240 um
r19e   a clkbuf_4 leaf over 120 um takes size 8     532,760      slack (+0.016 / +0.025 ns), electrical and clocks pass;
                                                                  reset noise worst 0.264 of the supply at ff
=====  ===========================================  ===========  =========================================================

With the estimates fixed (r19d against r19b's route) the placement repair
adds 13,600 um2 more, the repair after the tree 1,238 buffers instead of
2,884, and the ECO's first reading finds 1,347 pins over 0.6 ns instead
of 2,065.

Trials that were not taken, each a repair session of its own on r18's
global placement with the placement repair's classes and margins:

============================================  ====================
setting                                       area added (um2)
============================================  ====================
as the flow (extraction-rule estimates)       66,719
noise cures off                               63,949
buffers planned anew (``-pre_placement``)     66,689
all buffer sizes offered                      66,281
============================================  ====================

The noise cures are kept, since they also guard the nets ahead of reset
pins. Neither other setting pays.

Not run on these layouts: LVS, DRC, antennas, power, the benches and the
scan shift, which the release run (r20) covers. The area target stays
missed by about 13,000 um2. The largest class left is the repair of long
wires. The placement picture shows the sequencer and the register file in
the channel beside row 3, not in the north strip and the north-west
corner where the plan puts them; fencing them there is untried.
