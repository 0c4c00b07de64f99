r55: two DRAM spacings by proof, and the test-mode bench at 7.5 ns
==================================================================

No RTL or layout changed. The work was run on commits cdd552d (test-mode
bench) and f62bead (proof), on the RTL of release 5.0, at three threads.

Cause
-----

The DRAM model checks tFAW (a fifth ACT at least 20 cycles after the
first of four) and WRITE to READ (17 cycles), but no run of the design's
bench reaches either. Release 4.0's counts, tFAW 16 and WRITE to READ 9,
pass all twelve runs (``tests/cases/ddr4_tfaw_16.patch`` and
``ddr4_write_read_9.patch``). A vault group opens four banks, one per bank
group, and the next ACT waits for the next group or for tRFC after a
refresh. A restore opens one bank per framer's page. A READ can follow a
WRITE only across a self-refresh and a new entry, at least 92 cycles
later. The closest any run brings five ACTs is 35 cycles.

Fix
---

Both counts are proved on the sequencer alone, at its DFI ports and for
any inputs after a reset (``tests/formal/dram_spacing.sv``). The harness
keeps the age of the last four ACTs and of the last WRITE and asserts the
interface's counts, typed in, not read from the RTL. The first attempt
kept the gated clocks (multiclock, abc pdr) and was stopped undecided
after 15 minutes. With the registers behind the clock gates cut to free
values, abc pdr proved WRITE to READ in 107 s and tFAW in 131 s, and
k-induction on z3 then closed both in 8 s at depth 28, which is what
``make prove-dram-spacing`` runs. A cover task shows each spacing reached
at exactly its count.

Commands and results::

  make prove-dram-spacing
  SBY [dram_spacing_prove] summary: successful proof by k-induction.
  SBY [dram_spacing_prove] DONE (PASS, rc=0)
  SBY [dram_spacing_reach] summary:   reached cover statement dram_spacing.fifth_act_at_limit at dram_spacing.sv:111.7-111.71 step 93
  SBY [dram_spacing_reach] summary:   reached cover statement dram_spacing.read_at_limit at dram_spacing.sv:112.7-112.73 step 93
  SBY [dram_spacing_reach] DONE (PASS, rc=0)
  prove-dram-spacing: 71 s

  make test-dram-spacing
  ddr4_tfaw_16 (3 s): failed assertion dram_spacing.four_activate_window at dram_spacing.sv:103.7-103.75 step 89
  ddr4_write_read_9 (3 s): failed assertion dram_spacing.write_to_read at dram_spacing.sv:104.7-104.75 step 85

In the tFAW trace the ACTs come at steps 73, 77, 81, 85 and 89, five in
16 cycles. In the other a WRITE at step 76 is followed by a READ at 85.
On either copy the proof task itself ends undecided (UNKNOWN, induction
failed), which the target counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - release 4.0's count on the present RTL
     - design's bench, twelve runs
     - proof at the sequencer's ports
   * - tFAW 16
     - every run passes
     - fails at step 89
   * - WRITE to READ 9
     - every run passes
     - fails at step 85
   * - present counts (20 and 17)
     - every run passes
     - proved; each reached at its count

Both targets joined ``make ci``, and the proof runs beside the mutant
proofs in ``make signoff``.

Test-mode bench at 7.5 ns
-------------------------

``tests/test_clocking_tb.sv`` now takes ``clk_nand`` from
``+nand_period_ns``, and each grade's sign-off configuration has its own
test-mode entries (grade 2 with ``+nand_period_ns=7.5``, grade 1 with the
default of 10 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - command
     - GRADE=1
     - GRADE=2
   * - ``make sim-clocking``
     - 3 of 3 pass
     - 3 of 3 pass
   * - ``make test-sim-clocking``
     - 4 of 4 copies fail (13, 13, 13 and 22 errors)
     - 4 of 4 copies fail (the same)
   * - ``make test-bench-cases``
     - 14 of 14 cases caught, 44 of 47 runs fail (63 s)
     - 14 of 14 cases caught, the same 44 runs (58 s)
   * - ``signoff run --only coverage`` (its own ``--out``)
     - pass; the three test-mode runs pass at 10.000 ns
     - pass; the three test-mode runs pass at 7.500 ns
   * - ``signoff run --only bench`` (its own ``--out``)
     - not run
     - 18 of 18 items pass, 1,055.7 MB/s
   * - ``signoff run --only mutants`` (its own ``--out``)
     - not run
     - open as listed: 23 of 30 caught with the test-mode bench (22 by
       the design's bench alone), control 20 of 20, the same seven
       survivors (303 s)

Not run
-------

- ``make ci`` as a whole and ``make signoff``: the two new targets were run
  on their own.
- The test-mode bench's ``chains`` run, which needs a netlist with scan
  inserted. No layout was built.
- Grade 1's bench and mutant checks, whose test-mode entries changed only
  in the file that holds them.
- No block-level proof that five ACTs within tFAW or a READ soon after a
  WRITE cannot arise. That rests on the reading of the sequencer and vault
  control above and on the runs.
