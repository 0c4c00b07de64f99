r62: the resets that release 5.2 takes at a clock edge
======================================================

Release 5.2 takes three resets at a clock edge rather than at once: the
register file's ARM, commands and configuration, the channel reset on the
clk_core side, and the tracker's pipeline with the clear sweep. The
interface specification still said that every reset pin asserts its
domain's logic at once. We read the cycle counts from the RTL and then
measured them on the RTL bench, so that the interface specification
(Clocks, resets and power fail) could give them exactly.

What was run
------------

All runs were on commit f8821b9, on a scratch copy of the bench that is not
kept in the tree. The copy added a monitor to the bench top and widened two
sweeps:

- The monitor printed every DFI WRITE at the port, every ``dfi_wrdata_en``
  cycle, vault control's restore rewind with its ``writing`` flags, the
  framers' page-written reports, the first cycle of the channel reset, and
  the register file's ARM and SEQ_BASE for 30 cycles after each
  ``rst_ctl_n`` fall, and the register file's view of the core reset (the
  source of STATUS.CORE_IN_RESET) at each ``clk_ctl`` edge for 40 cycles
  after each ``rst_core_n`` edge. The row of the interface on
  CORE_IN_RESET, which said that it reads 1 while the reset lasts, was
  made exact from these.
- The ``rst_ctl_n`` sweep at a vault's start (run resets) went from 10.5
  cycles before the start edge to 0.5 after it, in both phases of
  ``clk_ctl``, where the bench sweeps 3.5 to 0.5.
- A new run restored two pages and let ``rst_nand_n`` fall in the middle of
  each of 21 cycles around the last WRITE of the first page.

The runs were restore, nand_resets, resets and the new run, at both grades,
with the simulator's usual settings. The ``rst_nand_n`` counts below are
taken from the 70 falls of that pin alone during RESTORING. Another 32 came
with ``rst_core_n``, which clears the synchronizer at once. Every run passed
the bench's own checks, also with the wider sweep: a vault started whole
with its configuration or not at all, and every page before RESTORE_PAGE
was whole in the DRAM.

Results
-------

Cycle 0 is the ``clk_core`` cycle in which the pin falls, and edge ``n`` is
the ``n``-th ``clk_core`` edge after the fall. A WRITE at cycle ``t`` is on
the port in the cycle that begins at edge ``t``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - from the RTL
     - measured, both grades
   * - ``rst_ctl_n``: ARM cleared
     - third ``clk_ctl`` edge
     - third (edge 5 or 6), 44 falls
   * - ``rst_ctl_n``: SEQ_BASE cleared
     - fourth ``clk_ctl`` edge
     - fourth (edge 7 or 8), 44 falls
   * - ``rst_ctl_n``: latest fall that still lets the vault start
     - 4.5 or 5.5 cycles before the start edge
     - 5.5 (one phase), 4.5 (the other)
   * - ``rst_core_n``: STATUS.CORE_IN_RESET reads 1
     - third ``clk_ctl`` edge after the fall
     - third, 114 falls in functional mode
   * - ``rst_core_n``: STATUS.CORE_IN_RESET reads 0 again
     - fourth or fifth ``clk_ctl`` edge after the rise, by phase
     - fourth (79 rises) or fifth (37 rises)
   * - ``rst_nand_n``: channel reset high
     - cycle 2, taken at edge 3
     - cycle 2, 70 falls in RESTORING
   * - ``rst_nand_n``: latest WRITE of a held page
     - cycle 5
     - cycle 5 (16 steps of the write sweep, each grade)
   * - ``rst_nand_n``: latest data cycle
     - cycle 10
     - cycle 10
   * - ``rst_nand_n``: latest last WRITE of a page counted as written
     - cycle -3
     - cycle -3 counted, cycle -2 dropped

The reasoning behind the ``rst_nand_n`` counts follows the RTL:

- The channel reset comes from a two-flop synchronizer, so it is high in
  cycle 2. Vault control's restore rewind acts in that cycle and raises the
  sequencer's abort at edge 3, and the framers drop their pages at edge 3.
- The abort cancels an access that has not issued. A WRITE that issues in
  cycle 3 goes through the command stage and the port flops, so it is on
  the port at cycle 5, with its data in cycles 7 to 10.
- A framer's page-written report comes four cycles after the page's last
  WRITE and clears the page's flag at the next edge. The rewind, in cycle
  2, counts the page as written only if the flag was clear by then, so its
  last WRITE came in cycle -3 or earlier.

In the new run at grade 1, the falls that put the first page's last WRITE
at cycles -2 to 5 left RESTORE_PAGE on that page, with all 32 lines in the
DRAM, and those that put it at cycle -3 or earlier moved RESTORE_PAGE on.
Three steps of the sweep::

  step  last WRITE of page 00050002  RESTORE_PAGE  page whole in the DRAM
  2     cycle -2                     00050002      yes
  3     cycle -3                     00050003      yes
  4     cycle 5                      00050002      yes

Not checked
-----------

- A fall close to a clock edge, where a synchronizer's first flop can take
  it one edge late. The RTL bench has no such case, and the interface's
  one-edge-later rule rests on the synchronizer's structure.
- The netlists. The counts come from the RTL alone.
- The bench itself checks none of these cycle counts. Its checks are the
  ones listed above, which hold whichever way each count falls.
