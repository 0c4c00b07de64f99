r21: a third attempt at the area target
=======================================

Release 1.1 (r20, commit ee11e90) left 533,821 um2 of standard cells
against the release's 520,000. This attempt looked for the 14,000 um2 in
four places: the synthesized netlist, the repairs' choices, the clock
tree's small cells and the global-route step. Ideas that a repair
session on r20's databases could judge were judged there; the synthesis,
balance, port buffer and global-route changes went into three layouts,
``make final THREADS=4`` on working trees after commit 658a8cd. None of
them came out below r20, so the release stays as it is and the flow is
unchanged.

Where the area sits
-------------------

On r20's global placement the placement repair adds 66,719 um2, 65,724
of it in new cells. By the half perimeter of each repaired net at global
placement:

==========================================  =====  ==========
net span (um)                               nets   area (um2)
==========================================  =====  ==========
under 500                                   3,445  18,724
500 to 1,500                                1,371  21,725
over 1,500                                  486    17,941
scan_en                                     1      4,732
other ports, and nets renamed on the way    157    2,603
==========================================  =====  ==========

Most of the long nets are the buses of the read and restore paths. The
DFI read data registers in the north strip drive the check logic in the
middle of the channel (4,182 um2 of repair on their nets), the relay
carries 128 bits on to the four staging banks, and the DFI output
registers take their inputs from the encoder and the sequencer, which
also sit in the channel (5,258 um2). Fencing that logic into the north
strip, where the plan puts the sequencer, moves the long haul onto the
relay bits instead of removing it, since the buses cross the die either
way. We estimate the gain at about 1,500 um2, the fan-out of the read
data bits into the check trees against 128 relay bits of one load each,
so the fence was not built.

Sessions on r20's databases
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - idea
     - measured
     - result
   * - weak drivers upsized before the placement repair (703 drivers of
       nets under 500 um with clean input slew)
     - repair +64,522 um2, upsizing +3,955 um2
     - +1,758 um2 against the flow: the upsizing costs more than the
       buffers that it saves
   * - a planned scan_en tree (a buf_4 per 32 registers within 160 um,
       buf_8 branches), then the repair
     - +67,919 um2
     - +1,200 um2: the scan registers are sparse, 618 leaves of 14 on
       average, against the repair's own 732 buffers
   * - noise cures off (on the placement of r21a)
     - 65,655 against 67,795 um2
     - -2,140 um2, but the cures guard the reset nets and SRAM inputs;
       kept
   * - area recovery by the setup repair on the built tree
     - 2,353 buffers out, 3,500 in
     - taken back by the repair itself: timed in full it ended worse
   * - leaf buffers below gates with up to 4 or 8 registers dropped
     - tt clock-pin slew 0.318 and 0.669 ns
     - the gates cannot drive their registers within 0.15 ns
   * - gate copies merged where two copies of one gate hang on one trunk
     - 48 of 666 gates
     - under 1,000 um2; not built
   * - global-route repair planning every net's buffers anew
     - +11,546 um2 against +7,656 by class
     - worse

Synthesis was also run with other settings, outside the flow, from the
same RTL and constraints:

==================================  ======  ==========  ==============
synthesis                           cells   area (um2)  worst slack
==================================  ======  ==========  ==============
as built                            29,384  323,376     +0.604 ns
area goal                           29,384  323,376     +0.604 ns
higher effort                       28,449  320,068     +0.109 ns
higher effort, best of 8 tries      28,207  319,174     +0.218 ns
highest effort                      28,112  319,249     -0.991 ns
registers free to merge             29,219  322,129     -1.058 ns
==================================  ======  ==========  ==============

Sixteen tries gave the same netlist as eight. Letting synthesis merge
registers removed 44 of 8,715 and missed the clock, and sign-off's RTL
check pairs registers by name, so the registers stay kept.

Layouts
-------

Areas are the standard cells of each database without taps, fill and
antenna diodes, summed from its masters.

=====  =============================================  ==========  ==========  ==========
run    change                                         tree, hold  global rt   note
=====  =============================================  ==========  ==========  ==========
r20    release 1.1                                    512,286     525,524     final 532,760
r21a   synthesis at higher effort, best of 8 tries    511,934     527,995     see below
r21b   r21a, balance by plain clock buffers, input    510,951     530,025     see below
       port buffers sized by span, global-route
       margins at the 95th percentile
r21c   r21b, setup repair at global route on          510,951     525,981     see below
       failing paths only
=====  =============================================  ==========  ==========  ==========

- **r21a.** The smaller netlist saved 4,407 um2 at global placement and
  3,331 after the placement repair, but the tree and its repair took
  most of that back (-353 um2 after the hold sessions), and global route
  ended 2,471 um2 above r20's.
- **r21b.**

  - Balance by clkbuf_1 and clkbuf_2 alone (12.5 um2 per ns against 22
    for the delay cell) and buf_2 for the 177 input ports whose nets stay
    within 100 um saved 982 um2 by the end of the tree steps.
  - The global-route margins at the 95th percentile of r20's gap (slew 5,
    12 and 16 %, load 7, 15 and 18 %, from ``make estimate-gap`` on r20's
    final database) cut the long-net buffers of that step from 1,054 to
    699.
  - The setup repair there then met a 0.056 ns miss on
    ``dfi_wrdata[83]`` by sizing the whole block: 734 buffers added and
    1,378 cells resized.
  - The ECO's first reading found 2,288 pins over 0.6 ns at ss (r20:
    1,522), 261 of them over the limit (r20: 84). Its first slew round
    routed 868 nets again, through 11,082 routing violations before it
    converged, and the next one still found 114 misses.
- **r21c.** With the setup repair at global route held to the cells of
  failing paths, as after the tree, the step came out at 525,981 um2,
  level with r20. It added 2,080 cells (15,524 um2) against r20's 1,523
  (11,655), 608 of them behind buf_2 repeaters of the placement repair.
  The DFI output miss stayed (-0.051 ns on the routed extraction), and the
  ECO's func round closed it (+0.039 ns); its first reading found 2,583
  pins over 0.6 ns.

Result
------

No change measured here reaches the target, and none that pays survives
the repair steps that follow it: a change upstream moves the figure at
global route by up to 4,000 um2 either way. The area is set by the slew repair
of the buses that cross the die at the 0.75 ns transition limit, which
holds the SRAM inputs, on the outline that 45 % utilization fixes. Three
attempts (r17 to r18, r19 and this one) have missed 520,000 um2, and the
best figure stays r20's 533,821 um2.

Not run on these layouts: sign-off, since none was below r20 at global
route. Each ECO was stopped by hand in a slew round: r21a's where the
router had stayed at 80 violations for five passes, r21b's in its second
slew round at 44 violations, r21c's in its first at 98. At the 95th
percentile the global-route margins leave the ECO 50 to 70 % more pins to
repair, and its rounds no longer converge in a few passes, so those
margins are not taken either.
