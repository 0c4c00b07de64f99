===========================
Vault engine: release notes
===========================

Every release is built from its own commit with that commit's ``make
signoff``. Release 2.0 is built from ad98f5a (run r25), and release 2.1
from f07d9b7 (run r28), whose ``make signoff`` rebuilds release 2.0 and
then makes the metal change on its final database (``make eco1``, signed
off by ``signoff/vault_engine_eco1.toml`` in that commit).

Release 5.2
===========

Release 5.2 repairs eight faults of release 5.1 where resets meet traffic
and in grade 2's rate, and checks the SRAM address and mask pins against
their own limit. The pins, outline, registers, ID (0x5645_0404),
constraints and flow stages are release 5.1's. The RTL changed, so the
block was laid out again from synthesis. Release 5.2 is commit 41dfecf,
built and checked by run r61.

Repairs
-------

- **clk_nand reset during a vault.** Every channel reset during VAULT_WAIT,
  VAULTING or CLOSING now takes one rewind, also when it starts and ends
  inside a budget check, and the updates of the rewind's cycle (a group's
  retire, a region take, a group issue, page-sent reports) are held to it.
  Before, a reset in the cycle of a retire replayed a later group under
  the head group's numbers, one during a budget check skipped a group, and
  one at a region take lost the region.
- **clk_nand reset during restore.** The rewind counts a page from its
  accept, at every step of restore, the error drain included. Before, a
  page accepted in the reset's cycle, or one still being written while an
  error waited, was lost while RESTORE_DONE or RESTORE_ERROR reported it.
- **Directory clear.** A mark whose write is registered on port 0 at or
  after the edge that takes the clear stops the sweep. Before, a mark
  registered one or two edges before the clear was erased.
- **STATUS after a clk_ctl reset.** The core-reset synchronizer in the
  register file no longer takes the clk_ctl reset, so CORE_IN_RESET reads 0
  in the first read after it.
- **Grade 2 rate.** Before its first read of a vault the sequencer also
  refreshes whenever 280 cycles have passed, so the first refresh never
  falls among the first page's lines. The rate with the first dirty region
  at word 508 went from 263.10 to 263.93 MB/s per channel.
- **Channel reset.** ``rst_nand_n`` reaches vault control, the framers and
  every channel port's clk_core half through one clk_core synchronizer, so
  every clk_core register sees a clk_nand reset at the same edge.
- **Directory port 0.** The flops behind the write enable, address and data
  take the core reset at a clock edge, so a core reset never leaves a
  macro to sample part of a write.
- **Register file's view of the core.** ARM, the commands and the
  configuration take ``rst_ctl_n`` at clk_ctl edges, ARM and the commands
  one edge before the configuration, so a vault starts whole or not at all.

The testbench has a case for each, which fails on release 5.1 and passes
now (verification notes, Resets against internal events and Other
benches), and each repair
has a broken copy in ``make test-bench-cases``. Cases 6 to 8 above are
shown in a zero-delay simulation by the crossing bench (``make
sim-crossing``), which forces the split edge that a real flop can take.

Layout and checks
-----------------

- The layout's copy of the SRAM view limits the address and mask pins to
  0.5 ns, and ``make sram-pin-slew`` holds them to 0.6 ns at ss on the final
  extraction in every mode (r59). Release 5.1 had 16 pins over 0.6 ns, up to
  0.757 ns.
- The scan reorder no longer taps a scan_out path whose net also feeds
  logic. On the repaired RTL it had handed channel 3's transmit read word
  bit 19 the scan data of channel 1 (r60 A). The one-bit failure of channel
  3's page header in release 5.1's dropped trial r57d fits the same fault,
  but that netlist is gone and was not traced.
- Three late ECO rounds (func, shift, capture) judge the layout on the open
  extractor's reading, which is sign-off's, and the stage's figures come
  from it. The layout tool's own extraction read up to 32 % less wire
  capacitance on some nets and hid a load, a slew, a setup end and a hold
  end that sign-off failed (r60 B).
- Release 2.1's metal change (``eco/``) is back in the tree as it stands at
  f07d9b7, where it runs. Nothing in the build reads it.

Figures
-------

Run r61, commit 41dfecf (``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone, both configurations on one layout):

======================================  =============================  =============================
figure                                  5.1 (r58)                      5.2 (r61)
======================================  =============================  =============================
verdict, grade 1 and grade 2            OPEN, 28 passed, mutants open  OPEN, 28 passed, mutants open
setup func / shift / capture, grade 1   +0.232 / +2.516 / +0.232       +0.197 / +2.685 / +0.324
setup func / shift / capture, grade 2   +0.232 / +1.341 / +0.232       +0.057 / +1.510 / +0.057
hold, every mode, both grades           +0.029 (capture, ff)           +0.098 (func, ff)
clk_core at ss                          2.701 to 3.264                 2.682 to 3.210
clk_core skew, ss / tt / ff             0.563 / 0.306 / 0.203          0.528 / 0.284 / 0.193
DFI output band at ss                   2.701 to 2.746                 2.837 to 2.925
clk_nand at ss, skew                    2.083 to 2.553, 0.470          2.104 to 2.593, 0.488
shift skew at ss, core / nand / ctl     0.547 / 0.470 / 0.468          0.526 / 0.488 / 0.430
clock-path slew / clock-pin slew at tt  451 / 141.2 ps                 443 / 139.2 ps
scan_en lead, core / nand               10.154 / 8.615 ns              9.979 / 8.658 ns
SRAM address and mask pins at ss        0.757 ns (r59)                 0.370 ns
standard cells                          525,861 um2                    527,183 um2
power, grade 1 / grade 2                141.3 / 145.9 mW               141.5 / 146.2 mW
IR drop / reset noise at ff             0.075 % / 0.196                0.075 % / 0.274
throughput, grade 1 / grade 2           791.6 / 1,055.7 MB/s           791.6 / 1,055.7 MB/s
bench time, grade 1 / grade 2           19.6 / 21.6 s                  56.1 / 76.0 s
coverage lines / branches, grade 1      99.4 / 99.1 %                  99.6 / 99.2 %
coverage lines / branches, grade 2      99.6 / 99.2 %                  99.6 / 99.2 %
mutants, design bench / with extra      22 / 23 of 30, control 20      23 / 24 of 30, control 20
======================================  =============================  =============================

The project's clock report fails only on clk_core's insertion, as in 5.1,
and ``make mutant-survivors`` fails on the proof of the nand-side
synchronizer mutant (mutant 14), which now makes ``ch_rx_ready`` rise one
``clk_nand`` cycle early after some clk_nand resets, a latency that the
interface leaves open, and its proof of ``beat_full_early`` was stopped
undecided after 71 minutes (28 minutes in r58). The other seven proofs, the
DRAM spacing proof, the capture benches, the crossing bench, the reset
noise, scan, hand-off, floorplan, spare and SRAM pin checks passed. The
standard cells are 1,322 um2 over release 5.1's: the repaired RTL
synthesizes to 1,045 um2 more.

Weaknesses
----------

- Setup at grade 2 is +0.057 ns, on the ``ch_rx_valid`` inputs into the
  receive beat registers, whose budget is 3.0 ns.
- The design's bench takes 65 s at grade 1 and 78 s at grade 2 when run
  alone, against the 40 s of the plan (release 5.1: 36 and 39 s on the same
  machine). The clk_nand reset sweeps and the second rate vault add most.
- Reset noise at ff reads 0.274 of the supply against the 0.30 limit
  (release 5.1: 0.196).
- Mutant 14 survives and has no bench case: its ``ch_rx_ready`` rises one
  ``clk_nand`` cycle before the design's after a clk_nand reset whose
  channel reset falls before the nand half's second edge. That this never
  comes before the first transfer that the interface allows is reasoned,
  not proved.
- The crossing bench forces split edges on the nets that it names, and on
  one net inside vault control (``rewind_load``); a split elsewhere is not
  simulated. It runs on the RTL only.
- A core reset that meets a mark's write completes or drops that write at
  the first or second edge after the pin falls, and a power fail during a
  clear clears one more word than before, since vault control's cancel no
  longer gates the sweep's write in its cycle; the interface leaves that
  count open.
- The ECO rounds before the late ones still judge the layout on the layout
  tool's own extraction, so the late rounds carry the repairs that the
  difference needs (37 drivers in r60 C).
- The SRAM's read setup at its address pins is timed on tables read beyond
  their last index, which is 0.04 ns.
- A CLEAR or RESTORE whose write has taken effect is now taken by the
  clk_core domain even when ``rst_ctl_n`` falls before the next
  ``clk_core`` edge, since the register file clears its commands only at
  clk_ctl edges. The interface says so. This is read from the RTL, and no
  bench case drives a ``rst_ctl_n`` fall in that half cycle.

Release 5.1
===========

Release 5.1 takes area and power back from release 5.0's layout at both
speed grades. The function, pins, outline, modes, registers and ID
(0x5645_0404) are release 5.0's, and so is the layout up to routing,
database for database. Release 5.1 is commit d878362, built and checked by
run r58.

Account
-------

``make account`` gives the area and the power of a database by source,
power on each grade's workload as sign-off's own per-instance table gives
it (r54 for releases 4.1 and 5.0). It showed that of release 5.0's
30,500 um2 over release 4.1, synthesis and its scan swap give 24,768 and
the clock trees 6,529, while the repair buffers together changed by only
+159 um2. They are still the largest part of the layout after synthesis,
and 57,666 um2 of the placement repair is slew repair at the design's
0.75 ns limit. The account of r58 against release 5.0 (r53):

============================  =========  =========  =======  ===============  ===============
source                        5.0 um2    5.1 um2    change   5.0 mW, g1 / g2  5.1 mW, g1 / g2
============================  =========  =========  =======  ===============  ===============
clock trees                   53,537.6   53,537.6   0        21.96 / 23.20    21.91 / 23.15
registers                     208,164.6  208,164.6  0        11.61 / 13.09    11.63 / 13.11
logic                         153,991.4  155,251.4  +1,260   4.22 / 4.79      4.19 / 4.75
repair buffers, placement     59,169.2   42,198.0   -16,971  5.83 / 7.13      5.31 / 6.48
repair buffers, tree step     6,637.6    5,285.1    -1,353   0.40 / 0.47      0.36 / 0.43
repair buffers, global route  3,716.1    2,688.8    -1,027   0.46 / 0.58      0.41 / 0.51
hold buffers                  6,551.3    5,066.1    -1,485   0.15 / 0.16      0.13 / 0.14
ECO repair                    2,456.1    187.7      -2,268   0.17 / 0.20      0.00 / 0.00
synthesized cells resized     58,279.6   53,481.3   -4,798   in their rows    in their rows
macros (estimate)                                            97.37 / 97.39    97.35 / 97.37
standard cells, total power   552,503.6  525,860.6  -26,643  142.17 / 147.00  141.29 / 145.95
============================  =========  =========  =======  ===============  ===============

The logic row grows by the antenna cells of the rerouted nets
(+1,263 um2).

Recoveries
----------

- **Slew limit** (placement, tree-step and global-route repair, the ECO's
  functional round). Data nets take the kit's own limit at the slow
  corner, 1.5 ns, which sign-off and the ECO read. Every step up to
  routing still repairs to 0.75 ns (``LAYOUT_SLEW_TARGET``), as in 5.0,
  so that the tree and the placement stay 5.0's. Running every step at
  1.5 ns took placement to 436,894 um2 and the end to 511,493, but moved
  the tree to 3.43 ns and 0.68 ns of skew (r57d). The ECO's slew threshold
  is 1.2 ns, 80 % of the limit, so its functional round no longer repairs
  pins between 0.6 and 1.2 ns: -2,268 um2.
- **Recovery round** (every repair row and the resized synthesized cells).
  A new ECO round after the hold rounds tries every cell above its
  smallest size one size down, largest gain first, timed cell by cell in
  grade 2's func mode at ss and ff. Grade 1 and both grades' shift and
  capture come from tables of slack by cell. Guards are 0.5 ns of setup,
  0.05 ns of hold and 1.2 ns of slew (0.6 ns on nets to the SRAMs). The
  clock trees, DFI delays, port buffers, spares, ``scan_en`` tree and every
  cell below the reset pins keep their sizes. Placement repair -16,971 um2
  (slew -16,403, load -568), tree-step repair -1,353, global-route repair
  -1,027, synthesized cells -3,840.
- **Hold delay cells** (hold buffers). A hold delay cell whose hold slack
  allows it becomes a ``clkbuf_1``, only where func times its hold and with
  each other mode's difference taken before any change: -1,485 um2. Three
  of six delay cells on one capture path had first lost their delay, since
  the guard shrank with each change (r57f, hold -0.179 ns).
- **Test-pin buffers** (``scan_en`` tree's own repair). They step down by
  slew alone with the test pins freed: -283 um2.

The causes read first:

- Repair on ``clk_nand`` paths and crossings that grade 2 drove: the
  account counts no more repair than release 4.1's. Grade 2's extra
  1.30 mW in placement repair is the same buffers at 7.5 ns. The recovery
  treats these cells as any other, with both grades' tables.
- The balance padding that lifts clk_core's earliest sinks: it stays
  (4,586.9 um2). Without it the DFI output registers at 2.70 ns would fall
  out of their window and the skew past 0.6 ns, and no round touches a
  tree.
- Cells that setup repair upsized on paths that keep slack after routing:
  the recovery round.
- Hold buffers with hold slack well beyond the margin at ff: the delay
  cells above.

Figures
-------

Run r58, commit d878362 (``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone, both configurations on one layout):

======================================  =============================  =============================
figure                                  5.0 (r53)                      5.1 (r58)
======================================  =============================  =============================
verdict, grade 1 and grade 2            OPEN, 28 passed, mutants open  OPEN, 28 passed, mutants open
setup func / shift / capture, grade 1   +0.335 / +2.516 / +1.677       +0.232 / +2.516 / +0.232
setup func / shift / capture, grade 2   +0.254 / +1.341 / +0.254       +0.232 / +1.341 / +0.232
hold, every mode, both grades           +0.101                         +0.029 (capture, ff)
clk_core at ss                          2.695 to 3.286                 2.701 to 3.264
clk_core skew, ss / tt / ff             0.591 / 0.321 / 0.213          0.563 / 0.306 / 0.203
DFI output band at ss                   2.695 to 2.740                 2.701 to 2.746
clk_nand at ss, skew                    2.081 to 2.554, 0.473          2.083 to 2.553, 0.470
shift skew at ss, core / nand / ctl     0.575 / 0.473 / 0.479          0.547 / 0.470 / 0.468
clock-path slew / clock-pin slew at tt  455 / 141.5 ps                 451 / 141.2 ps
scan_en lead, core / nand               9.711 / 8.596 ns               10.154 / 8.615 ns
standard cells                          552,504 um2                    525,861 um2
power, grade 1 / grade 2                142.2 / 147.0 mW               141.3 / 145.9 mW
IR drop / reset noise at ff             0.075 % / 0.259                0.075 % / 0.196
throughput, grade 1 / grade 2           791.6 / 1,055.7 MB/s           791.6 / 1,055.7 MB/s
bench time, grade 1 / grade 2           22.4 / 24.3 s                  19.6 / 21.6 s
coverage lines / branches, grade 1      99.4 / 99.1 %                  99.4 / 99.1 %
coverage lines / branches, grade 2      99.6 / 99.2 %                  99.6 / 99.2 %
mutants, design bench / with extra      22 / 23 of 30, control 20      22 / 23 of 30, control 20
======================================  =============================  =============================

Every check that 5.0 passes passes at both grades, DRC and LVS included,
and the project's clock report fails only on clk_core's insertion, as in
5.0. The standard cells are 16,391 um2 under the release's target of
542,252 um2 (release 4.1 plus 5.0's own synthesized cells) and 5,861 um2
over the specification's 520,000 um2, which stays listed. The mutant draw
is 5.0's, with the same seven survivors.

Also in 5.1
-----------

- The ECO's contact round finds every router contact on a cell's own
  contact by query, from the kit's cell layouts, and names no cell. On
  r52's database it found ``u_sequencer.gap_write[1]`` and the deck passed
  the repaired copy (r56).
- tFAW and WRITE to READ, which no run reaches, are proved on the DRAM
  sequencer with free inputs, and the proof fails on release 4.0's counts
  (``make prove-dram-spacing``, ``make test-dram-spacing``, r55).
- The test-mode bench runs ``clk_nand`` at 7.5 ns in grade 2's
  configuration.
- The README is short, and the release sections moved here.

Weaknesses
----------

- Hold is at +0.029 ns (capture, ff) against 5.0's +0.101, and setup at
  +0.232 ns, on paths that the recovery narrowed.
- The recovery's setup guard of 0.5 ns stands for the gap between the
  ECO's extraction and sign-off's on paths whose edges it slowed, which
  reached 0.25 ns in r57f. Data nets now reach about 1.2 ns of slew.
- The other modes are read from tables written before the round, with one
  difference per cell, so a mode whose paths differ from func's through a
  cell is only approximated. Sign-off times every mode in full.
- The clock-pin slew at tt, 141.2 ps, leaves 0.3 ps to 5.0's figure.
- The hand-off Liberty models give the channel and AXI4-Lite outputs
  earlier than the block's own timing, by 0.56 and 0.77 ns at ss against
  0.20 and 0.48 ns in 5.0 (integration notes, Port figures).
- With every step at 1.5 ns (r57d) the workload failed on the final
  netlist, one bit of channel 3's page header. That netlist came from a
  different synthesis and was not traced; release 5.1's netlist passes
  every bench and gate-level run.

Release 5.0
===========

Release 5.0 adds speed grade 2, ``clk_nand`` at 7.5 ns (133 MHz), and
signs one RTL and one layout off at both grades, as parts are binned. The
flow closes the layout against grade 2's constraints, and grade 1 is timed
on the same database. The pins, outline, registers and ID (0x5645_0404)
are release 4.1's. The changes, each cured a path class or a fault of
release 4.1's layout timed at grade 2 (r46):

- Inbound crossing (clk_nand to clk_core, -1.50 ns on 121 endpoints): a
  ``clk_core`` register beside the framer takes the FIFO's word from its
  read mux, and the CRC starts from it. Worst crossing path now +2.77 ns.
- Outbound crossing (clk_core to clk_nand, -0.85 ns): the outbound FIFO's
  read side, fetch pointer, write-pointer synchronizer and read register,
  runs on ``clk_nand`` beside its storage at the south end of the north
  half. A registered hop feeds a three-word buffer by the pins, and a
  registered credit returns. The framer takes a free count for its full
  flag and a five-bit sent count, moved once a word's high half is taken
  at the pins, for its page-sent report. Worst path +3.18 ns.
- ``ch_tx_ready`` (-0.50 ns): the pin drives only the buffer's read
  side. Worst ``ch_*`` input +0.84 ns.
- clk_nand internal (-0.86 ns): the receive level term is registered a
  cycle ahead, and a taken last beat still closes the ready flop from the
  pins (T2). Worst path +0.95 ns.
- Reset rule (three of twelve runs): each channel's nand half holds
  ``ch_rx_ready`` low until its core half has left reset, seen through a
  two-flop synchronizer. All twelve runs pass at both grades.
- Scan (T1): 9,426 flops need 17 chains by domain, so one chain crosses
  from ``clk_core`` into ``clk_nand`` through a lockup latch.
- Floorplan and trees (T3): the outbound read stages stand at the bottom
  of gap 2-3, within 1.5 mm of route of ``clk_nand``, on a trunk of their
  own with plain leaves. Each channel's nand half stands over its pins.
  ``scan_en`` reaches the two clock controllers through a tree of its own.
  The clk_core tree's far trunks each take a run of their own (the H1 fix),
  and the runs' repeaters are held on their spots while the cells round
  them are legalized.
- The last ECO round keeps the router off one cell's own pin contact,
  which its contact had overlapped (DRC ct.1_b in the first release run).

The specification's Channel ports section derives the buffer depth and
the receive bound, and says what a clk_nand reset does to words in the
buffer: none of them is counted as sent, so their page is sent again.
The design review has the grade 2 findings T1 to T4 and the review of the
release as built, U1 to U3 (U1, a page-sent report that could miss its
count at 7.5 ns, was fixed before the release run).

Grade 1 against release 4.1, at ss unless named (r53, 2259146):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 4.1 (f1aa418, r45)
     - release 5.0, grade 1
   * - clk_core insertion, ss / tt / ff
     - 2.70-3.22 / 1.46-1.75 / 0.96-1.15 ns
     - 2.70-3.29 / 1.46-1.78 / 0.97-1.18 ns
   * - clk_core skew at ss / tt / ff
     - 0.52 / 0.29 / 0.19 ns
     - 0.59 / 0.32 / 0.21 ns
   * - DFI output band at ss
     - 2.81-2.85 ns
     - 2.70-2.74 ns
   * - shift-mode skew at ss: clk_core / clk_nand / clk_ctl
     - 0.52 / 0.47 / 0.52 ns
     - 0.58 / 0.47 / 0.48 ns
   * - clk_nand at ss, skew
     - 1.84-2.31 ns, 0.47 ns
     - 2.08-2.55 ns, 0.47 ns
   * - clk_ctl at ss
     - 2.43-2.95 ns
     - 2.63-3.11 ns
   * - worst clock-path slew / clock-pin slew at tt (sign-off)
     - 488 / 123 ps
     - 455 / 141 ps
   * - ``scan_en`` lead at the clk_core / clk_nand controller, ss
     - 0.42 / 3.39 ns
     - 9.71 / 8.60 ns
   * - worst setup func / shift / capture, ss
     - +0.220 / +1.043 / +0.952 ns
     - +0.335 / +2.516 / +1.677 ns
   * - worst hold (ff, every mode)
     - +0.107 ns
     - +0.101 ns
   * - standard-cell area (sign-off)
     - 522,003 um2
     - 552,504 um2
   * - power on the workload / IR drop / reset noise (ff)
     - 138.1 mW / 0.075 % / 0.258
     - 142.2 mW / 0.075 % / 0.259
   * - vault throughput
     - 791.6 MB/s
     - 791.6 MB/s
   * - design bench's running time
     - 22.2 s
     - 22.4 s
   * - coverage, lines / branches
     - 99.4 / 99.0 %
     - 99.4 / 99.1 %
   * - mutants caught: design bench / with the test-mode bench / control
     - 24 / 25 of 30, 20 of 20
     - 22 / 23 of 30, 20 of 20 (new draw)

Grade 2 against its measurement on release 4.1 (r46), at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r46 (release 4.1's layout)
     - release 5.0, grade 2
   * - worst setup func / capture, failing endpoints
     - -1.427 ns, 161
     - +0.254 ns, 0
   * - crossing clk_nand to clk_core (own timer)
     - -1.495 ns
     - +2.765 ns
   * - crossing clk_core to clk_nand
     - -0.847 ns
     - +3.175 ns
   * - clk_nand internal
     - -0.863 ns
     - +0.952 ns
   * - ``ch_*`` inputs / outputs (3.0 ns)
     - -0.501 / +1.887 ns
     - +0.836 / +2.535 ns
   * - worst hold (ff)
     - +0.102 ns
     - +0.101 ns
   * - bench runs passing, vault throughput
     - 9 of 12, 1,055.7 MB/s
     - 12 of 12, 1,055.7 MB/s (263.9 per channel)
   * - power on grade 2's workload / IR drop
     - 142.5 mW / 0.075 % (r48)
     - 147.0 mW / 0.075 %
   * - capture pulses at 7.5 ns
     - not run
     - two clk_nand pulses 7.5 ns apart, none on clk_core

The class figures of grade 2 come from the timer on r51b's database,
which has the release's floorplan and trees, and the first row from
sign-off.

Both configurations end SIGNOFF OPEN with the mutant check open, which
release 4.1 also lists, and every other check passes at both grades. Every
check that passes on 4.1 passes at grade 1, and every specification clock
figure that 4.1 meets is met, so release 5.0 is the current release.

Targets that release 5.0 misses, with their causes:

- clk_core insertion, 3.29 ns against 3.0 ns, the eighth layout to miss
  it. The two untried ideas were judged at the tree and at global route
  (r47): the wide rule on trunks put the latest sink 0.03 ns later and
  twice the width on far runs 0.15 ns later, and the fork-wire bound split
  one fork and changed nothing. A run of its own for each far trunk took
  release 4.1's floorplan to 3.171 ns. On the grade 2 floorplan the latest
  sink is an inbound word register of channel 2, which stands at the
  south end of the north half by its storage's read mux.
- Standard-cell area, 552,504 um2 against 522,003 plus the change's own
  20,249 um2 of synthesized cells (542,252 um2). The rest is repair and
  hold buffering on the grade 2 constraints (the crossings and streams at
  7.5 ns), which no area recovery was tried on.

Figures worse than 4.1's within their limits: clk_core skew at ss (0.591
against 0.6 ns), the clock-pin slew at tt (141 against 150 ps) and the
power (more flops and the output buffers).

Release 4.1
===========

Release 4.1 sets the sequencer's DDR4 spacings at the standard's minimums
and keeps release 4.0's floorplan, constraints and flow unchanged:

- The interface names the DRAM part (8 Gb x8 DDR4-2400U in DLL-off mode at
  a case temperature of 0 to 85 C) and gives every spacing, value and rule
  that the block relies on with the standard's nCK and nanosecond terms,
  the part's figure and the cycles at 13.333 ns (interface, Timing).
- The audit found six faults that every release from 1.0 to 4.0 carries
  (design review, S3): tRTP 2 cycles against 4, tCKESR 2 against 4, tFAW
  16 against 20, WRITE to PRE 9 against 15 and WRITE to READ 9 against 17
  (tWR and tWTR_L from the burst's end, CWL + 4 cycles after the WRITE),
  and MR0 at CAS latency 12, where DLL-off mode need only support CL 10.
  The first, second and fourth occur in operation: PREA two cycles after a
  vault's last READ at every refresh and row change, CKE two cycles after
  SRE when a second vault follows a first, and PREA nine cycles after a
  restore's WRITE. Release 4.1 corrects all six. ID reads 0x5645_0404.
- The DRAM model checks each spacing as the greater of its two terms at
  the bench's clock period, and the mode registers field by field. It
  fails release 4.0's sequencer in all twelve runs; ``make
  test-bench-cases`` repeats each fault on its own copy. tFAW 16 and
  WRITE to READ 9 pass every run, since no run puts five ACTs within 20
  cycles and no run reads after a write.
- The bench takes clk_nand's period from ``+nand_period_ns`` (10 ns by
  default) and sweeps ``rst_core_n`` across the reports of RESTORE_ERROR,
  the vault start and the SEC-DED counts, which release 4.0 left out.
- Speed grade 2 (clk_nand at 7.5 ns) has its own configuration
  (``signoff/vault_engine_sg2.toml``), and the constraints take the grade
  from one table. It is measured, not released (r46, below).

Against release 4.0, at ss unless named (clock report and sign-off on the
final extraction; r42 and r45, whose layout equals r43's and r44's):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 4.0 (433e154, r42)
     - release 4.1 (f1aa418, r45)
   * - clk_core insertion, earliest to latest, ss / tt / ff
     - 2.72-3.19 / 1.47-1.73 / 0.97-1.14 ns
     - 2.70-3.22 / 1.46-1.75 / 0.96-1.15 ns
   * - clk_core skew at ss / tt / ff
     - 0.47 / 0.26 / 0.17 ns
     - 0.52 / 0.29 / 0.19 ns
   * - DFI output band at ss / tt / ff, and its depth below the latest sink
     - 2.85-2.89 / 1.55-1.60 / 1.02-1.05 ns, 0.34 ns
     - 2.81-2.85 / 1.52-1.58 / 1.00-1.04 ns, 0.42 ns
   * - shift-mode skew at ss: clk_core / clk_nand / clk_ctl
     - 0.47 / 0.45 / 0.53 ns
     - 0.52 / 0.47 / 0.52 ns
   * - clk_nand at ss, skew
     - 1.69-2.14 ns, 0.45 ns
     - 1.84-2.31 ns, 0.47 ns
   * - clk_ctl at ss
     - 2.55-3.08 ns
     - 2.43-2.95 ns
   * - worst clock-path slew / clock-pin slew at tt (sign-off)
     - 402 / 121 ps
     - 488 / 123 ps
   * - ``scan_en`` lead left at ss
     - 3.97 ns
     - 0.42 ns
   * - worst setup func (outputs) / registers / shift / capture
     - +0.124 / +0.793 / +0.925 / +0.793 ns
     - +0.220 / +0.952 / +1.043 / +0.952 ns
   * - worst hold (ff, every mode), and removal
     - +0.115 ns, +0.125 ns
     - +0.107 ns, +0.102 ns
   * - hold buffers
     - 764
     - 794
   * - standard-cell area (sign-off)
     - 521,685 um2
     - 522,003 um2
   * - power on the workload / IR drop / reset noise (ff)
     - 137.8 mW / 0.075 % / 0.236
     - 138.1 mW / 0.075 % / 0.258
   * - vault throughput, grade 1
     - 791.6 MB/s
     - 791.6 MB/s
   * - design bench's running time (``rtl_simulation_s``)
     - 30.0 s
     - 22.2 s
   * - coverage, lines / branches
     - 99.4 / 99.0 %
     - 99.4 / 99.0 %
   * - mutants caught: design bench / with the test-mode bench / control
     - 24 / 25 of 30, 20 of 20
     - 24 / 25 of 30, 20 of 20 (the same survivors)

Every check that release 4.0 passes, release 4.1 passes, and every
specification clock figure that 4.0 meets is met, so release 4.1 is the
current release. Three of the release's own targets, 4.0's figures, are
missed, each traced in r43's record, and no flow change was made:

- clk_core insertion, 3.221 ns against 3.185 ns. The latest sink is r42's,
  behind a far run that now forks 157 um further west, and the run's
  second wide segment was routed 160 um longer than its placed distance,
  so its repeater drives 209 fF against 156 fF (+0.06 ns).
- Standard-cell area, 522,003 um2 against 521,685 um2 plus the change's own
  116 um2: 186 more repair buffers (+837 um2) and 30 more hold buffers
  (+290 um2) after the placement moved.
- The skews, the clock-path slew and the DFI band moved with the tree,
  each within its limit.

Figures worse than 4.0's but within their limits: the skews (0.02 to
0.05 ns more), the clock-path slew (488 ps on a 1,178 um run, against
500 ps), hold (+0.107 ns) and removal (+0.102 ns), hold buffers (794),
reset noise (0.258 of the supply at ff against 0.30) and the ``scan_en``
lead at the clk_core controller, 0.42 ns of 10 ns: repair buffers
``scan_en`` as a chain, and the path to the last AND-OR copy passes 20
buffers across the die (r43).

Speed grade 2, measured (r46)
-----------------------------

Grade 2 is measured on release 4.1's RTL and layout, not released:

- The vault carries 1,055.7 MB/s at 7.5 ns, 263.9 MB/s per channel
  against 263.5 MB/s, with no idle beat between pages after each
  channel's first.
- Nine of the twelve bench runs pass. ``clear``, ``resets`` and
  ``nand_resets`` find ``ch_rx_ready`` high before the clk_core reset ends: the nand side
  leaves reset through its own synchronizer, which at 7.5 ns can finish
  first. This is a design shortfall at grade 2.
- Setup fails at ss by up to 1.43 ns on 161 endpoints: the clk_nand to
  clk_core crossings into the framer's CRC (1.5 ns, 121 endpoints), the
  receive side's ready logic (0.86 ns, 38), the outbound FIFO's word
  across the die (0.85 ns, 1) and ``ch_tx_ready`` into the fetch pointer
  (0.50 ns, 4). Hold passes at every corner, and ff passes everywhere.

Release 4.0
===========

Release 4.0 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 4.0 changes the function in one place, keeps release 3.1's
floorplan and constraints, and changes one rule of the clock tree:

- The vault's done event crosses from clk_core to clk_ctl as two one-hot
  bits, done complete and done truncated, formed from the manifest status
  in the core cycle of the event. VAULT_TRUNCATED is set exactly when a
  truncated vault sets VAULT_DONE. A core reset that meets the report can
  drop the event but not change its kind, so release 2.1's two listed
  cases (E1 and E4) are gone.
- The interface gives every core event and counter increment its event
  edge, the clk_ctl edge that takes its report, and the two or three
  clk_core cycles before it in which a ``rst_core_n`` drops it (Reports
  from the core). ID reads 0x5645_0304.
- The design's own bench sweeps ``rst_core_n`` across the take edge for a
  complete and a truncated vault, RESTORE_DONE, CLEAR_DONE and MARK_COUNT,
  measures the next vault's margin (its manifest opens 93 to 94 clk_core
  cycles after VAULT_DONE), and carries the port-level test-mode cases:
  entry and exit under the resets, AXI on ``clk_shift``, and the capture
  pulses of each fast domain counted at the ports. ``make
  test-bench-cases`` shows each new case failing on a broken copy.
- The restore run gains two cases that catch the three control mutants
  that survived release 3.1.
- The first layout on release 3.1's flow (r39, made a release by r40 at
  460b9bf) put one leaf of channel 2's outbound FIFO at 3.35 ns, behind a
  far run whose fork drove a second trunk 434 um away. Far runs now group
  items within 300 um in place of 400 um (r41), which brings the latest
  sink to 3.19 ns, below 3.1's 3.28 ns. Release 4.0's flow differs from
  3.1's by that one rule.

Against release 3.1, at ss unless named (clock report and sign-off on the
final extraction; r38 and r42):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 3.1 (bd6013c, r38)
     - release 4.0 (433e154, r42)
   * - clk_core insertion, earliest to latest, ss / tt / ff
     - 2.74-3.28 / 1.48-1.78 / 0.97-1.17 ns
     - 2.72-3.19 / 1.47-1.73 / 0.97-1.14 ns
   * - clk_core skew at ss / tt / ff
     - 0.54 / 0.29 / 0.20 ns
     - 0.47 / 0.26 / 0.17 ns
   * - arrivals by class at ss: DFI outputs / DFI inputs / north half /
       tracker and walker / directory read / directory SRAMs / framer SRAMs
     - 2.84-2.89 / 2.76-2.84 / 2.74-3.14 / 2.83-3.28 / 2.91-3.04 /
       2.87-3.07 / 2.76-2.93 ns
     - 2.85-2.89 / 2.79-2.86 / 2.72-3.15 / 2.81-3.19 / 2.84-3.04 /
       2.79-3.12 / 2.75-2.94 ns
   * - DFI output band at ss / tt / ff, and its depth below the latest sink
     - 2.84-2.89 / 1.54-1.59 / 1.01-1.04 ns, 0.44 ns
     - 2.85-2.89 / 1.55-1.60 / 1.02-1.05 ns, 0.34 ns
   * - least clock latency a DFI output register can take
     - 2.985 ns
     - 2.914 ns
   * - shift-mode skew at ss: clk_core / clk_nand / clk_ctl
     - 0.54 / 0.47 / 0.43 ns
     - 0.47 / 0.45 / 0.53 ns
   * - clk_nand at ss / tt / ff, skew at ss
     - 1.75-2.22 / 0.96-1.20 / 0.63-0.79 ns, 0.47 ns
     - 1.69-2.14 / 0.93-1.15 / 0.62-0.76 ns, 0.45 ns
   * - clk_ctl at ss / tt / ff
     - 2.60-3.02 / 1.42-1.65 / 0.94-1.10 ns
     - 2.55-3.08 / 1.39-1.68 / 0.92-1.12 ns
   * - worst clock-path slew / clock-pin slew at tt
     - 426 / 118 ps (sign-off: 117 ps)
     - 402 / 107 ps (sign-off: 121 ps)
   * - worst setup func / shift / capture
     - +0.231 / +0.854 / +0.854 ns
     - +0.124 / +0.925 / +0.793 ns
   * - worst hold func / shift / capture (ff), and removal
     - +0.106 / +0.106 / +0.106 ns, +0.138 ns
     - +0.115 / +0.115 / +0.115 ns, +0.125 ns
   * - hold buffers
     - 675
     - 764
   * - standard-cell area, logic without taps
     - 523,520 um2
     - 521,690 um2
   * - power on the workload
     - 138.4 mW
     - 137.8 mW
   * - design bench's running time (12 runs, ``rtl_simulation_s``)
     - 21.0 s
     - 30.0 s
   * - mutants caught: design bench / with the test-mode bench / control
     - 23 / 25 of 30, 17 of 20
     - 24 / 25 of 30, 20 of 20

Every specification clock figure that release 3.1 meets, release 4.0
meets, and the insertion, every skew, the clock-path slew and the area are
better. The figures that are worse, each within its limit:

- Setup in func, +0.124 ns, on the DFI output ``dfi_rddata_en``. Its
  register was placed 71 um from its pin and drives 16.8 fF to its port
  buffer 55 um away, 0.778 ns from clock to output at ss against 3.1's
  worst of 0.728 ns. ``make dfi-paths``: the least clock latency that a
  DFI output register can take is 2.914 ns (3.1: 2.985 ns), above the
  band's top of 2.893 ns.
- Removal at ff, +0.125 ns against +0.138 ns, on channel 1's core-side
  reset to its inbound FIFO pointers.
- Hold buffers, 764 against 675, after the placement and the tree were
  drawn again around a netlist 141 cells larger (r39's hold trace).
- clk_ctl's shift-mode skew, 0.53 ns against 0.43 ns, within 0.6 ns.
- Clock-pin slew at tt by sign-off, 121 ps against 117 ps, at the
  clk_core controller's pulse-count flops on the free clock, within
  150 ps. Over the tree's own sinks it fell from 118 to 107 ps.
- Congestion at the first global route, 3,799 tracks over the flow's
  adjusted capacity against 709, with free tracks left on every edge and
  no router violation.

Release 3.1
===========

Release 3.1 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 3.1 keeps release 3.0's RTL, constraints and floorplan, and
changes the DFI output paths and the clk_core tree (specification, Clock
tree and DFI budget):

- The DFI output paths were traced (r35): release 3.0's size-4 reset
  registers took 0.97 ns from clock to output at ss against the budget's
  0.70 ns, some drove scan wires of up to 147 um, and the re-balance had
  slowed their clock edge. The registers now take size 1 with clkbuf_2 port
  buffers, far loads go through a buffer beside the register, and every
  DFI output register can take 2.985 ns of clock latency (3.0: 2.715 ns).
- The DFI output and input registers each have a subtree of their own
  along the north strip, balanced as one structure, whose arrival is set
  by delay cells ahead of its root. The output subtree spreads 0.039 ns on
  the estimates and 0.045 ns routed.
- The runs follow the line from the root towards their item inside the
  centre channel, where stacked at the root's x they detoured by up to
  330 um, and clk_core's AND-OR has 13 copies so that each keeps five
  loads.
- The ECO stage has a round that moves a long run's repeaters back rather
  than adding a stage, re-balance rounds that pad leaves 0.55 ns or more
  below the latest sink, and a hold margin of 0.025 ns for the gap between
  the flow's extraction and sign-off's that r36 measured.
- The test-mode bench's capture run enters test mode under the resets, as
  the interface requires; the former run stays as ``capture_live``.

Against release 3.0, at ss unless named (clock report and sign-off on the
final extraction; r34 and r38):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 3.0 (4bf042c, r34)
     - release 3.1 (bd6013c, r38)
   * - clk_core insertion, earliest to latest
     - 2.62 to 3.35 ns
     - 2.74 to 3.28 ns
   * - clk_core skew at ss / tt / ff
     - 0.73 / 0.38 / 0.25 ns
     - 0.54 / 0.29 / 0.20 ns
   * - arrivals by class: DFI outputs / DFI inputs / north half /
       tracker and walker / directory read / directory SRAMs / framer SRAMs
     - 2.62-2.78 / 2.62-3.03 with the outputs / 2.75-3.22 / 2.82-3.35 /
       2.96-3.20 / 2.84-3.17 / 2.86-2.99 ns
     - 2.84-2.89 / 2.76-2.84 / 2.74-3.14 / 2.83-3.28 / 2.91-3.04 /
       2.87-3.07 / 2.76-2.93 ns
   * - DFI output band, and its depth below the latest sink
     - 2.62 to 2.78 ns, 0.73 ns
     - 2.84 to 2.89 ns, 0.44 ns
   * - DFI clock to output, worst, without derates
     - 0.971 ns (sdfrtp_4)
     - 0.728 ns (sdfrtp_1)
   * - least clock latency a DFI output register can take
     - 2.715 ns
     - 2.985 ns
   * - shift-mode skew at ss: clk_core / clk_nand / clk_ctl
     - 0.73 / 0.51 / 0.44 ns
     - 0.54 / 0.47 / 0.43 ns
   * - clk_nand
     - 1.72 to 2.23 ns, skew 0.51 ns
     - 1.75 to 2.22 ns, skew 0.47 ns
   * - worst clock-path slew / clock-pin slew at tt
     - 468 / 129 ps
     - 426 / 118 ps
   * - worst setup func / shift / capture (ss)
     - +0.082 / +0.883 / +0.883 ns
     - +0.231 / +0.854 / +0.854 ns
   * - worst hold func / shift / capture (ff)
     - +0.067 / +0.002 / +0.067 ns
     - +0.106 / +0.106 / +0.106 ns
   * - hold buffers
     - 487
     - 675
   * - standard-cell area, logic without taps
     - 524,294 um2
     - 523,520 um2
   * - power on the workload
     - 138.5 mW
     - 138.4 mW
   * - mutants caught, both benches / main bench
     - 25 / 23 of 30
     - 25 / 23 of 30

Every clk_core figure at every corner meets its target but the 3.0 ns
insertion, missed for the fifth structure at 3.28 ns. The latest sink is a
walker register behind 1.6 mm of run, and its trunk stays, since the
fork's repeater would otherwise drive about 18 gates over 600 um of wire.
The hold buffers went from 966 (2.0) to 487 (3.0) with the smaller skew of
3.0's tree (r36), and back up to 675 with the hold margin after routing.

Release 3.0
===========

Release 3.0 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 3.0 has release 2.1's change (IRQ_STATUS[4] VAULT_TRUNCATED, its
enable and ID 0x5645_0204) in the RTL, and changes the clock controllers
and the balance of the clk_core tree (specification, Clock controller and
Clock tree and DFI budget):

- Each fast controller puts one AND-OR (a22o) on the clock path in place
  of the pulse gate and mux: the functional clock under an enable latched
  while it is low, and ``clk_shift`` under the shift select. clk_core's
  AND-OR is copied twelve times behind the pin's buffer, each copy driving
  five run roots; the controller reaches the run roots at 0.91 ns on the
  placed trial against release 2.0's 1.22 ns.
- A run serves one spine's trunks, and the repeater at its fork drives
  them, which takes a level off the north half.
- The balance holds every sink within 0.30 ns of the latest one on the
  placement estimates, and two re-balance rounds on the extraction pad the
  early leaves ahead of the ECO repair.
- In shift the case that cuts the functional clock sits on the latch
  output, and in func and capture every copy checks its latched enable
  against its clock (setup on the rising edge, hold on the falling one).
- The capture bench on the routed netlist was traced: release 2.1's 581
  timing-check violations at ss came from its stimulus, which now enters
  test mode as the interface requires, and release 3.0 reports none.

Against release 2.1, at ss unless named (clock report on the final
extraction; r28 and r34):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (f07d9b7, r28)
     - release 3.0 (4bf042c, r34)
   * - clk_core insertion, earliest to latest
     - 2.43 to 3.67 ns
     - 2.62 to 3.35 ns
   * - clk_core skew at ss / tt / ff
     - 1.25 / 0.69 / 0.46 ns
     - 0.73 / 0.38 / 0.25 ns
   * - clk_core skew without the DFI port registers, ss
     - 0.65 ns (3.02 to 3.67)
     - 0.60 ns (2.75 to 3.35)
   * - DFI output registers
     - 2.43 to 2.64 ns, 1.03 ns below the latest sink
     - 2.62 to 2.78 ns, 0.73 ns below the latest sink
   * - shift-mode skew over the clk_core registers
     - 1.25 ns
     - 0.73 ns
   * - latest sink by class: north half / tracker and walker /
       directory read / directory SRAMs / framer SRAMs
     - 3.60 / 3.49 / 3.67 / 3.38 / 3.24 ns
     - 3.22 / 3.35 / 3.20 / 3.17 / 2.99 ns
   * - clk_nand
     - 2.01 to 2.47 ns, skew 0.46 ns
     - 1.72 to 2.23 ns, skew 0.51 ns
   * - worst clock-path slew / clock-pin slew at tt
     - 429 / 129 ps
     - 468 / 129 ps
   * - worst setup func / shift / capture
     - +0.367 / +5.637 / +1.169 ns
     - +0.082 / +0.883 / +0.883 ns
   * - worst hold func / shift / capture (ff)
     - +0.104 / +0.032 / +0.061 ns
     - +0.067 / +0.002 / +0.067 ns
   * - standard-cell area, logic without taps
     - 507,407 um2
     - 524,294 um2
   * - hold buffers
     - 966 (release 2.0)
     - 487
   * - power on the workload
     - 135.4 mW
     - 138.5 mW
   * - mutants caught, both benches / main bench
     - 23 / 22 of 30
     - 25 / 23 of 30

The skew at tt and ff, the clock-path and clock-pin slew, clk_nand and the
``scan_en`` lead meet their targets. At ss the clk_core window is 0.73 ns
against 0.6 ns: every sink but the DFI output registers lies within
0.60 ns of the latest one, and the DFI output registers may not go later
than about 2.86 ns, where their output paths run out of setup slack (at
size 4 they take 0.92 ns from clock to output at ss, not the budget's
0.70 ns). So the window closes only with the latest sink at about 3.46 ns
or earlier and the DFI registers within 0.14 ns of each other, which no
layout of r32 gave with every other check passing. The 3.0 ns insertion
target is missed for the fourth structure, at 3.35 ns. The gates before
routing were not met either: the controller passed (0.91 ns), but the
placed tree's latest sink was 3.09 ns against 3.05 ns and its spread
0.58 ns against 0.30 ns (r31). Release 3.0 beats 2.1 in every clk_core figure: insertion, skew at each
corner, the DFI window and the shift-mode skew. It does not beat it in
clk_nand's skew (0.51 against 0.46 ns) or the worst clock-path slew (468
against 429 ps), both within their limits, and it misses the area goal
that 2.1 met.

Release 3.0 became the current release in place of 2.1, and 3.1 has
since taken its place. It passes every check that 2.1 passes, and it is
nearer than 2.1 to every specification clock target that 2.1 misses: insertion 3.35 against 3.67 ns, skew 0.73 against
1.25 ns, the DFI window 0.73 against 1.03 ns and the shift-mode skew 0.73
against 1.25 ns. Its two worse clock figures are within their limits
(clk_nand's skew 0.508 against 0.6 ns, and the clock-path slew 468
against 500 ps), and its area miss is against the project's own 520,000
um2 goal, not a limit. Release 2.1 stays buildable from its commit.

The standard-cell area (logic without taps) is 524,294 um2 against the
520,000 um2 goal, 0.8 % over: release 2.1's change in the RTL and a new
placement gave 517,296 um2 on release 2.0's flow (r29), and the tree's
balance cells, the third DFI read delay and the larger reset-net drivers
add the rest. It is listed as open. The hold buffers fell from 966 to 487,
mostly on paths into the latest clk_core registers, whose skew the new tree
cut, while the capture session added more on paths out of clk_core into
clk_ctl (r36).

Release 2.1
===========

Release 2.1 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 2.1 is commit f07d9b7, built and checked by run r28; the commits
after it add that run's records and figures. It adds one function on
release 2.0's routed layout, as a production block gets it after tape-out:
IRQ_STATUS[4] VAULT_TRUNCATED (W1C, set when a vault ends with a truncated
manifest), its enable IRQ_ENABLE[4], which ``ctl_irq`` counts like bits 0
to 3, and ID version 2 (0x5645_0204). In that commit release 2.0's RTL,
constraints and flow stay as they were, and the change is a patch in
``eco/`` to a copy of the RTL, model and bench, and the stage
``eco/vault_truncated.tcl`` on release 2.0's final database (``make
eco1``), signed off by ``signoff/vault_engine_eco1.toml``. These left main
with release 3.0. The specification of f07d9b7 (Metal-only change) gives
the logic and the spare map, and ``runs/r27_metal_change_layouts.rst`` the
layouts tried.

The spares within reach fell three cells short. The nets that the change
taps beside the read mux come from x1 cells, and the only spare group
within 130 um of them has eleven gates, all taken; the first layout tapped
those nets from groups 100 to 650 um away and failed the 0.75 ns slew
limit on 48 pins. So three cells were added on the sites of fill cells,
and placement, not the base layers, is held to release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (ad98f5a, r25)
     - release 2.1 (f07d9b7, r28)
   * - sign-off verdict
     - OPEN, 28 passed, mutants open
     - OPEN, 29 passed, mutants open (frozen, goals and record added)
   * - cells added / moved / removed
     - \-
     - 3 / 0 / 0 (two buf_2 and an and2b_4 on fill sites)
   * - spare cells used / left
     - 0 / 273 and 21 ties
     - 27 in three groups (a tie among them) / 246 and 20 ties
   * - nets rerouted
     - \-
     - 324 by sign-off's count: 52 touched by the change and the nets
       that the routers moved (182 by the stage's count)
   * - wire added
     - \-
     - 4,597 um on the touched nets; 4.243 m in all
   * - worst setup, func / shift / capture (ss)
     - +0.367 / +5.637 / +1.168 ns
     - +0.367 / +5.637 / +1.169 ns
   * - worst hold, func / shift / capture (ff)
     - +0.104 / +0.032 / +0.061 ns
     - +0.104 / +0.032 / +0.061 ns
   * - electrical, clocks, DRC, LVS, antennas, IR
     - pass
     - pass
   * - power on the workload
     - 135.4 mW
     - 135.4 mW
   * - clk_ctl sinks, scan chain 13
     - 472, 472 flops
     - 474, 474 flops
   * - mutants by the main bench
     - 22 of 30
     - 23 of 30 with the patched bench, none in the new logic

Release 2.0
===========

Release 2.0 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 2.0 is commit ad98f5a, built and checked by run r25; the commits
after it add that run's records and figures. It changes the floorplan:
the four framer rings now stand in rows 1 and 2 (north) and the four
directory RAMs in rows 3 and 4, so that the register mass of the block
lies next to the DFI edge and the clk_core root, and only the channel
streams and the walker's region numbers cross the die. Every cell is
held to its unit's region during global placement, each channel port
split by clock. The clk_core tree drives the runs through branch buffers,
so that the mux sees six loads, and the far trunks and macro clock pins
hang on their runs without a spine. One RTL change goes with it: the
directory read registers load on an enable, not behind a clock gate, since
they stand at the far end of the tree (design review, F2). The trials are
in ``runs/r22_floorplan_regions.rst`` and ``runs/r23_release_2_layouts.rst``,
the release runs in ``runs/r24_release_2.rst`` (the first, on c7f61b3)
and ``runs/r25_release_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1 (ee11e90, r20)
     - release 2.0 (ad98f5a, r25)
   * - sign-off verdict
     - OPEN, 28 passed, mutants open
     - OPEN, 28 passed, mutants open
   * - clk_core insertion at ss (func and capture)
     - 2.42 to 4.64 ns, skew 2.22 ns
     - 2.43 to 3.67 ns, skew 1.25 ns
   * - clk_core by class at ss, routed
     - DFI 2.42 to 2.70, the rest 3.9 to 4.64 ns
     - DFI 2.43 to 2.64, north half 3.02 to 3.60, tracker and walker
       3.08 to 3.49, directory read registers 3.22 to 3.67 ns
   * - DFI window (below the latest sink)
     - 1.95 ns
     - 1.03 ns
   * - clk_nand insertion / skew at ss
     - 3.13 / 0.57 ns
     - 2.47 / 0.46 ns
   * - shift-mode skew over the clk_core registers
     - 2.22 ns
     - 1.25 ns
   * - clock-pin slew at tt, clock-path slew at ss
     - 129 ps, 0.458 ns
     - 129 ps, 0.429 ns
   * - standard-cell area (taps and fill apart)
     - 533,821 um2
     - 507,387 um2 (-5.0 %), under the 520,000 um2 goal
   * - cells added after synthesis
     - 17,348
     - 14,316
   * - hold buffers
     - 1,226
     - 966
   * - power on the workload
     - 139.7 mW (SRAMs 97.4, the rest 42.3)
     - 135.4 mW (SRAMs 97.3, the rest 38.1)
   * - worst setup / hold
     - +0.016 / +0.025 ns
     - +0.367 / +0.032 ns
   * - routed wire, global-route overflow at the end
     - 5.20 m; 4,634 tracks, 337 edges short
     - 4.26 m; 3,095 tracks, 60 edges short
   * - mutants by the main bench
     - 22 of 30, seven survivors argued
     - 22 of 30, six survivors proved at the ports, one listed

Cells by the step that added them (``make cell-sources`` in r25):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - cause
     - r20 um2
     - r25 cells
     - r25 um2
   * - synthesized cells, with scan swap and resizing
     - 380,256
     - 29,305
     - 380,455
   * - placement repair and timing-driven placement
     - 67,661
     - 7,949
     - 61,027
   * - repair after the tree
     - 9,281
     - 691
     - 4,777
   * - global-route repair
     - 9,672
     - 460
     - 3,323
   * - ECO rounds (slew, load and setup)
     - 5,042
     - 362
     - 2,002
   * - hold buffers, every step
     - 8,633
     - 966
     - 5,855
   * - clock tree buffers
     - 24,925
     - 1,292
     - 25,458
   * - clock tree balance delays
     - 5,687
     - 343
     - 1,783
   * - clock gate copies
     - 9,530
     - 484
     - 9,696
   * - port buffers
     - 5,819
     - 616
     - 5,736
   * - DFI read delays
     - 2,706
     - 290
     - 2,720
   * - antenna cells
     - 1,724
     - 503
     - 1,680
   * - ties
     - 255
     - 66
     - 248
   * - spares
     - 2,628
     - 294
     - 2,628
   * - standard cells in all (taps and fill apart)
     - 533,821
     - 43,621
     - 507,387

The synthesized row counts the synthesized cells that remain (29,305 in
r25). The placement repair fell by 6,600 um2 and the repairs after it by
13,900 um2, and the balance delays by 3,900 um2, since the wide buses no longer
cross the die; the tree costs about what it did. Release 2.0 beats 1.1 in
every clock figure and keeps every other check at least as good, so it is
the current release. Releases 1.0 (fa7e04b) and 1.1 (ee11e90) stay
buildable from their commits.

Release 1.1
===========

Release 1.1 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 1.1 is commit ee11e90, built and checked by run r20; the commits
after it add that run's records and figures. Its first build, commit
ba18544 (run r18), left 553,921 um2 of standard cells; the fixes
between them are in ``runs/r19_area_recovery.rst``. It keeps the RTL, the
testbench and the outline of release 1.0 and changes the layout: a fourth
clk_core tree structure, the scan chains ordered again on the built tree,
repair and hold margins from the measured gap between the estimates and
the routed extraction (run r16), spare cells, nets ahead of reset pins at
triple spacing, and an ECO stage that repairs only real misses. Each
layout towards it is recorded in ``runs/r17_release_1_1_layouts.rst`` and
``runs/r19_area_recovery.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0 (fa7e04b, r15)
     - release 1.1 (ee11e90, r20)
   * - sign-off verdict
     - OPEN, 28 passed, mutants open
     - OPEN, 28 passed, mutants open
   * - standard-cell area (taps and fill apart)
     - 595,701 um2
     - 533,821 um2 (-10.4 %)
   * - cells added after synthesis
     - 28,285
     - 17,348
   * - hold buffers
     - 9,477
     - 1,226
   * - power on the workload
     - 139.1 mW (SRAMs 97.4, the rest 41.7)
     - 139.7 mW (SRAMs 97.4, the rest 42.3)
   * - clk_core insertion at ss (func)
     - 2.44 to 4.68 ns
     - 2.42 to 4.64 ns
   * - clk_core skew at ss
     - 2.25 ns
     - 2.22 ns
   * - DFI output registers at ss
     - 2.47 to 2.82 ns
     - 2.42 to 2.70 ns
   * - clk_nand insertion / skew at ss
     - 3.42 / 0.45 ns
     - 3.13 / 0.57 ns
   * - worst clock-path slew at ss
     - 0.594 ns (no limit set)
     - 0.458 ns (limit 0.5 ns)
   * - worst setup / hold
     - +0.100 / +0.142 ns
     - +0.016 / +0.025 ns
   * - nets ahead of reset pins over 0.30 of the supply at ff
     - 4 (worst 0.394)
     - none (worst 0.264)
   * - mutants by the main bench
     - 22 of 30
     - 22 of 30 (23 with the test-mode bench)


Hold buffers fell from 9,477 to 1,226 once every margin came from the
measured gap and the ECO padded only real misses; the placement no
longer keeps the 10,500 buffers that timing-driven placement had added.
Since r18 the placement repair estimates wires as the later repairs do,
so long chains are buffered once, and the ECO upsizes only the drivers of
pins that miss, read in func and in shift mode (r19). The clock tree
grew: a leaf buffer below every gate, which sign-off's clock-pin slew at
tt requires, and more gate copies, so clk_core did not get much
shallower. Cells by the step that added them (``make cell-sources`` in
r20; r15's column is the same script on r15's databases):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cause
     - r15 cells
     - r15 um2
     - r20 cells
     - r20 um2
   * - synthesized cells, with scan swap and resizing
     - 44,934
     - 381,843
     - 40,995
     - 380,256
   * - placement repair and timing-driven placement
     - 12,140
     - 72,487
     - 8,906
     - 67,661
   * - repair after the tree
     - 3,219
     - 17,853
     - 1,226
     - 9,281
   * - global-route repair
     - 870
     - 6,192
     - 1,082
     - 9,672
   * - ECO rounds (slew, load and setup)
     - 58
     - 527
     - 672
     - 5,042
   * - hold buffers, every step
     - 9,477
     - 69,754
     - 1,226
     - 8,633
   * - clock tree buffers
     - 1,267
     - 31,708
     - 1,284
     - 24,925
   * - clock tree balance delays
     - 522
     - 3,555
     - 804
     - 5,687
   * - clock gate copies
     - 87
     - 1,959
     - 473
     - 9,530
   * - port buffers
     - 509
     - 5,306
     - 616
     - 5,819
   * - DFI read delays
     - 379
     - 3,557
     - 290
     - 2,706
   * - antenna cells
     - 239
     - 697
     - 522
     - 1,724
   * - ties
     - 70
     - 263
     - 68
     - 255
   * - spares
     - 0
     - 0
     - 294
     - 2,628
   * - standard cells in all (taps and fill apart)
     - 57,669
     - 595,701
     - 46,732
     - 533,821

Release 1.0
===========

Release 1.0 carries the DDR4 faults that release 4.1 corrects: PREA two
cycles after a READ and CKE two cycles after SRE, against the standard's
4, with tFAW, WRITE to PRE and WRITE to READ short and MR0 at CL 12
(design review, S3).

Release 1.0 is commit fa7e04b, built and checked by run r15; the commit
after it adds that run's records and figures. It stays buildable from that
commit. The RTL changed after the
first freeze (aa9439b) four times, each for a named reason: the functional
clock passes the capture controller's gate (review finding L5), the SRAM
chip selects are blocked in scan shift, marks are dropped while the walker
scans (both from the review of known weaknesses), and the cut-off is
released when the walker stops (a failing bench run). The outline is frozen
at the specification's 45 % starting utilization: a die of 2,158.78 x
2,749.92 um, **5,936,472 um2**, held by the limits' goal on die area.
