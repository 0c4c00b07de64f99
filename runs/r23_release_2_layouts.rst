r23: release 2 layouts, clock tree and closure
==============================================

Layouts on the floorplan of r22 (trial g), on the working tree between
e9623f7 and c7f61b3, with ``make final THREADS=8`` (about 6 minutes to the
final database), judged with ``make clock-report`` and ``signoff run
--only slack,electrical``. Tree variants were first judged on the placed
tree with ``make clock-estimate`` (slow corner, estimates).

Tree on the placed database
---------------------------

Release 1.1's tree on the new placement put clk_core at 3.98 ns on the
estimates (against 4.31 in r20), with the mux driving 17 roots (0.58 ns)
and runs that ended in a repeater feeding their spines. The steps that
followed, latest clk_core sink before the balance:

==============================================================  =========
tree                                                            latest
==============================================================  =========
release 1.1's tree on the new placement                         3.98 ns
runs with their items on the nearest repeater, 5 within 1.1 mm  3.61 ns
the same with 4 within 700 um (29 runs, mux 0.8 ns)             4.15 ns
branch buffers under the mux, fork at the centre                3.87 ns
fork at the item nearest the mux                                3.80 ns
tracker and walker in the gap between rows 2 and 3              3.41 ns
==============================================================  =========

Routed layouts
--------------

======  ================================================  =================  ==========  ==========================
layout  change                                            clk_core at ss     tree slew   sign-off slack, electrical
======  ================================================  =================  ==========  ==========================
r23a    runs of 5 within 1.1 mm, items on the nearest      2.39 to 4.07 ns    0.684 ns    hold -0.0004 ns (shift,
        repeater                                                                          ff); one pin 0.769 ns
r23b    branches, fork at the nearest item, tracker in     2.41 to 3.72 ns    0.558 ns    pass (+0.349, +0.007)
        gap 2-3, repeaters 1.35 mm apart
r23c    repeaters 1.2 mm apart                             2.40 to 3.86 ns    0.417 ns    not run
r23d    a clkbuf_4 next to each padded macro pin           2.41 to 3.90 ns    0.422 ns    pass (+0.093, +0.031)
======  ================================================  =================  ==========  ==========================

- r23a: one repeater fed eight items over 1.3 mm and reached 0.68 ns of
  slew once routed, above the 0.5 ns clock-path limit.
- r23b: the root of a run 1.35 mm long routed to 1.65 mm of wire and
  0.56 ns of slew, so the repeaters went back to 1.2 mm apart (r23c),
  at 0.14 ns of insertion.
- r23c: a clkbuf_1 balance cell ahead of ``u_directory_0``'s ``clk1`` put
  0.1505 ns on the pin at tt, against sign-off's 0.15 ns. The cell next to
  a padded macro pin is now at least a clkbuf_4 (r23d: 130 ps worst).

Two ECO failures came first. The DFI read delay step runs again inside the
ECO and must find the delay cells that placement put in. An antenna diode
beside a port's slew buffer stopped its search and it tried to insert
ahead of a held buffer (RSZ-3003); with that mended it still missed the
cells that setup repair had resized, inserted a second pair, and left
-4.38 ns of setup on ``dfi_rddata[86]`` (path through 30 buffers, because
the port buffers had also been kept 700 um from their pins, see r22). The
step now searches every buffer below the pin and knows its cells by name.

r23d's latest sink, a row 4 directory read register:

::

  u_core_clock.u_pulse_gate.u_cell  sdlclkp_4   0.359   out 0.475
  u_core_clock.u_shift_mux.u_cell   mux2_8      0.387   out 0.862  (5 loads)
  clk_core_branch_0                 clkbuf_16   0.334   out 1.200  (8 loads)
  clk_core_root_4                   clkbuf_16   0.444   out 1.646  (963 um)
  clk_core_repeater_4_1             clkbuf_16   0.555   out 2.222  (1,046 um)
  clk_core_repeater_4_2             clkbuf_16   0.527   out 2.768  (896 um)
  clk_core_repeater_4_3             clkbuf_16   0.513   out 3.294  (1,112 um, 4 loads)
  clk_core_trunk_18                 clkbuf_16   0.330   out 3.628
  clk_core_leaf_76                  clkbuf_16   0.264   out 3.893

The register stands 2.6 mm of route from the root and its run routed to
4.0 mm. The DFI port registers sit at 2.41 to 2.60 ns, so the 0.6 ns
window stays open, and the insertion target is missed by 0.9 ns.
