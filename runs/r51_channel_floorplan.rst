r51: channel floorplan and clk_nand trunk for grade 2
=====================================================

Release 5.0's channel RTL (0fccd3d) moves the outbound FIFO's read side
beside its storage and adds an output buffer by the pins. Laid out with
release 4.1's floorplan, the read stage fell in the south strip with the
other ``clk_nand`` registers, 1.2 mm from its storage, and the flow closed
against grade 1. This run lays the channel ports out as the plan places
them and closes the flow against grade 2 (design review, T3). Build folder
``/var/cache/dnvc/h_nand_build``, ``THREADS=4``.

- r51a: commits f326c6b to 6ff8fd1, on release 5.0's first RTL. The scan
  step ran with a chain bound of 620 flops in a change that was not
  committed, since at 600 the domains need 17 chains (design review, T1)
  and chains could not yet cross domains.
- r51b: 9a8c42a and 4f0267c, the same floorplan merged with the chains
  across domains, the ``clk_core`` far-trunk tree of r47 and the channel
  port's plain buffer entries. Its chains are the release's (16 of at most
  600, one across ``clk_core`` and ``clk_nand``).

Changes
-------

- Make gives the synthesis and layout sessions ``SPEED_GRADE=2``, which
  the grade table reads when no configuration sets ``speed_grade``.
- The read stages take a box at the bottom of gap 2-3, centred on the
  ``clk_nand`` pin, its far corners 1.45 mm of route from it. The storage
  takes a band across the channel at the bottom of row 2. Each channel's
  nand half takes a box over its own stream pins.
- A FIFO's read mux stays with its storage, and every other channel cell
  goes with the registers that its output reaches.
- The read stages take a ``clk_nand`` trunk of their own up the centre
  channel, with plain leaves.
- The floorplan check holds the new rules, and ``make
  test-check-floorplan`` shows it failing on a spoiled placement.

Cell assignment
---------------

The first layouts of r51a failed on channel cells assigned to the wrong
side, each seen in the placement's worst paths at ss (grade 2, ideal
clocks):

==========================================  ========  ========  ==========================================
rule for a channel port's logic cells       clk_nand  recovery  cause
==========================================  ========  ========  ==========================================
release 4.1's floorplan                     -2.53     +0.69     read stage in the strip, 1.2 mm from its
                                                                storage
neighbours' vote, read stage box            -3.23     -2.62     a gate of each read mux voted into the
                                                                strip by the read register's loads
registers that the output reaches           +0.56     +0.79     inbound read muxes beside the framers
register drivers only                       -1.50     -1.65     gates ahead of ``ch_rx_ready`` north
read muxes with their storage, the rest     +0.74     +1.33
by the registers they reach
==========================================  ========  ========  ==========================================

The third rule went to sign-off. All four words of each inbound FIFO then
crossed the die, and grade 2 failed the crossing bound::

  fail setup/func/ss_100C_1v60: -2.2278 ns (at least 0),
  g_channel[3].u_channel.u_rx_fifo.g_word[2].word_data[7]$_DFF_P_/Q to
  g_channel[3].u_channel.rx_word_held[7]$_DFF_PN0_/D; 7 of 20230
  endpoints miss

The last rule keeps one word per FIFO on the long wire. A gate whose nets
are all large (the enable of the beat registers' clock gates) had stayed
unassigned, been kept out of every region and landed 1.2 mm from its
channel; it now follows the drivers of its inputs.

Figures
-------

At placement every class meets grade 2 with ideal clocks in r51b:
``clk_nand`` +0.52 ns (write-pointer synchronizer to ``tx_read_word``),
the crossings +3.09 ns, recovery +1.33 ns, ``clk_core`` +1.05 ns. The
floorplan check passes all 139 rows: the read stages at most 1,448 um of
route from ``clk_nand``, the storage within the gap and the 150 um above
it, the output buffers in the strip at most 263 um across from their pins,
the lowest ``clk_core`` register at 654 um against the lowest directory
clock pin at 268 um.

On the placed tree at ss (``make clock-estimate``) the read stages arrive
at 2.07 to 2.08 ns before the balance, inside the strip's 1.77 to 2.43 ns,
so the balance needs 15 cells and ``clk_nand`` spans 1.97 to 2.42 ns.

At global route the repair ends at +0.160 ns (``dfi_rddata_en``) with no
failing endpoint; the router's congestion total is 805 (1,788 in r51a),
the tightest area (106%) just above the read-stage box, and detailed
routing ends with no violation. The ECO ends at +0.108 ns setup at ss and
+0.093 ns hold at ff on the flow's extraction, with one clock pin over its
slew limit (below).

=========================================  =================  =================
figure (ss unless named)                   r51a               r51b
=========================================  =================  =================
``clk_nand`` routed, func                  1.991 to 2.486     1.989 to 2.475
``clk_nand`` skew, func / shift            0.495 / 0.495      0.486 / 0.486
read stages routed                         2.128 to 2.166     2.116 to 2.148
``clk_nand`` clock-path slew               314 ps             286 ps
``clk_core`` routed                        2.779 to 3.329     2.675 to 3.388
``clk_core`` skew, clock-path slew         0.550, 484 ps      0.713, 551 ps
grade 2 setup / hold (sign-off)            +0.023 / +0.083    +0.208 / +0.091
grade 1 setup / hold (sign-off)            +0.170 / +0.083    +0.208 / +0.091
standard cells (um2)                       550,811            551,778
=========================================  =================  =================

Grade 2 sign-off timing (``signoff run signoff/vault_engine_sg2.toml
--only timing``) on r51b passes parasitics, corners, electrical, slack,
exceptions, constrained, clocks and sdc. Worst path of each class at ss in
func, from sign-off's report:

====================  =========  =========  ===================================================
class                 endpoints  worst ns   path
====================  =========  =========  ===================================================
clk_nand to clk_core  176        +2.765     inbound storage to ``rx_word_held``
clk_core to clk_nand  168        +3.175     ``core_side_reset`` to the core-ready synchronizer
clk_nand internal     2,846      +0.952     ``rx_low_valid`` to ``rx_room``
``ch_*`` inputs       108        +0.836     ``ch_rx_valid[0]`` to ``rx_beat_data[6]``
``ch_*`` outputs      76         +2.535     ``ch_tx_data[50]``
clk_nand recovery     572        +0.973     channel 0's nand reset to ``tx_sent[3]``
====================  =========  =========  ===================================================

Grade 1 on the same database (``signoff run signoff/vault_engine.toml
--only timing``) passes the same eight checks; its ``clk_nand`` classes
keep +1.0 to +5.7 ns, the ``ch_*`` inputs +2.261 ns. Both grades' worst
setup path is a DFI output of ``clk_core``.

The clock report fails ``clk_core`` in r51b on insertion, skew and
clock-path slew. Its latest sink is ``u_directory_3``'s ``clk1`` at
3.388 ns, on a far run of three repeaters whose second drives 1,021 um
of wire (0.612 ns, 551 ps of slew at the next repeater), and behind a
clkbuf_4 that the balance put ahead of the pin. In r47 the same tree on
release 4.1's floorplan gave 2.621 to 3.171 ns.

Open
----

- ``clk_core`` on this floorplan: insertion 3.388 ns, skew 0.713 ns and
  551 ps of clock-path slew at ss, all over their limits. Whether the
  read-stage box, which lies on the far runs' way down the channel and
  under the tightest gcells, lengthens that run was not measured.
- The scan chains of r51a were not the release's; r51b has them, but the
  shift simulation and scan checks of sign-off were not run here.
- Equivalence of the placed netlist (``make equivalence``) ends
  inconclusive in both layouts: 68 points differ on an unknown bit of the
  reference, at the beat data registers (``ch_tx_data``). The output
  buffer has three entries behind a two-bit read pointer, so the RTL's
  read of entry 3 is undefined. The layout does not change logic, and this
  is left to the RTL.
- Not run: the bench, DRC, LVS, IR drop, power and the rest of sign-off.
