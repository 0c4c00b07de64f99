r27: layouts of the metal-only change (release 2.1)
===================================================

The change's stage (``eco/vault_truncated.tcl``) runs on release 2.0's
final database, rebuilt from ad98f5a in the build folder and equal to r25's
stamps, and takes about 20 seconds. Each layout below was judged by the
flow's own measure (``flow/eco_measure.tcl``, slow corner, 0.6 ns report
limit) and the first and last by ``signoff run ... --only
frozen,goals,timing,routing,antenna,placement``. Run names r27a to r27i
are the trials in order.

First layout (r27a, commit 13bddf9)
-----------------------------------

All 19 gates and both registers on spares: the read terms and the
IRQ_ENABLE register in ``spare_g04``, the status side and the interrupt in
``spare_g01``, every input tapped where it stood. The global route ran with
unlimited capacity.

::

  FAIL  electrical   19 of 28 items passed
        fail slew/func/ss_100C_1v60: 48 pins over; worst spare_g01_nor2_0/B 1.866 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_vault.manifest_complete_status$_DFF_PN0_/Q 145.4 fF
  FAIL  clocks       24 of 27 items passed
        fail slew/func/tt_025C_1v80: 168.48 ps (at most 150), spare_g01_sdfrtp_0/CLK
  PASS  slack        66 of 66 items passed
  PASS  frozen       8 of 8 items passed

Cause: the nets tapped near the read mux come from x1 cells (an a221oi, an
a31oi, a NOR2 decode, x1 flops), and the spares stand 100 to 650 um away.
Sign-off read 1.36 to 1.75 ns on the a221oi and a31oi outputs, 1.39 ns on
the write data register, 1.40 ns on the IRQ_STATUS[4] register's 468 um
output, 1.87 ns on MANIFEST_COMPLETE (648 um), and 0.77 ns on the IRQ
reset net. The IRQ_STATUS[4] register hung on a clkbuf_4 leaf 207 um away.

Calibration from r27a's sign-off report: an inv_2 drives 324 um at 0.48
ns, a NOR2 at 2 about 0.004 ns per um, an x1 flop about 0.003 ns per um.

Routing trials on r27a's netlist
--------------------------------

===========================================  ==============  ===================
global and detailed route                    other nets      result
===========================================  ==============  ===================
unlimited capacity (r27a)                    123             clean
normal capacity (r27b)                       116, 105 (1)    clean
normal capacity, congestion allowed (r27c)   105             clean
detailed route alone (r27d)                  111             clean
detailed route -quick or 1 to 4 iterations   123             clean
===========================================  ==============  ===================

(1) after the leaf choice was corrected. No router setting kept the other
nets in place; the detailed router moves them under dont_touch too, and a
detailed route of the unchanged database moved none.

Second design (r27e to r27i)
----------------------------

The read terms are rebuilt to take only strong nets: bit 4 and bit 9 get
an OR on both inputs of the B product of their a221oi (buf_2, buf_6 and
the STATUS select, 60 to 120 um away), and bit 8's ID input moves to a tie.
Only inverters and muxes drive between the groups. ``spare_g04`` is then
full, and three taps remain on x1 cells that no group reaches: the
IRQ_STATUS read decode, the write data register and the report register.
Cells are added for them on fill sites (the fallback; placement kept).

==========  ============================================  ===========================
run         change                                         worst slew, flow's measure
==========  ============================================  ===========================
r27e        MANIFEST_COMPLETE repeated by a spare mux     0.88 ns (mux over 430 um)
r27f        repeated by two spare inverters                0.76 ns
r27g        and2b placed a third of the way to them        0.73 ns (old ctl_irq term)
r27h        nets that only gain pins keep their wires      209 other nets moved, no gain
r27i        no global route                                0.84 ns
==========  ============================================  ===========================

r27g was kept (commit 179a7cd): 27 spare cells in ``spare_g01``,
``spare_g04`` and ``spare_g09``, three added cells, 52 nets touched, 182
other nets moved by the routers, no routing or antenna violation. A fourth
added buffer on the old ctl_irq term (0.73 ns) was tried and dropped, since
sign-off passed without it:

::

  PASS  frozen       7 of 7 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        66 of 66 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       27 of 27 items passed
  figures: cells_added 3, cells_removed 0, cells_moved 0, nets_rerouted 324

Not checked in these trials: DRC, LVS, power, IR, equivalence, the
benches; those ran in r28.
