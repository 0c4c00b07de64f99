r51: channel floorplan and clk_nand trunk for grade 2
=====================================================

Release 5.0's channel RTL (0fccd3d) moves the outbound FIFO's read side
beside its storage and adds an output buffer by the pins. Laid out with
release 4.1's floorplan, the read stage fell in the south strip with the
other ``clk_nand`` registers, 1.2 mm from its storage, and the flow closed
against grade 1. This run lays the channel ports out as the plan places
them and closes the flow against grade 2 (design review, T3). Build folder
``/var/cache/dnvc/h_nand_build``, ``THREADS=4``, commits f326c6b to
6ff8fd1.

The scan step ran with a chain bound of 620 flops (12 + 1 + 3 chains), in
a change that is not committed: at 600 the domains need 17 chains
(design review, T1), and the step stops. The chains of this layout are
therefore not the release's, and nothing here checks them.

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

The first layouts failed on channel cells assigned to the wrong side, each
seen in the placement's worst paths at ss (grade 2, ideal clocks):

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

Figures of the last layout
--------------------------

At placement every class meets grade 2 with ideal clocks: ``clk_nand``
+0.74 ns (write-pointer synchronizer to ``tx_read_word``), the crossings
+3.45 ns, recovery +1.33 ns, ``clk_core`` +1.22 ns. The floorplan check
finds the read stages at most 1,453 um of route from ``clk_nand``, the
storage within the gap and the 150 um above it, the output buffers in the
strip at most 264 um across from their pins, and the lowest ``clk_core``
register at 657 um against the lowest directory clock pin at 268 um.

Placed tree at ss (``make clock-estimate``): the read stages arrive at
2.04 to 2.07 ns before the balance, inside the strip's 1.76 to 2.41 ns, so
the balance needs 17 cells and ``clk_nand`` spans 1.95 to 2.41 ns.

At global route the repair ends at +0.179 ns (``dfi_wrdata[10]``) with no
failing endpoint. The router reports 1,788 gcell edges over capacity,
729 gcells in the picture, mostly among the framers as before, and
detailed routing ends with no violation. The ECO ends at +0.090 ns setup
at ss and +0.082 ns hold at ff on the flow's extraction, with no slew
violation.

Clock report (``make clock-report``), ss, func:

========  =======  ==============  ======  ===========  =======
tree      sinks    arrival ns      skew    tree slew    result
========  =======  ==============  ======  ===========  =======
clk_core  7,447    2.779 to 3.329  0.550   484 ps       over
clk_nand  1,496    1.991 to 2.486  0.495   314 ps       pass
clk_ctl   475      2.612 to 3.143  0.531   292 ps       pass
========  =======  ==============  ======  ===========  =======

``clk_nand`` in shift: 4.246 to 4.741 ns (skew 0.495 ns). Its read stages
land at 2.128 to 2.166 ns and the strip at 1.991 to 2.486 ns. The
``clk_core`` row fails insertion: its latest sink is an outbound storage
register of channel 1 at 3.329 ns, behind a far run with two repeaters,
where release 4.1's latest was a tracker register at 3.221 ns.

Grade 2 sign-off timing (``signoff run signoff/vault_engine_sg2.toml
--only timing``): parasitics, corners, electrical, slack, exceptions,
constrained, clocks and sdc pass, setup +0.023 ns and hold +0.083 ns.
Worst path of each class at ss in func, from sign-off's own report:

====================  =========  =========  ===================================================
class                 endpoints  worst ns   path
====================  =========  =========  ===================================================
clk_nand to clk_core  176        +2.919     inbound storage to ``rx_word_held``
clk_core to clk_nand  168        +3.385     ``core_side_reset`` to the core-ready synchronizer
clk_nand internal     2,846      +0.846     write-pointer synchronizer to ``tx_read_word``
``ch_*`` inputs       108        +0.023     ``ch_rx_valid[2]`` to ``rx_beat_data[9]``
``ch_*`` outputs      76         +2.615     ``ch_tx_data[9]``
clk_nand recovery     572        +0.892     channel 3's nand reset to ``tx_sent[2]``
====================  =========  =========  ===================================================

Grade 1 on the same database (``signoff run signoff/vault_engine.toml
--only timing``) passes the same eight checks, setup +0.170 ns (a DFI
output, as at grade 2 in ``clk_core``) and hold +0.083 ns; its
``clk_nand`` classes keep 1.4 to 5.9 ns, the ``ch_*`` inputs +1.448 ns.

Open
----

- ``clk_core`` insertion: 3.329 ns against 3.0 ns, 0.11 ns later than
  release 4.1, at the outbound storage.
- The grade 2 ``ch_*`` inputs keep 0.023 ns: ``ch_rx_valid`` fans out to
  the 18 enables of the receive beat register.
- The scan chains of the release, which need the chain-crossing rule.
- Equivalence of the placed netlist (``make equivalence``) ends
  inconclusive: 68 points differ on an unknown bit of the reference,
  beside the beat data registers (``ch_tx_data``). The output buffer has
  three entries behind a two-bit read pointer, so its read mux has an
  undefined fourth input in the RTL. The layout does not change logic, and
  this is left to the RTL.
- Not run: the bench, DRC, LVS, IR drop, power and the rest of sign-off.
