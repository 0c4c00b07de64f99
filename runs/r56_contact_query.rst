r56: the ECO's contact round by query
=====================================

Release 5.0's contact round kept the router off one cell contact that
the Makefile named. It now finds such contacts itself (commit bea0eef,
specification, Router contacts on cell contacts). We ran the new round
on a copy of r52's database, streamed the GDS from the result and ran
the deck on it, ran the query alone on r53's final database, and built
the layout once from a clean folder. The build folder was
``/var/cache/dnvc/contacts_build``, at four threads. The round on r52's
copy ran on the working tree while bea0eef to fe9a6db were written, and
the clean build ran at fe9a6db.

Cause
-----

The router keeps its contacts off the cell contacts that the LEF lists,
as pin shapes or obstructions. The query found that the LEF lacks 8 of
the 4,233 contacts of the 213 masters placed in release 5.0::

  cell contacts in the GDS alone, by master: sdfrtp_1 1, sdfrtp_2 1, sdfrtp_4 1, sdfstp_1 1, sdfstp_2 1, sdfstp_4 1, xor2_2 2

They are the ``RESET_B`` or ``SET_B`` contact of each scan flop with an
asynchronous reset or set, at (6.505, 0.765) and (6.640, 1.445) um in
the cell's frame, and two inner contacts of ``xor2_2``. The design has 9,327
instances of these masters. In r52 one router contact overlapped the
``SET_B`` contact of one of them, and the deck saw a cut 0.295 um long
(ct.1_b, two edges, r52's record).

The round
---------

On the database that goes into it, the round reads the contacts of every
placed master from the kit's cell GDS, places the mcon cut of every routed
via of every signal net against the contacts of the cells near it, and
judges each pair by ct.1, ct.1_b and ct.2. Each cell contact found gets an
obstruction on the mcon layer, and the nets of the cell and of the router
contact are routed again. The query then runs on the routed result, and
the round stops if anything is left. Before the run we checked the
placement of cell contacts against the database: the 11,387 LEF contacts
of the placed cells, in all four orientations that occur (R0 217,665
cells, MX 213,555, MY 9,489, R180 9,459), land exactly on contacts read
from the GDS, at the places that the database's own transform gives.
Moving ``u_sequencer.gap_write[1]`` in a scratch session, not written,
gave each kind of finding once: a coincident contact (no fault), ct.2 at
0.015 um, and ct.1 for a 0.010 um offset in y.

r52's database
--------------

We copied ``5_4_eco_slew_last.odb`` (the input of r52's last round) and
``5_route.sdc`` from r52's build into the build folder, then ran ``make
eco-contacts THREADS=4`` (5 s) and ``make run-final THREADS=4`` (15 s).
No cell was named::

  contacts: 162917 router contacts, 0 of them exactly on a cell contact, 1 breaking a rule
  eco: contact fault ct.1_b: u_sequencer.gap_write\[1\]$_DFFE_PN1P_ (sky130_fd_sc_hd__sdfstp_1 R0) pin SET_B,
    net net97503: router contact L1M1_PR at 1019.225 2144.805 1019.395 2144.975 and the cell's contact at
    1019.100 2144.805 1019.270 2144.975 overlap, merged 0.295 by 0.170 um (overlap 0.045 by 0.170 um)
  eco: cell contacts kept from the router: 1, nets routed again: net97503, _19135_,
    u_sequencer.gap_write\[1\], u_sequencer.gap_write\[0\], net94979
  contacts: 162916 router contacts, 0 of them exactly on a cell contact, 0 breaking a rule

The detailed router's first pass left 13 violations and its second none,
and the round changed no cell. The final DEF equals r53's line for line,
except the order of the pins in the connection lists of the
five nets routed again.

The deck
--------

``signoff run signoff/vault_engine.toml --only drc --out
/var/cache/dnvc/contacts_build/so_drc -j 4``, on the repaired copy's GDS
and DEF in the build folder, where the configuration's files point::

  PASS  drc          3 of 3 items passed, 619 s

The first attempt failed. The build folder held no SRAM LEF view, so the
GDS merge placed the eight macros as dummies, mirrored about their own
edge, and the deck failed on that alone::

  FAIL  drc          2 of 9 items passed, 618 s
    fail gds/cells: 8 cells differ between the GDS and the database: g_channel[0].u_framer.u_ring.u_macro
    (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (366.85, 2283.43) in the GDS, ...
    fail rule/m2.2, m3.2, m3.6, m4.2, m4.4a, m4.7 next to the misplaced macros

It reported no contact rule. ``run-final`` now makes the view first
(fe9a6db), and the second attempt is the pass above. Its folder was kept
as ``so_drc_no_sram_lef``.

r53's database
--------------

``make contact-query CONTACT_DB=.../rel53_build/.../6_final.odb
THREADS=4`` (1 s)::

  contacts: 162916 router contacts, 0 of them exactly on a cell contact, 0 breaking a rule

Clean build
-----------

``make final BUILD_DIR=build/full THREADS=4`` took 5.6 minutes (ECO stage
126 s). Its ``5_4_eco_slew_last.odb`` equals r52's byte for byte, and its
contact round found and repaired the same pair, with the same lines as
above. The ECO stage's figures equal r53's, and the round read no
extraction. Its final DEF equals the repaired copy's, and its GDS differs
only in the time stamps of the library and of 388 structures, so the
deck's pass above holds for it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r52, last ECO input
     - r52 copy after the round
     - r53 final
   * - router contacts
     - 162,917
     - 162,916
     - 162,916
   * - pairs found by the query
     - 1 (ct.1_b)
     - 0
     - 0
   * - deck, ct.1_b markers
     - 2 (r52's sign-off)
     - 0
     - 0 (r53's sign-off)

The test
--------

``make test-contact-query THREADS=4`` (under 2 s), with the copy of r52's
last ECO input at ``r52/5_4_eco_slew_last.odb`` beside the build folder
and the repaired copy's final database as ``CONTACT_DB``::

  cell GDS without the tap cell:
    sky130_fd_sc_hd__tapvpwrvgnd_1: no such cell
  r52's last ECO input:
  contact fault ct.1_b: u_sequencer.gap_write\[1\]$_DFFE_PN1P_ (sky130_fd_sc_hd__sdfstp_1 R0) pin SET_B, net net97503: ...

Without the copy it prints ``known case not run`` and fails.

Not checked
-----------

Timing, LVS and the other sign-off checks were not run on the repaired
copy. It changes no cell, and its routing equals r53's, which passed
them. Grade 2's configuration reads the same GDS and was not run for DRC
separately. The query leaves the macros' own contacts unread and stops if
a router contact lies within 0.19 um of a macro, which none does.
