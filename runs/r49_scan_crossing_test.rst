r49: scan chains across domains on a shorter chain bound
========================================================

Release 5.0's flops will not fit 16 per-domain chains, so the scan step now
joins domains where the rounding needs more than 16 chains and puts a
lockup latch at each join (specification, Scan). The present RTL fits 16
chains at 600 flops, so we tried the new path with a bound that only a test
run sets, ``SCAN_MAX_LENGTH=550``, on every make call of one build at four
threads: placement, the floorplan and scan check, equivalence, the early
sign-off run, the clock tree, routing and the final layout, the chain trace,
the shift flush, the hand-off views, the capture bench on the routed netlist
and sign-off's slack, structure, crossings, equiv and rtl checks alone on
that layout (``signoff run --only``, each with its own output folder). The
same build was then made again at the default bound. Every stage took
under three minutes.

Chains
------

The 8,706 scan flops (7,263 ``clk_core``, 968 ``clk_nand``, 475
``clk_ctl``, none on the falling edge) need 14 + 2 + 1 = 17 chains of 550.
Only a join of ``clk_core`` and ``clk_nand`` saves a chain (15 for their
8,231 flops), so the stitch made one::

  scan domains joined: clk_core + clk_nand, clk_ctl, 16 chains
  scan chain 13: lockup latch scan_lockup_13_1 behind u_tracker.g_read\[2\].read_hold\[23\]$_DFFE_PP_ on _00514_
  scan chain 13: clk_core,clk_nand, 549 flops

Chain 13 holds the last 130 ``clk_core`` flops, from the tracker and walker
at the south end of that domain, then the latch, then 419 ``clk_nand``
flops of the channel ports. The first try ran ``clk_core`` from its south
end, which left the crossing chain with 130 DFI port registers of the north
strip, all fed from ports, and the stitch stopped on FLW 933 (a segment of
first stages only). Running the first domain toward the second cured it and
shortened the hop to the latch.

On the built tree the reorder kept the segments and moved the latch onto
the clock net of the segment's new last register (``clk_core_leaf_61``).
With 8,706 flops in 8,800 places the whole leaf groups left no cut for five
halvings, so one leaf group was cut at each (4 to 12 flops a side), and the
chains came out at 544 to 550 flops::

  scan reordered all chains: 4659 hops to a later clock, worst 0.093 ns, scan wire 260.4 mm

Checks on the test layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - 89 and 135 checks passed; ``scan_crossing`` 1 chain across domains
       with the per-domain rounding at 17
   * - ``make test-check-scan``
     - both bad inputs refused: chain 13 "crosses from clk_core to clk_nand
       without a lockup latch", and ``scan_crossing`` failing at 600
   * - ``make sim-scan``, placed and final netlists
     - 16 chains pass, chain 13 measured at 549 cycles for 549 flops
   * - ``make test-scan-trace``, ``make handoff``
     - the swapped order refused; every chain traced, the latch listed
   * - ``make sim-capture-netlist``
     - pass at ss and ff, no timing-check violation; chain 13 changed 77
       flops in the clk_core capture and 85 in the clk_nand capture
   * - ``make early``
     - lock, placement, exceptions, constrained and sdc passed
   * - ``make equivalence``
     - INCONCLUSIVE with the latch (unmatched register
       ``scan_lockup_13_1``); equal, register by register, with the latch
       turned into a wire in the proof's copy (28 s)
   * - ``signoff run --only slack``
     - 66 of 66 items passed, setup +0.256 ns, hold +0.080 ns
   * - ``signoff run --only structure,crossings,equiv,rtl``
     - crossings, equiv and rtl passed with the latch in the final netlist;
       structure failed on it (below)

Sign-off's shift mode times both hops through the latch on the routed
layout (``timing/shift/*/sta.tsv``, tabs as spaces), at ss::

  slack max setup 0 15.400813 g_channel[0].u_channel.ch_tx_data[4]$_DFF_PN0_/SCD scan_lockup_13_1/Q
  slack max latch setup 0 17.928402 scan_lockup_13_1/D u_tracker.g_read[0].read_hold[18]$_DFFE_PP_/Q
  slack min hold 0 1.001133 scan_lockup_13_1/D u_tracker.g_read[0].read_hold[18]$_DFFE_PP_/Q
  slack min hold 0 21.677730 g_channel[0].u_channel.ch_tx_data[4]$_DFF_PN0_/SCD scan_lockup_13_1/Q

and at ff::

  slack max setup 0 17.760931 g_channel[0].u_channel.ch_tx_data[4]$_DFF_PN0_/SCD scan_lockup_13_1/Q
  slack max latch setup 0 18.544556 scan_lockup_13_1/D u_tracker.g_read[0].read_hold[18]$_DFFE_PP_/Q
  slack min hold 0 0.255770 scan_lockup_13_1/D u_tracker.g_read[0].read_hold[18]$_DFFE_PP_/Q
  slack min hold 0 20.490436 g_channel[0].u_channel.ch_tx_data[4]$_DFF_PN0_/SCD scan_lockup_13_1/Q

The hop into the latch is a same-edge hold check on one leaf net, and the
hop out of it has half the shift period on either side, since the latch
launches on the falling edge. The timer's own reading of the same layout
with the hand-off extraction agrees within 0.1 ns. At ss the launching
register's clock arrives at 4.29 to 4.74 ns in shift (early and late) and
the receiving register's at 4.20 to 4.64 ns.

Default bound
-------------

At 600 the stitch wrote the same chain file as the code before the change,
byte for byte, on the same placement, and the reorder wrote the same chain
file with the code before and after the change on the same tree. The
floorplan and scan check passed with no chain across domains, the proof
passed with no latch to take out, the flush passed all 16 chains of the
final netlist, and ``make test-check-scan`` failed on both cases, as it
must without a crossing chain.

========================================  ===============  ===============
figure                                    600 (default)    550 (test run)
========================================  ===============  ===============
chains                                    13 + 2 + 1       15 + 1, one across
longest chain                             559              550
lockup latches                            0                1
reordered hops to a later clock, worst    4,616, 0.129 ns  4,659, 0.093 ns
scan wire (Manhattan, after reorder)      255.3 mm         260.4 mm
standard-cell area                        522,003 um2      522,288 um2
========================================  ===============  ===============

Open
----

Sign-off's structure check refuses the latch until it is listed::

  FAIL  structure    6 of 7 items passed, 12 s
          fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_13_1

With an ``[[allow]]`` entry for ``scan_lockup_*`` (what ``latch``, with the
reason from the specification's Scan section) in a copy of the
configuration, the check passed, 7 of 7. The entry is not committed,
because a listed name that matches nothing fails the same check, and the
present layout at 600 has no latch. It goes into the common configuration
with the release 5.0 RTL, whose flops need the crossing.

Not run on the test layout: the rest of sign-off (bench, gate simulation,
clocks, electrical, DRC, LVS, power and IR). No layout with release 5.0's
flop counts was made, since that RTL is not final.
