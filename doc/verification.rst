===========================
Vault engine: verification
===========================

The vault engine is verified at its top level, through its ports alone, by a
self-checking testbench and a reference model that were written from the
interface specification before the RTL. The bench drives the block as the
controller would: a DDR4 DRAM behind a DFI PHY, four flash channels, an
AXI4-Lite master, the region marks and ``power_fail``. Every page, register
and DRAM command that comes out is checked against the model, so the bench
judges ordering and content and leaves the internal latencies free, except
where the specification fixes them.

The main bench also counts the capture pulses of the clock controllers at
the ports, in test-mode cases that hold on the RTL and on the netlists
alike. Smaller benches in ``tests/`` cover what the main bench does not
show: shift and the clock controllers' own pins (inside the block, and at
the ports in the test-mode bench, which sign-off runs as an extra bench),
unknown values on the control outputs after reset, and the scan chains
with the SRAMs kept idle in shift. Two DRAM spacings that no run reaches
are proved on the sequencer instead (DRAM spacings by proof). The crossing
bench runs the main bench's runs with watchers on the nets where a reset of
one domain reaches the clk_core logic (Other benches).

Testbench
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``model/vault_model_pkg.sv``
     - reference model: SEC-DED (72,64) encode and decode, CRC-32, page
       format, expected data pages and manifest for a list of regions, DRAM
       contents with injected bit errors, the 40-bit budget, restore writes,
       the ID, the take edge of a core event's report and the outcome of a
       ``rst_core_n`` fall against it, the throughput goal for the
       ``clk_nand`` period
   * - ``tb/vault_tb_pkg.sv``
     - state shared by the models: received pages, channel sources, DRAM
       write log, expected ECC counts, the error count
   * - ``tb/vault_dram_model.sv``
     - DDR4 DRAM and PHY behind DFI: command decoding, the part's DDR4
       spacings and DLL-off mode-register values at the bench's clock
       period (DRAM model, below), read data with a drawn latency of 2 to
       12 cycles (or in bursts, one slow READ in eight and the rest at the
       minimum), write capture
   * - ``tb/vault_channel_model.sv``
     - one flash channel: a sink on ``ch_tx`` with a ready pattern per run,
       and a page source on ``ch_rx``
   * - ``tb/vault_bench_if.sv``
     - the ports, edge counters since each reset, the AXI reset checks
   * - ``tb/vault_bench_pkg.sv``
     - the AXI4-Lite master, mark driver, directory model, vault and restore
       checks, and the runs
   * - ``tb/vault_engine_tb.sv``
     - top: the DUT, the models and the clocks

The bench drives and samples each domain 30% of a period after the DUT's
clock edge, so no input changes at an edge. ``clk_core`` follows
``+period_ns``, ``clk_ctl`` is exactly twice that period with aligned edges,
and ``clk_nand`` follows ``+nand_period_ns`` (10 ns when it is not given)
with a drawn phase (clk_nand period, below). Every run starts with
all three resets held for the minimum of 8 ``clk_core`` periods, and judges
no output before the reset has acted, so the runs also hold from a random
start state. At power-up the reset pins fall while ``test_mode`` is still
high, which bypasses the reset synchronizers, so that every flop sees a
reset edge. A simulated flop from a random start otherwise keeps its value
until a clock edge, and a flop behind a closed clock gate gets none, though
in silicon the level resets it. The design's own assertions are switched off
at time zero and switched on once each of the three domains has had its reset
pin low at one of its clock edges and then two edges after the release,
because from a random start state they can fire at the first clock edge,
before any reset has acted. Each run has a watchdog of 3 ms of simulated
time.

The runs are selected by ``+test=NAME`` and listed in ``design.json``. A run
ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the cause and stops
with an error.

clk_nand period
---------------

The same twelve runs serve both speed grades, so the bench takes the
``clk_nand`` period from ``+nand_period_ns``, rounded to 1 ps. Every bench
time that rests on ``clk_nand`` is a fraction or a multiple of that period:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - time
     - rule
     - at 10 ns and 7.5 ns
   * - high and low phases
     - half a period each
     - 5.0 and 3.75 ns
   * - sample and drive point of the channel models
     - 30% of a period after each edge
     - 3.0 and 2.25 ns
   * - first edge (drawn once a run)
     - 17% to 27% of a period after 0
     - 1.7 to 2.7 ns, 1.275 to 2.025 ns
   * - next edge in the ``ch_rx_ready`` check after a core reset
     - one period after the last edge
     -
   * - lead of the eight ``rst_core_n`` releases in ``resets``
     - 6% of a period plus eighths of a period
     - 0.6 to 9.35 ns, 0.45 to 7.01 ns
   * - offset of the eight ``rst_nand_n`` pulses in ``nand_resets``
     - eighths of a period
     - 1.25 and 0.94 ns steps
   * - the three resets in a vault in ``resets``
     - 31% of a period after a bench edge
     - 3.1 and 2.325 ns
   * - ``scan_en`` in a clk_nand capture
     - 0.4 of a period after an edge
     - 4.0 and 3.0 ns
   * - release edge of a held last beat in ``truncated_reset``
     - whole periods after a seen edge, and the sink's ready one period
       before it
     -
   * - throughput goal per channel (``workload``)
     - data rate with two idle beats a page, rounded down to 0.5 MB/s
     - 197.5 and 263.5 MB/s

Cycle counts of ``clk_nand`` (waits, beat counts and capture edges) follow
the clock itself. Timeouts in nanoseconds are upper bounds that a shorter
period only makes easier to meet, so they stay.

At 10 ns every run gives the same log as before the plusarg, line for line
in the four-state simulator apart from the first line, which now names the
``clk_nand`` period. The workload still measures 791.5 MB/s there and
791.6 MB/s in the simulator that sign-off uses.

What is checked
---------------

- Pages: every page on every channel is compared word for word with the
  model (header, 512 data words after correction, trailer, CRC). Page ``s``
  must come on channel ``s mod 4``, in rising order on each channel, with
  ``ch_tx_last`` on beat 1,033 alone. The regions dumped must come in
  ascending order, each a marked one. A region marked before
  ``power_fail`` rose (or in the 14 cycles after it, before the filter can
  pass) must be dumped.
- Manifest and budget: the manifest's counts, flags and status, the number
  of groups the budget allows (checked in 40-bit arithmetic), ENERGY_LEFT,
  PAGES_WRITTEN, FIRST_SEQ, LAST_SEQ and STATUS after every vault.
- DFI: the command coding and unused address bits, the entry and exit
  sequences, every spacing and DLL-off value of the interface
  specification's Timing section that the ports show (DRAM model, below),
  ``dfi_rddata_en`` and ``dfi_wrdata_en`` exactly in cycles ``t+2`` to
  ``t+5`` of each READ and WRITE, consecutive READs in different bank groups,
  no two READs for one framer within 16 cycles (a staging bank still
  draining, review finding R1), ``dfi_odt`` and ``dfi_wrdata_mask`` at 0,
  ``dfi_reset_n``, and ``dfi_cke``, ``dfi_reset_n`` and ``dfi_cs_n`` in reset.
- Restore: every DRAM write against the encoded page, poisoned lines with
  their check bits XOR 0x03, no write of a page that must not be written,
  every line of every accepted page written, the end state, the cause and
  RESTORE_PAGE.
- Resets against the block's own events: the pages that each channel starts
  after a ``rst_nand_n`` pulse in a vault, and the pages in the DRAM against
  RESTORE_PAGE after one in a restore (Resets against internal events).
- Streams and bus: valid, data and last held until the beat moves; AXI
  responses held until taken; ready and valid low while the domain behind a
  port is in reset, and no handshake before the third edge after its reset
  pin rises. Because either reset clears both halves of a channel,
  ``ch_rx_ready`` must also be low at every ``clk_nand`` edge that comes
  before the second ``clk_core`` edge after ``rst_core_n`` rises.
- ECC counters: CORRECTED_COUNT and UNCORRECTABLE_COUNT against the model's
  count over every line that the DRAM model returned.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - content
     - covers
   * - ``workload``
     - Four regions (16 pages per channel) with every ``ch_tx_ready`` high
       and an ample budget. Prints ``FIGURE vault_mbps``, DRAM data bytes in
       data pages over the time from the first to the last data beat, and
       ``FIGURE channels``, and fails below the goal per channel (197.5 MB/s
       at 10 ns, 263.5 MB/s at 7.5 ns). It also gives the activity for
       power.
     - R1, R12
   * - ``marks``
     - Marks to one word and to one bit in consecutive cycles, two
       ``power_fail`` pulses shorter than the filter (5 ns and 14.5 periods)
       with a mark in one, a mark in the cycle before ``power_fail`` rises,
       marks throughout the vault. A mark on the last word of RAM 3 just
       after ``power_fail`` rises must be dumped; a mark made after the
       walker's scan is done must not be, and must appear in the next vault.
       Bit 7 of word 0 is marked at random cycles across the cut-off, with
       bit 3 set long before. MARK_COUNT at the end. Then the scenarios
       ``vault_marks_stream``, ``mark_at_power_fail``,
       ``vault_mark_on_walker_word``, ``mark_same_word`` and
       ``vault_mark_cutoff``.
     - R5, C4, M1, M2
   * - ``budget``
     - Seven vaults: reserve below one page program (energy 300, reserve 50,
       line cost 1, program cost 100), line cost 0x80000000 with energy
       0xFFFFFFFF and reserve 0, a need above 2^32 that a 32-bit sum would
       wrap, energy exactly at the third group's threshold and one below
       it, every group passing, large costs that pass one group. Sequence
       numbers wrap past 2^32 and start off a multiple of four. Then the
       scenario ``vault_done_last_beat``.
     - R2, C1, C6, M4
   * - ``restore``
     - A whole region (16 pages) at the full stream rate, with ARM written and ``power_fail``
       raised during it, and its poisoned lines read back by a vault
       as uncorrectable; a CRC error; a bad magic and a manifest kind; a
       sequence error; a withheld page ending in the timeout; stale and
       repeated pages discarded; a restore of no pages. Then the cases
       ``restore_held_pages`` (three pages held whole behind a withheld
       one keep ``ch_rx_ready`` low, and are then written to one bank in
       three rows) and ``restore_rewind_carry`` (a ``rst_nand_n`` rewind
       across the low half's carry), the scenario ``restore_wrap``, and the
       cases ``restore_reset_accept`` and ``restore_reset_drain``.
     - R3, R13, C2, C5
   * - ``ecc``
     - One bit flipped in 72 words (every bit position), two bits in six words
       (data, data and check, check only, two words of one line), three bits
       whose syndrome has weight 1. Counters, trailer and clearing writes.
       The pages are restored and read again as uncorrectable.
     - C2
   * - ``clear``
     - An undisturbed clear empties the directory. A mark on a word not yet
       cleared stops the clear and is dumped; marks on a cleared word are
       kept and the clear completes. CLEAR during a vault is dropped.
       ``power_fail`` during a clear stops it and starts the vault. CLEAR and
       RESTORE together start the clear only. Then the scenarios
       ``clear_mark_collision`` and ``clear_abort``, and the case
       ``clear_command_mark``.
     - C3, M2
   * - ``stalls``
     - Two vaults of four regions from directory words 508 and 425, each
       held to the throughput goal. Random ready on three channels, one
       channel at 50%, ready held low for 25 us on one channel and for 6 us
       on all. The PHY returns read data in bursts, so the lines that queue
       behind each slow READ come back to back. The pages are then restored
       from sources with gaps. Then clk_core captures from reset (Test mode
       in the main bench).
     -
   * - ``regs``
     - Reset values, every RW register in each order of AW and W, unlisted
       bits, every strobe pattern, ignored low address bits, unmapped
       addresses, read-only writes, W1 and W1C bits without their strobe,
       ``ctl_irq``, counter clears, a clearing write in a stream of marks, a
       read and a write of one register in one cycle, and a W1C write swept
       across the cycle of the CLEAR_DONE event. ID 0x5645_0404. Then
       ``rst_core_n`` swept across the reports of RESTORE_DONE,
       RESTORE_ERROR, CLEAR_DONE and MARK_COUNT (Release 4.0 bench, Release
       4.1 bench).
     -
   * - ``resets``
     - From a random start state. Each reset alone at the minimum length, then
       an access in the first cycle after it: an AXI read after
       ``rst_ctl_n``; marks on the first, second and third edges after
       ``rst_core_n`` (only the third is taken). Eight ``rst_core_n`` pulses
       with a page offered on every ``ch_rx``, each released a stepped time
       (0.6 to 9.35 ns) before a ``clk_nand`` edge and soon after a
       ``clk_core`` edge. All three together, then
       staggered. ``rst_core_n`` and ``rst_ctl_n`` asserted in each of eight
       cycles after a CLEAR command is taken, across its crossing into
       ``clk_core``. STATUS during a long ``rst_core_n`` and a CLEAR written
       then (dropped). ``rst_ctl_n`` during a vault (the vault goes on with
       its configuration), ``rst_core_n`` during a vault (abandoned, then a
       full vault), all three during a vault. The core status values in the
       first read after ``rst_ctl_n``, ``rst_core_n`` across a mark's write
       and ``rst_ctl_n`` across the start edge. Then test mode entered and
       left under the resets, with AXI accesses on ``clk_shift`` (Test mode
       in the main bench).
     - R6
   * - ``nand_resets``
     - The scenarios ``nand_reset_budget`` and ``nand_reset_manifest``, and
       the cases ``nand_reset_retire``, ``nand_reset_check`` and
       ``nand_reset_take``. Then eight ``rst_nand_n`` pulses during one
       vault, each timed from a beat on channel 0 and stepped by 1.25 ns
       across a ``clk_nand`` period. Every page must still arrive, sent again with its own
       sequence number. The flash copy, repeats included, is then restored,
       with one more ``rst_nand_n`` pulse in the middle, and the case
       ``restore_reset_on_write`` (sixteen pulses stepped across the DFI
       WRITEs of a restore). Then clk_nand captures from reset, followed by
       clk_core captures (Test mode in the main bench).
     - R6, C5, M3, M4

Model counterexamples
---------------------

Every counterexample of the protocol models (``doc/models.rst``,
Counterexamples) has a scenario that drives the same sequence through the
ports. A scenario prints ``scenario NAME`` when it starts. Each sits at the
end of its run, apart from the two in ``nand_resets``, which come first.

Most of them only need to know which regions the directory holds, and a
vault costs 16 pages for every region it dumps. These scenarios use a
directory probe instead. ARM and ``power_fail`` start a vault, the bench
reads the header of the first page on channel SEQ_BASE mod 4, which carries
the lowest dirty region (or the manifest when no bit is set) and leaves long
before any data, and ``rst_core_n`` then abandons the vault, which keeps
the directory. A probe takes a few microseconds of simulated time, against
40 us or more for a vault that dumps a region. It reads only the lowest
dirty region, so each case makes the bit in question the lowest one, with a
sentinel region at RAM 0 word 4 or word 8 where the answer can be "not
set".

Two timings matter at the ports:

- The bench raises ``power_fail`` 30% into a ``clk_core`` cycle, so the
  synchronizer output is high from the second edge after that and the
  filter edge, at the end of the 16th cycle, is the 18th edge. The walker's
  first read comes four edges later. The marks scenarios place their marks
  against this edge, and check both sides of each boundary.
- The delay from the CLEAR write to the first sweep write is not specified.
  The clear scenarios therefore sweep the mark over eight or nine
  consecutive ``clk_core`` cycles from the write, and sort each outcome as
  mark erased with the clear, clear stopped, or mark kept. Over the sweep the
  outcomes must come in that order, the first step must be the first kind,
  the last step the last kind, and some step must stop the clear. A change
  of the crossing latency that moves the window out of the sweep fails the
  run.

.. list-table::
   :header-rows: 1
   :widths: 19 10 11 46 14

   * - scenario
     - run
     - model case
     - sequence and check
     - finding
   * - ``vault_marks_stream``
     - ``marks``
     - pipeline 1
     - Marks on every cycle to RAM 3 with a region of RAM 0 set before,
       then marks on every fourth cycle to RAM 0 word 1, from 20 cycles
       before ``power_fail`` rises. The first page must leave while the
       stream still runs, and the vault, with a budget of one group, must
       close truncated with the RAM 0 region. After each truncated vault a
       new mark must be found by a probe, since the budget stopped the
       walker before its scan was done.
     - M1, R5
   * - ``mark_at_power_fail``
     - ``marks``
     - pipeline 6, messages 4
     - RAM 0 word 0 bit 0 marked at each of the three edges before the
       filter edge and at the filter edge, one probe each. The region must
       be the first one dumped.
     - M1, R5
   * - ``vault_mark_on_walker_word``
     - ``marks``
     - pipeline 3
     - The same mark registered at the filter edge, whose write is the last
       one before the walker's first read of its word, and at the start edge
       and the two edges after it. The first must be dumped. The others are
       dropped at the cut-off, so the sentinel must come first, and a second
       probe must find the sentinel again.
     - C4, M1
   * - ``mark_same_word``
     - ``marks``
     - pipeline 5
     - RAM 0 word 0 marked at edges k, k+1 and k+2, the last at the filter
       edge, so that the walker reads the word four cycles after the last
       mark. The bits are (0, 9, 20), (9, 0, 20), (9, 20, 0), (0, none,
       20), (20, none, 0) and (0, 0, 0), so bit 0 takes every place, and it
       must be dumped first.
     - M2
   * - ``vault_mark_cutoff``
     - ``marks``
     -
     - A mark on every cycle to RAM 2 from 40 cycles before ``power_fail``
       rises until the vault ends: one region throughout, six others at
       edges 15 to 20 after the first sample of ``power_fail`` (two edges
       before the filter edge to the walker's start), and one more 6,000
       cycles after the rise. The vault must end within 250 us of the rise
       while the stream runs (its 16 data pages and manifest per channel take
       about 180 us at the stream rate, and the stream lasts 253 us), and dump the stream region and the marks of
       edges 15 to 17 and nothing else. The next vault must dump those and
       the late mark, and not the marks of edges 18 to 20. MARK_COUNT counts
       every mark, dropped ones included.
     - R5
   * - ``clear_mark_collision``
     - ``clear``
     - pipeline 2
     - Bit 0 of word 0 set, then CLEAR with a mark on bit 5 of word 0 one
       to eight cycles after the write. A clear that completes must not
       leave bit 0, so the mark whose read meets the sweep's write of
       word 0 merges into zero. A stopped clear must leave both bits.
     - M2
   * - ``clear_abort``
     - ``clear``
     - pipeline 4
     - CLEAR with marks on RAM 1 word 0 and, a cycle later, RAM 0 word 1,
       zero to eight cycles after the write, so that both marks of the
       first step are written before the clear is taken. The second mark
       must survive every clear that had started before its write, and
       where the sweep had not passed word 1, CLEAR_ABORTED must be 1.
     - C3
   * - ``nand_reset_budget``
     - ``nand_resets``
     - messages 1
     - Energy for exactly two groups and the manifest, one region, and
       ``rst_nand_n`` 300 beats into the first page. ENERGY_LEFT is read
       throughout the vault and must stay at or above RESERVE plus
       PROGRAM_COST in VAULT_WAIT and VAULTING, and end at RESERVE. The
       manifest must be truncated, count zero or four pages, and be the
       same wherever it appears.
     - M3, C5
   * - ``nand_reset_manifest``
     - ``nand_resets``
     - messages 2
     - Energy for the four groups of one region and the manifest, and the
       last page of channel 2 held. No manifest may start on channel 0
       while that page is held. ``rst_nand_n`` then sends the last group
       again, which fails its check, and every manifest on the streams
       must be the same truncated one of 12 pages. ENERGY_LEFT ends at
       RESERVE.
     - M4, C5
   * - ``restore_wrap``
     - ``restore``
     - messages 3
     - A vault from SEQ_BASE 0xFFFFFFFF with channel 0 held and
       ``rst_nand_n`` once page 0xFFFFFFFF is whole, so that this page is
       twice on channel 3. Restore of the first eight pages as the flash
       holds them must complete. Restore of eight pages without page
       0xFFFFFFFF must stop with cause 3 at page 0xFFFFFFFF.
     - C5
   * - ``vault_done_last_beat``
     - ``budget``
     - messages 5
     - Energy 300, reserve 50 and program cost 100, so that only the
       manifest is sent, once on each channel in turn. Its channel is held
       before its first beat, and again 12 beats before its last, when the
       CRC word already sits in the channel FIFO. While it is held the state
       must be CLOSING, IRQ_STATUS.VAULT_DONE clear and ``dfi_cke`` high.
     - M4

Each scenario was seen to fail on a copy of the RTL in which the rule that
its case rejects was put back. For pipeline 6 the copy had a filter two
edges short, which puts the walker's first read two edges early against the
specified filter edge. The copies are not kept in the repository.

Resets against internal events
------------------------------

Some rules of the interface specification concern a reset that meets an
event inside the block, such as a page-sent report, a budget check or the
decision to accept a restored page. The ports show such an event only by
its effect, so each case takes its place from a port event that comes a
fixed number of cycles before or after it, and sweeps the reset across a
window of cycles around that place. Most trials end as soon as the pages
after the reset have been judged, with a ``rst_core_n`` pulse that keeps the
directory, and the trials named below run to the end and are checked in
full.

Two rules are checked after every ``rst_nand_n`` pulse in these cases:

- In a vault, the first page that each channel starts once the pin has
  risen must belong to one group, no later than the oldest group of which a
  page had not moved whole when the pin fell. Every page header must carry
  the region and ``page_in_region`` of its sequence number.
- In a restore, 20 cycles after the pulse, every page before RESTORE_PAGE
  must be in the DRAM whole, also when the restore has stopped on an error.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - case
     - run
     - sequence and check
   * - ``nand_reset_retire``
     - ``nand_resets``
     - One region with no costs. ``rst_nand_n`` falls 40 to 73 ns, in steps
       of half a ``clk_core`` period, after the edge at which the last of
       group 0's pages moved whole, which is where vault control counts that
       page's page-sent report. A second pulse falls 100 ns after the group
       that the vault went back to has moved whole again. The trial at
       53.3 ns runs to the end.
   * - ``nand_reset_check``
     - ``nand_resets``
     - Two regions, every ready high and the PHY at 7 cycles. A first vault
       measures the cycles from group 0's first READ (bank 0) to group 1's
       (bank 1), and ``rst_nand_n`` then falls 13 to 34 cycles before the
       latter in steps of 3, while vault control checks group 1's budget and
       group 0's pages are on the channels. The trial at 22 cycles runs to
       the end.
   * - ``nand_reset_take``
     - ``nand_resets``
     - Two regions, the first in RAM 0 word 3. ``rst_nand_n`` falls in the
       middle of each of the 16 cycles after the start edge, while the
       walker queues the first region and vault control takes it. The first
       pages must be the first region's.
   * - ``restore_reset_accept``
     - ``restore``
     - Two pages on two channels. A restore without a reset brackets the
       edge at which RESTORE_PAGE moves on from page F by two reads, and
       ``rst_nand_n`` then falls in the middle of each cycle from one before
       that bracket to one after it, counted from F's last beat. A trial in
       the middle of the bracket runs to the end.
   * - ``restore_reset_drain``
     - ``restore``
     - Two pages with a data bit flipped in the second, which fails its CRC
       while the first is written. ``rst_nand_n`` falls 20 to 200 ns after
       the failing page's last beat, in steps of 45 ns. A restore of eight
       pages with page F+5 failing and the pulse 80 ns after it must end in
       RESTORE_ERROR at F+5 with pages F to F+4 in the DRAM.
   * - ``clear_command_mark``
     - ``clear``
     - RAM 0 word 100 marked at each edge from X-6 to X+2, where X is the
       ``clk_ctl`` edge at which the CLEAR write takes effect. STATUS is read
       at X+2 and returns the state registered at X+1, so CLEARING there
       puts the edge at which the clear is taken at X+1. A mark whose write
       is registered on port 0 before that edge must be erased, and one at
       or after it must stop the clear and be kept. Over the sweep the
       outcome must go from erased to stopped once.
   * - core status values
     - ``resets``
     - STATUS, ENERGY_LEFT, PAGES_WRITTEN, FIRST_SEQ, LAST_SEQ and
       RESTORE_PAGE after a vault, each read in the first cycle after its
       own ``rst_ctl_n`` pulse (taken at the fourth ``clk_ctl`` edge after
       the pin rises), must read as before the pulse.
   * - mark write
     - ``resets``
     - Region A of RAM 0 word 6 set, then region B of the same word marked
       with ``rst_core_n`` falling in the middle of each of the six cycles
       from B's registration edge. A probe must find A first.
   * - start edge
     - ``resets``
     - An empty directory, and ``rst_ctl_n`` falling in the middle of each
       cycle from three before the start edge to one after it. Either no
       vault starts, or its manifest, FIRST_SEQ and ENERGY_LEFT follow the
       SEQ_BASE and ENERGY written before the pulse.
   * - first region late in the scan
     - ``stalls``
     - Four regions 37 apart from bit 3 of directory word 508, and then of
       word 425, every ready high and the PHY at 12 cycles, so that the
       walker reaches the first region near the DRAM's first refresh. The
       rate is measured as the workload's and held to the same goal.


DRAM model
==========

The DRAM model stands for a DDR4 part and its PHY, and it judges every
command at the DFI ports by the part's own timing. The part is the one
that the interface specification names (DFI, Timing): an 8 Gb x8
DDR4-2400U in DLL-off mode at 0 to 85 °C. The model holds the part's
figures as a table of the standard's nCK term and the part's nanosecond
term, and turns each into ``clk_core`` cycles at the period that the bench
runs at. A minimum is max(n, ceil(t / tCK)) cycles and a maximum is
floor(t / tCK) cycles. The RTL's own cycle counts are never used, so a count
that is below the part's minimum fails at the first command that uses it.

The period reaches the model from the bench top. ``+period_ns`` sets
``clk_core`` there (13.333 ns by default, and sign-off and the Makefile
pass 13.333), and the top passes the period that it drives, rounded to
1 ps, to the model. At the first edge the model prints its counts, for
example ``DRAM model at tCK 13.333 ns: tXS 28 tMRD 8 ... tCKESR 4``. It
also measures the time between its clock edges and fails when that
differs from the period it was given by more than 1 ps, or when the
period is below the DLL-off minimum of 8 ns.

Part figures
------------

The table is the model's, as typed in. Cycles are at 13.333 ns, and a
complaint names the parameter, the two commands with their cycles and the
minimum.

.. list-table::
   :header-rows: 1
   :widths: 13 37 10 14 12 14

   * - parameter
     - from, to
     - nCK
     - ns
     - cycles
     - release 4.0's model
   * - tXS
     - ``dfi_cke`` rising, any command
     -
     - 360 (tRFC1 + 10)
     - 28
     - 28
   * - tMRD
     - MRS, MRS
     - 8
     -
     - 8
     - 8
   * - tMOD
     - last MRS, any command but MRS
     - 24
     - 15
     - 24
     - 24
   * - tRCD
     - ACT, READ or WRITE in its bank
     -
     - 15
     - 2
     - 2
   * - tRP
     - PRE or PREA, ACT, REF, SRE or MRS
     -
     - 15
     - 2
     - 2
   * - tRAS
     - ACT, PRE of its bank
     -
     - 32
     - 3
     - 3
   * - tRAS_MAX
     - ACT, PRE of its bank (at most)
     -
     - 70,200 (9 x tREFI)
     - 5,265
     - none
   * - tRC
     - ACT, ACT in the same bank
     -
     - 47
     - 4
     - 5
   * - tRRD_S
     - ACT, ACT in another bank group
     - 4
     - 3.3
     - 4
     - 4
   * - tRRD_L
     - ACT, ACT in the same bank group
     - 4
     - 4.9
     - 4
     - 4
   * - tFAW
     - ACT, the fourth ACT after it
     - 20
     - 21
     - 20
     - 16
   * - tCCD_S
     - READ or WRITE, READ or WRITE in another bank group
     - 4
     -
     - 4
     - 4
   * - tCCD_L
     - READ or WRITE, READ or WRITE in the same bank group
     - 5
     - 5
     - 5
     - 5
   * - tWTR_S
     - end of a write burst, READ in another bank group
     - 2
     - 2.5
     - 2 (WRITE to READ 15)
     - 3 after the last data cycle (8)
   * - tWTR_L
     - end of a write burst, READ in the same bank group
     - 4
     - 7.5
     - 4 (WRITE to READ 17)
     - as tWTR_S
   * - tWR
     - end of a write burst, PRE of its bank
     -
     - 15
     - 2 (WRITE to PRE 15)
     - 3 after the last data cycle (8)
   * - tRTP
     - READ, PRE of its bank
     - 4
     - 7.5
     - 4
     - 2
   * - tRFC
     - REF, any command
     -
     - 350 (tRFC1)
     - 27
     - 27
   * - tCKE
     - ``dfi_cke`` change, its next change
     - 3
     - 5
     - 3
     - none
   * - tCKESR
     - SRE, ``dfi_cke`` rising
     - tCKE + 1
     -
     - 4
     - 2
   * - tREFI
     - ``dfi_cke`` rising or REF, REF (at most)
     -
     - 7,800
     - 585
     - 585

Two spacings depend on the mode registers that the block wrote at its
entry. The end of a write burst is WL + 4 cycles after its WRITE, with WL
= CWL + AL from MR2 and MR1, so 13 cycles. READ to WRITE (tRTW) must be at
least RL + 4 - WL + 2 cycles, with RL = CL + AL from MR0, so 7 cycles.
Release 4.0's model had no READ to WRITE check. tRRD and tCCD are now
checked against the last ACT or column command of every bank group rather
than against the last one alone, and tWTR against the last WRITE of every
bank group.

Mode registers
--------------

Every MRS is decoded field by field against the DLL-off values
(interface specification, DFI, Timing), and a complaint names the register
and field, for example ``MR0 CL (A12, A6:A4, A2) 12, DLL-off mode needs CL
10``.

========  =====================  =================================================
register  field                  required
========  =====================  =================================================
MR0       BL (A1:A0)             00, fixed BL8
MR0       CL (A12, A6:A4, A2)    10
MR0       WR and RTP             WR at least tWR in nCK, RTP at least tRTP in nCK
          (A13, A11:A9)          (the code is not reserved)
MR1       DLL enable (A0)        0
MR1       AL (A4:A3)             00
MR1       RTT_NOM (A10:A8)       000
MR2       CWL (A5:A3)            9
MR2       self-refresh (A7:A6)   00, manual, normal temperature range
MR2       RTT_WR (A10:A9)        00
MR2       write CRC (A12)        0
========  =====================  =================================================

The check of the entry sequence stays as well: MR1 0x0000, MR0 0x0004 and
MR2 0x0000 in that order, which holds the bits that the table does not
name.

What the ports do not show
--------------------------

- tCKSRE and tCKSRX are not checked. They bound the DRAM clock around
  self-refresh, and the bench never stops that clock.
- MR3 to MR6 are never written, so their settings (geardown, MPR,
  fine-granularity refresh, command address latency, parity, preamble and
  their tCCD_L) cannot be seen, and the model does not check them.
- The rule that the DRAM enters the self-refresh that a vault or restore
  leaves with its DLL off concerns the controller that ran the DRAM before
  the power fail, and the model cannot see it.
- The model counts at the DFI ports and takes the PHY's command latency
  as equal for every command, as the interface specification does.
- Five ACTs within tFAW never occur in the runs, and a READ and a WRITE
  never meet within one DRAM entry, since a vault only reads and a
  restore only writes. The model's tFAW, tWTR and tRTW checks therefore
  never see a spacing near its limit. The sequencer's tFAW and WRITE to
  READ counts are proved at its ports instead (DRAM spacings by proof,
  below), and its READ to WRITE count is neither reached nor proved.

Seen to fail
------------

We ran the design's bench with release 4.0's sequencer (``git show
433e154:rtl/dfi_sequencer.sv`` in place of ``rtl/dfi_sequencer.sv``), built
in Verilator as sign-off builds it. Every run fails, and in every run the
first failing line is MR0's CAS latency at the first entry, for example
``DFI cycle 744: MR0 CL (A12, A6:A4, A2) 12, DLL-off mode needs CL 10``
in ``workload``. The first line of each other parameter:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - parameter
     - runs, and the first failing line in the first of them
   * - tRTP
     - every run but ``regs``. ``DFI cycle 1836: tRTP: PREA of bank 4 3
       cycles after its READ at cycle 1833, minimum 4`` (``workload``)
   * - tWR
     - ``restore``, ``ecc``, ``stalls``, ``nand_resets``. ``DFI cycle
       2323: tWR: PREA of bank 0 9 cycles after its WRITE at cycle 2314,
       minimum 15 (burst end WL 9 + 4, then 2)`` (``restore``)
   * - tCKESR
     - ``truncated_irq``. ``DFI cycle 25582: tCKESR: CKE rise 2 cycles
       after SRE at cycle 25580, minimum 4 (tCKE 3 + 1)``, with tCKE low
       (minimum 3) on the same edge

tCKESR fails only in ``truncated_irq``, whose ``next_vault_margin`` case
starts the second vault as soon as the first reaches VAULT_DONE, so that
the second entry follows the first vault's SRE with no ``rst_core_n``
between. ``regs`` issues no ACT, so its only failure is MR0.

Each count that release 4.0 had below the standard then has its own patch
in ``tests/cases``, on the present RTL, run in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - patch
     - runs that fail
     - first failing line
   * - ``ddr4_trtp_2.patch``
     - every run but ``regs``
     - ``DFI cycle 1828: tRTP: PREA of bank 4 3 cycles after its READ at
       cycle 1825, minimum 4`` (``workload``)
   * - ``ddr4_tckesr_2.patch``
     - ``truncated_irq``
     - ``DFI cycle 25530: tCKESR: CKE rise 2 cycles after SRE at cycle
       25528, minimum 4 (tCKE 3 + 1)``
   * - ``ddr4_write_pre_9.patch``
     - ``restore``, ``ecc``, ``stalls``, ``nand_resets``
     - ``DFI cycle 2323: tWR: PREA of bank 0 9 cycles after its WRITE at
       cycle 2314, minimum 15 (burst end WL 9 + 4, then 2)`` (``restore``)
   * - ``ddr4_mr0_cl_12.patch``
     - all twelve
     - ``DFI cycle 736: MR0 CL (A12, A6:A4, A2) 12, DLL-off mode needs CL
       10`` (``workload``)
   * - ``ddr4_tfaw_16.patch``
     - none
     - every run passes, and the proof fails (below)
   * - ``ddr4_write_read_9.patch``
     - none
     - every run passes, and the proof fails (below)

``make test-bench-cases`` repeats the first four against the runs listed.
The last two pass every run, so they are not in that target, which fails
on a copy that every run passes. For tFAW, the closest that any run brings
five ACTs is 35 cycles (``workload`` and ``marks``) and 43 in ``restore``,
on release 4.0's sequencer and on the present one, so a count of 16 is
never reached, and no run has a READ soon after a WRITE. Both copies
fail the proof below instead (``make test-dram-spacing``).

DRAM spacings by proof
----------------------

The bench cannot bring five ACTs within tFAW or a READ after a WRITE
through the block's ports, as far as we can find:

- A vault group opens one bank in each of the four bank groups, with one
  ACT each. The next ACT comes with the next group, 128 READs later, or
  after a refresh, whose REF holds every ACT back for tRFC (27 cycles). A
  group cut short by a channel reset is started again only once the
  sequencer is idle, 32 cycles after its last READ.
- A restore writes one page per framer at a time, each page in one bank,
  and a framer takes its next page only after its 32 WRITEs. An ACT that
  needs a PRE after a WRITE waits for WRITE to PRE (15 cycles).
- The sequencer reads only in a vault and writes only in a restore, and
  each ends in self-refresh. A READ can therefore follow a WRITE only
  after a self-refresh and a new entry: PREA 15 cycles after the WRITE,
  SRE 2 later, CKE 4 later, then tXS, two tMRD and tMOD before the first
  ACT and tRCD before the READ, at least 92 cycles after the WRITE.

So both counts are proved on the sequencer alone, at its DFI ports, for
any values of its inputs after a reset (``tests/formal/dram_spacing.sv``
and ``.sby``, SymbiYosys). The harness decodes ACT, READ and WRITE at the
ports as the DRAM model does, keeps the age in cycles of each of the last
four ACTs and of the last WRITE, and asserts that every ACT comes at least
20 cycles after the fourth ACT before it (``four_activate_window``) and
every READ at least 17 cycles after the last WRITE (``write_to_read``).
The two counts are typed into the harness from the interface
specification's Timing section, not taken from the RTL. The single count
of 17 also covers tWTR_S to another bank group (15). The ages clear in
reset, since ``dfi_reset_n`` is low then and the DRAM starts again. The
registers behind the sequencer's clock gates (the access address, the
group and restore pages and the open rows) are cut to free values, which
covers whatever they can hold and leaves one clock. Free inputs also allow
what the block never does, such as a group started in mid-restore, so the
proof covers a READ soon after a WRITE as well.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - task
     - method
     - result
     - time
   * - ``prove``
     - k-induction, yosys-smtbmc and z3, depth 28
     - both assertions hold, and the induction closes at about 21 steps
     - 7 to 10 s
   * - ``reach``
     - cover, yosys-smtbmc and yices, depth 110
     - a fifth ACT exactly 20 cycles after the first, and a READ exactly 17
       cycles after a WRITE, both at step 93, so each count is the one that
       holds the command back
     - about 70 s
   * - ``counts`` on release 4.0's tFAW 16
     - bounded search, abc bmc3, depth 110
     - ``failed assertion dram_spacing.four_activate_window at
       dram_spacing.sv:103.7-103.75 step 89``, after ACTs at steps 73, 77,
       81 and 85
     - 3 s
   * - ``counts`` on release 4.0's WRITE to READ 9
     - bounded search, abc bmc3, depth 110
     - ``failed assertion dram_spacing.write_to_read at
       dram_spacing.sv:104.7-104.75 step 85``, after a WRITE at step 76
     - 3 s

``make prove-dram-spacing`` runs ``prove`` and ``reach`` side by side, and
``make test-dram-spacing`` runs ``counts`` on a copy of the sequencer with
each of the two patches in ``tests/cases``, printing the failing line, and
fails unless each copy fails on its own assertion. Both are in ``make ci``,
and the proof also runs beside the mutant proofs in ``make signoff``. A
task that has not ended within 600 s fails, and so does any answer but a
pass: on either patched copy the induction ends undecided (UNKNOWN), since
its base case reaches only 28 steps.

The proof covers the sequencer's port flops, which drive the block's DFI
ports that the DRAM model reads, and like the model it takes the PHY's
command latency as equal for every command. It says nothing of the model's other checks, which the runs
exercise.

Other benches
=============

``tests/capture_tb.sv`` runs one shift-capture-shift sequence per fast
domain, four times each with ``scan_en`` falling at a different point of the
functional clock, and one capture of the clk_ctl flops. It counts rising
edges at two places: at the outputs of two ``clock_controller`` instances of
its own, and at ``u_core_clock``, ``u_nand_clock`` and ``u_ctl_clock`` inside
the top, read through hierarchical references (which the main bench never
uses). A capture passes when the selected domain gives exactly two pulses,
one functional period apart (to 1 ps), at least 45% of a period high, on
the fourth or fifth edge after ``scan_en`` falls, and the other fast domain
and the clk_ctl flops give none. In shift every probe must follow
``clk_shift`` pulse for pulse. For a netlist run the probe paths are
defines (``CORE_CLOCK_PROBE``, ``NAND_CLOCK_PROBE``, ``CTL_CLOCK_PROBE``),
to be set to a clock pin of one flop in each domain. It ends with
``CAPTURE PASS``.

``tests/reset_x_tb.sv`` is a four-state simulation. The three resets are
held for the minimum length, and from the second edge of the reset on, 31
control outputs are sampled on every falling edge of each functional clock:
the DFI command, clock enable, reset and data enables, the stream valids
and readies, every AXI ready, valid and response, and ``ctl_irq``. Register
reads and writes, a mark and a directory clear run in between, and the
read data must be known. It ends with ``RESET X PASS``.

``tests/scan_flush_tb.sv`` shifts a marker and a pattern through every
chain of a netlist with scan inserted (``make sim-scan``), with the lengths
from the stitched chain file, and compares each ``scan_out`` bit. A probe is
bound into every ``sky130_sram_2kbyte_1rw1r_32x512_8`` instance and counts
each edge of ``clk0`` or ``clk1`` in shift at which ``csb0`` or ``csb1`` is
not 1. The run fails unless it finds eight macros and no such edge. On a
placed netlist of the RTL before the wrapper blocked the chip selects with
``scan_en`` it failed with 5,194 edges, and on one of the present RTL it
passes.

A chain that crosses domains is flushed like any other, through its lockup
latch, which adds no shift cycle. The present RTL needs no such chain at
600 flops, so the flow is tried on one with a shorter bound that only a test
run sets (``SCAN_MAX_LENGTH=550`` on every make call). Its 8,706 scan flops
then need 14 + 2 + 1 = 17 per-domain chains, and the stitch joins
``clk_core`` and ``clk_nand`` into 15 chains with one crossing (run r49).
The capture bench on the routed netlist judges such a chain flop by flop,
so that only the captured domain's flops may change. The proof of the
placed netlist against the RTL turns each lockup latch into a wire in its
copy of the netlist, because the latch has no partner in the RTL and the
equivalence checker gives no answer while it stands. With ``scan_en`` held
low the latch reaches nothing that the proof compares.

``make test-check-scan`` runs the placement stage of the floorplan and scan
check on two bad inputs, and fails unless the check refuses both for their
own reason: the placement with its lockup latches taken out of the netlist
and of the chain file (``tests/cases/scan_lockup_removed.tcl``), and the
same placement judged at the specification's 600 flops, at which per-domain
chains fit and no chain may cross. It needs a placement with a crossing
chain.

``make test-contact-query`` runs the contact query of the ECO's last round
(specification, Router contacts on cell contacts) twice and fails unless
both runs fail for their own reason. The first reads the cell contacts from
a copy of the kit's cell GDS without the tap cell, written to the build
folder, and must stop on ``sky130_fd_sc_hd__tapvpwrvgnd_1: no such cell``
rather than find nothing. It runs on the final database (``CONTACT_DB``).
The second runs on a copy of the database that went into r52's last ECO
round (``CONTACT_CASE_DB``, by default ``r52/5_4_eco_slew_last.odb`` beside
the build folder) and must report the ct.1_b pair on the ``SET_B`` contact
of ``u_sequencer.gap_write[1]``. Without that copy the test fails as not
run. Both databases are taken as they stand, so no stage runs.

``tb/vault_crossing_tb.sv`` holds the main bench as an instance and takes
its run names. It watches the nets where a reset of another domain reaches
the clk_core logic: ``channel_reset`` and the core half of each channel
port (``tx_ready``, ``tx_free_count``, ``tx_sent_count``, ``rx_valid``, and
``rx_word`` and ``rx_last`` while ``rx_valid`` is high), the configuration
and commands from the register file, and port 0 of the directory RAMs
(``ram_write_enable``, ``ram_write_address``, ``ram_write_data``). Each
of them may change only at a ``clk_core`` edge, the nets into the clk_core
logic while that domain runs, and port 0 at all times, since the RAMs have
no reset. A change between edges fails the run.

A zero-delay simulation gives every flop such a change at the next edge,
where a real flop near its setup time can take it one edge later than the
rest. The bench forces that split for one edge when it sees the change, and
the main bench's checks then judge the outcome at the ports:

- ARM keeps its old value for the flops that start a vault, while the
  configuration already reads cleared (``rst_ctl_n`` at the start edge).
- The directory RAMs take the old enable and address of a write that
  ``rst_core_n`` cut, with the new data.
- The group counts in vault control, which ``rewind_load`` loads, take a
  channel reset one edge after ``step`` and ``state`` do. This is the one
  net inside a unit that the bench names.

The bench reaches inside the design, so it runs on the RTL alone and is not
part of the design's bench that sign-off runs. ``make sim-crossing`` runs
its twelve runs at the grade ``GRADE``, at grade 1 in ``make ci`` and at
both grades in ``make signoff``. In Verilator a released net
keeps the forced value until its driver changes, so the splits last longer
there than in the four-state simulator.

The three benches in ``tests/`` are run by the four-state simulator
through the make include in ``tools/``, with the kit's cell and SRAM
models, and exit with an error on a failure. Each was seen to fail on a bad input: a controller that counts
three capture pulses, and a bench that never asserts ``rst_ctl_n``.

The capture bench on the routed netlist (``tests/capture_netlist_tb.sv``,
``make sim-capture-netlist``) runs shift, a clk_core capture, shift, a
clk_nand capture and shift with SDF delays at ss and ff, against a
zero-delay reference run. Its clocks start 20 ns in, after the pins set at
time 0 have settled, and it enters test mode as the interface requires:
``test_mode`` rises alone inside the reset with ``scan_en`` low, then the
reset ends and ``scan_en`` rises with ``clk_shift`` low. At every copy of
each fast controller's AND-OR it checks that the latched enable changes
only while that copy's functional clock is low, which is the relation that
the constraints' multicycle data checks assume. The synchronizers' first
stages have zero limits on the checks of their asynchronous input, and no
other check is changed. On release 2.1's netlist the bench's old stimulus
gave 581 timing-check violations at ss and 15 at ff, all traced to it (run
r30); on release 3.0's netlist the bench reports none. ``make
test-sim-capture-netlist`` must fail on three changed netlists: a clk_core
controller that gives one pulse, one that gives three, and one whose
enable latch is transparent while its clock is high.

Speed grades
============

One layout is signed off at two speed grades, which differ only in the
``clk_nand`` period: 10 ns at grade 1 and 7.5 ns at grade 2. Each grade has
its own sign-off configuration, ``signoff/vault_engine.toml`` and
``signoff/vault_engine_sg2.toml``, and its own design description,
``design.json`` and ``designs/vault_engine_sg2.json``. The grade table in
``constraints/grade.tcl`` holds every figure that a grade changes (the
``clk_nand`` period and setup uncertainty, the channel stream budget and the
crossing bound), and a mode's constraints pick their row by
``speed_grade``. ``make grade-designs`` writes grade 2's description from
``design.json`` and that table, and ``make check-grade-designs`` (part of
``make ci``) fails when the committed one differs or when ``design.json``
disagrees with grade 1's row.

``make signoff`` builds the layout once and runs every check below at both
grades, grade 1 first. The project's own targets take ``GRADE=1`` (the
default) or ``GRADE=2``. They read the grade's ``clk_nand`` period from its
design description and give the constraints its ``speed_grade``, and grade
2's results go to ``grade2/`` in the build folder, so that neither grade
overwrites the other:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - grade 1
     - grade 2
   * - ``signoff run`` (every check of the command, bench, timing and
       power included)
     - ``signoff/vault_engine.toml``, report in ``build/signoff/vault_engine/``
     - ``signoff/vault_engine_sg2.toml``, report in
       ``build/signoff/vault_engine_sg2/``
   * - ``make clock-report``
     - ``clock_report/``
     - ``grade2/clock_report/``
   * - ``make reset-noise``
     - ``reset_noise/``
     - ``grade2/reset_noise/``
   * - ``make sim-capture``
     - ``sim/capture.log``
     - ``grade2/sim/capture.log``
   * - ``make sim-capture-netlist``
     - ``sim/capture_netlist/``
     - ``grade2/sim/capture_netlist/``
   * - ``make sim-clocking``, ``make test-sim-clocking``
     - ``sim/clocking/``, ``sim/controller_copies/``
     - ``grade2/sim/clocking/``, ``grade2/sim/controller_copies/``
   * - ``make test-bench-cases``
     - ``sim/bench_copies/``
     - ``grade2/sim/bench_copies/``
   * - ``make handoff``
     - ``handoff/``: ``vault_engine_MODE``
     - the same folder: ``vault_engine_sg2_MODE``

Power is one of the command's own checks. In each configuration it takes
the run named after the workload, so grade 2's power comes from
``test=workload`` at 7.5 ns. The configurations run one after the other,
and ``--record`` renews only the rows of ``runs/signoff.csv`` that carry the
running configuration's name, so the file holds one block of rows for
each grade.

The other checks do not depend on the grade and run once: the floorplan,
spare, scan and reset benches, the abstract check, the cell table, the
clock wires and the placed-tree estimate. The clock report and reset noise
give the same figures at both grades, since neither arrivals nor slews
depend on the period, and run at grade 2 to show that its constraints read
as intended. The clock report names the ``clk_nand`` period that the timer
read.

On release 4.1's layout, built again at four threads (its sign-off timing
equals r45's), every target gave (run r48):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - target
     - grade 1
     - grade 2
   * - ``make clock-report``
     - clk_core insertion 3.221 ns at ss, the pending row; 2 rows over a
       limit
     - the same rows, with ``clk_nand at 7.500 ns`` as read
   * - ``make reset-noise``
     - 570 nets, worst 0.258 of the supply at ff, 0.234 at ss
     - the same
   * - ``make sim-capture``
     - ``CAPTURE PASS``, clk_nand pulses 10.000 ns apart
     - ``CAPTURE PASS``, clk_nand pulses 7.500 ns apart, none on clk_core
   * - ``make sim-capture-netlist``
     - pass at ss and ff, no timing-check violation
     - pass at ss and ff, no timing-check violation
   * - power (``signoff run --only power``)
     - 138.1 mW
     - 142.5 mW
   * - timing (``signoff run --only timing``)
     - pass, setup +0.220 ns, hold +0.102 ns
     - setup -1.427 ns at ss in func and capture (161 endpoints), hold
       +0.102 ns
   * - bench (``signoff run --only bench``)
     - 12 of 12 runs pass, 791.6 MB/s
     - 9 of 12 runs pass, 1,055.7 MB/s; ``clear``, ``resets`` and
       ``nand_resets`` fail on the ``ch_rx_ready`` reset check

Grade 2's setup misses and its ``ch_rx_ready`` reset shortfall belong to
release 4.1's RTL and are left to grade 2's own structures. The capture
bench on the netlist passes at 7.5 ns because its inputs are held steady,
so it does not exercise the paths that miss.

The test-mode bench (``tests/test_clocking_tb.sv``), which each
configuration runs as its extra bench, runs ``clk_nand`` at the grade's
period, 10 ns and 7.5 ns (Test-mode bench at grade 2, below).

Limits
======

- The same-cycle rules (a W1C write against an IRQ event, a clearing write
  against a counter increment) cannot be aligned from the ports without
  knowing internal latencies. The ``regs`` run sweeps the write across the
  event and requires the outcome to be monotonic, and the counter sum to
  stay within the marks of the sweep. A write of ARM in the cycle in which a
  vault starts is not reachable from the ports with certainty.
- The walker's read rate after its first read is not specified, so only
  its first read (RAM 0 word 0) meets a tracker write at a forced cycle
  (C4). Later words are searched by marks at random cycles.
- A directory probe reads only the lowest dirty region. The scenarios that
  use it check one bit per probe, and ``mark_same_word`` moves that bit
  through every place in turn.
- ``clear_mark_collision`` marks word 0 alone. Marks on words 1 to 3 in
  the next sweep cycles, as in the model's trace, can stop the clear at an
  index that the ports do not show, and a stopped clear may keep the stale
  bit, so a probe could not tell that case from a merge that missed the
  bypass.
- ENERGY_LEFT is read about every 20 ``clk_core`` cycles in
  ``nand_reset_budget``, so a shorter dip can fall between two reads. Its
  final value is checked exactly.
- The DRAM model keeps its contents across a ``clk_core`` reset, which the
  specification does not promise, and the bench checks no data that rests
  on them.
- ``scan_out`` and the scan chains are not exercised by the main bench;
  scan is inserted by the flow. The main bench never pulses ``clk_shift``
  with ``scan_en`` high, so it does not show that ``clk_shift`` clocks the
  clk_core and clk_nand flops in shift. The test-mode bench and the chain
  flush show that.
- After ``rst_nand_n`` during a vault, the number of groups charged again is
  not fixed, so ENERGY_LEFT is only required to be at most the value
  without repeats.
- The SEC-DED sweep fixes the DRAM model's read latency through
  ``read_latency_min`` and ``read_latency_max`` in ``tb/vault_tb_pkg.sv``.
  A DRAM model that draws its latency some other way must keep that
  control, or the sweep cannot place its falls.
- The cycles at which three resets are taken at a clock edge (interface
  specification, Clocks, resets and power fail) were measured once, in
  r62, with a monitor on a scratch copy of the bench. The bench checks
  none of those counts, only that a vault starts whole with its
  configuration or not at all and that every page before RESTORE_PAGE is
  whole in the DRAM. A fall that a synchronizer takes one edge late is not
  simulated.

Mutants that survive
====================

The sign-off run draws 30 mutants over all modules and 20 in control logic.
A draw depends only on the text of each expression, and release 4.0 changes
only the control registers' report and ID, so its draw is release 3.1's: the
same 51 mutants with the same changes, one in vault control (94) set aside
by sign-off's own rule and redrawn as before, and only the line numbers in
``ctl_regs`` moved. No mutant of the draw falls in the new report bits.
Release 4.1 has the same counts and survivors.

Release 5.0 rebuilds the channel port, splits the framer's read count into
free and sent counts and changes the top, so its draw moves where their
text changed. Two new survivors come with it, and both are proved below:

- 14 is the same change as in release 4.1, ``stage1`` of channel 0's
  nand-side reset synchronizer never reset. Release 4.1's ``regs`` run
  caught it through the reset rule on ``ch_rx_ready``, which the new
  core-ready hold keeps in release 5.0 whatever the nand half's
  synchronizer does.
- 29 is drawn anew. Release 4.1's 29 was the sent match in framer 0,
  whose text the sent count changed, and the draw now falls on framer 0's
  receive position.

Neither needs a bench change, so both benches and their run times stay as
they are. Sign-off again sets one control mutant in vault control aside
(95) and redraws it.

The shared channel reset synchronizer (``u_nand_reset_sync``) came with
changes to the text of nine RTL files, and the draw moves with them. Six
mutants survive it:

- 0, 1, 14, 15 and 18 keep their numbers and changes.
- 26 is release 5.0's 25, framer 1's ``page_start`` with
  ``page_in_progress`` inverted.
- 29 now falls on the MARK_COUNT clear in ``ctl_regs``, which ``regs``
  catches, so framer 0's receive position is no longer drawn.

Mutant 14 now changes ``ch_rx_ready`` (see Proofs), and no bench run has a
case for it.

.. list-table:: Mutants caught, from ``signoff run --only mutants``
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - benches
     - release 3.1 (r38)
     - release 4.0, 3.1's bench
     - release 4.0 (r40, r42)
     - release 5.0
     - shared channel reset
   * - all modules, main and test-mode bench
     - 25 of 30
     - 25 of 30
     - 25 of 30
     - 23 of 30
     - 24 of 30
   * - all modules, main bench alone
     - 23 of 30
     - 23 of 30
     - 24 of 30
     - 22 of 30
     - 23 of 30
   * - control logic, main bench alone
     - 17 of 20
     - 17 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20

Sign-off counts the test-mode bench only outside a release. In release
3.1 two mutants of the draw were caught by it alone: the clk_nand pulse
enable's clear inverted (``capture``) and the shift select's ``test_mode``
input stuck at 0 (``limits``). With the test-mode cases in the main bench,
release 4.0's ``stalls`` run catches the first. The second stays with the
test-mode bench: it shows only when ``clk_shift`` pulses with ``scan_en``
high, which the main bench never does, since its runs also run on the
stitched netlists (design review, G5). The main bench catches the other
three drawn in the clock controllers (the latch's data and the AND-OR's
enable inverted, clk_ctl's mux input stuck at 0). In a draw with another
seed the ``limits`` run alone caught three more there (shift select stuck
at 1, B2 inverted, the latch's clock stuck at 0).

Every survivor of the draws of releases 3.1 and 5.0 is listed below with
what it changes at the ports. Mutants 0, 1, 15, 18 and 25 keep their
numbers and changes in both draws, 14 and 29 survive in release 5.0 only,
and the control mutants 92, 95 and 106 are release 3.1's (release 5.0
draws other mutants under those numbers and catches them or sets them
aside).

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - mutant
     - change
     - at the ports
     - answer
   * - 0
     - restore write pointer bit 1 stuck at 0
     - the order of WRITEs between channels
     - free by the interface (What stays listed)
   * - 1
     - framer 0's occupancy flag of beat 3 set by beat 1
     - none under the interface's rules
     - proof ``beat_full_early``
   * - 14
     - ``stage1`` of channel 0's nand-side reset synchronizer never reset
       (release 5.0)
     - ``ch_rx_ready`` rises one ``clk_nand`` cycle early after a
       ``rst_nand_n`` pulse whose channel reset falls before the clk_nand
       half's second edge
     - none, proof ``nand_side_stage1_reset`` fails
   * - 15
     - ``uncorrectable_count_inc`` never reset
     - none for a reset of the minimum length
     - proof ``uncorrectable_count_reset``
   * - 18
     - ``stage1`` of channel 1's release synchronizer never reset
     - none for a reset of the minimum length
     - proofs ``release_toggle_reset`` and ``release_sync_stage1_reset``
   * - 25 (26 with the shared channel reset)
     - framer 1's ``page_start`` with ``page_in_progress`` inverted
     - none under the interface's rules
     - proof ``page_start_in_progress``
   * - 29
     - framer 0's ``rx_pos`` bit 8 inverted in the saturation compare
       (release 5.0)
     - none
     - proof ``rx_pos_saturation``
   * - 92
     - framer 3's ``rx_page_release`` stuck at 1
     - ``ch_rx_ready[3]`` rises while channel 3 holds a page
     - caught by ``restore_held_pages``
   * - 95
     - the row register of bank 13 (bank group 3, bank 1) never loaded
     - an access to page 7 of a region in the register's start row goes
       to the row that bank 13 has open
     - caught by ``restore_held_pages``
   * - 106
     - ``seq_low_zero`` loaded from the compare with 1 in every cycle
       without a step
     - the first step of a rewind from a low half of 0 or 1 takes the
       wrong borrow, so RESTORE_PAGE and the expected page are 0x10000 off
     - caught by ``restore_rewind_carry``

Sign-off replaces a mutant only when its own proof, which starts from zeros
with free inputs, shows that no output changes. That proof cannot use the
interface specification's input rules and reset lengths, so we prove the
survivors ourselves. Each one is reproduced as a patch in ``tests/mutants``
applied to a copy of the RTL. The unit that holds it and the patched copy run
side by side on the same inputs, from one arbitrary start state with the
reset asserted, and the proof shows that their outputs never differ. Where
that needs a rule on the unit's inputs, the harness assumes it, and the
tables below say where the rule comes from. On the RTL with the shared
channel reset seven of the nine proofs below pass, ``nand_side_stage1_reset``
fails, and ``beat_full_early`` was stopped undecided after 71 minutes in the
release run r61 (it passed in 28 minutes in r58), so it counts as failed. Five of their mutants are in its draw
(1, 14, 15, 18 and 26). The reader of ``uncorrectable_count_inc`` in
``ctl_regs`` keeps its reset.

Release 5.0 replaced the read count between the framer and the channel
port by a free count and a sent count. Five of release 4.0's proofs then
stopped at elaboration on the old port, so their harnesses now take the
two counts. The channel port also registers the receive word on
``clk_core`` now, and ``release_toggle_reset`` closes only with that
register held empty while the clk_nand half is in reset, which its
invariant now states.

The channel port now takes the clk_nand reset on its clk_core half as an
input, ``channel_reset``, a clk_core level from ``u_nand_reset_sync``. The
channel port harnesses leave it free under the synchronizer's rule: high
while the core half is in reset, rising two or three ``clk_core`` edges
after ``rst_nand_n`` falls, falling no earlier than two edges after it
rises, and otherwise changing only at ``clk_core`` edges. The release
toggle is cleared at the edge after the channel reset rises, so it can
still be high early in a clk_nand reset. ``release_toggle_reset`` therefore
shows it low in the last step before the clk_nand half leaves reset, which
happens only at a ``clk_nand`` edge, and that is what the synchronizer proof
assumes.

``make mutant-survivors`` runs every proof and fails unless all of them
pass. ``make test-mutant-survivors`` runs each proof once more on a patch in
``tests/cases`` that does change the ports, and fails unless every proof
rejects its patch. On release 3.0's RTL and again on release 4.0's, every
one of the eight rejected its patch, and on release 5.0's and with the
shared channel reset every one of the nine.

Proofs
------

The equivalence checker was tried first on every survivor, unit against
patched unit from a reset of 8 clock ticks with free inputs after it. It
reports a difference or no answer for every one (listed at the end of this
section), because a difference is reachable once the inputs break a rule
that it has no way to hold. On release 5.0's RTL it proved the rx position
mutant once, with 4 threads in 35 s, but stopped undecided on the same job
with 2 and 3 threads after about 550 s, so that one is not counted as proved
by it. The proofs use SymbiYosys with k-induction (yosys-smtbmc and z3),
with the clocks as free inputs. Besides the outputs, each harness asserts a relation between
the two copies' registers that makes the induction close. The SRAM macro is
cut out, and the read data of the two copies is tied together while the
proof checks that both macros see the same writes and reads.

.. list-table::
   :header-rows: 1
   :widths: 24 28 30 18

   * - mutant
     - proof
     - rules assumed
     - result
   * - framer 0's ``rx_pos`` bit 8 inverted in the saturation compare
       (``rx_pos_saturation``)
     - the two framers have equal outputs. The design's position stays at
       or below 517, and the copy's is equal to it or both have stopped.
     - none
     - passes, depth 2, in 76 s (87 s on release 5.0)
   * - framer 1's ``rx_crc_ok`` not cleared by a channel reset
       (``rx_crc_ok_channel_reset``)
     - the two framers have equal outputs, apart from ``rx_crc_ok``, which
       is equal while ``rx_page_ready`` is high. Vault control
       (``rx_crc_ok_use``) judges a page in STEP_DECIDE only on a flag taken
       in a cycle in which that page was held, and reads the flag it took
       (``chosen_crc_ok``) in STEP_DECIDE alone.
     - none
     - both pass, induction at depth 2 and 16
   * - ``uncorrectable_count_inc`` never reset
       (``uncorrectable_count_reset``)
     - the two datapaths have equal outputs, and the count is equal once
       the reset has seen two clock edges
     - a reset covers at least two ``clk_core`` edges
     - passes, depth 8
   * - ``stage1`` of channel 1's release synchronizer never reset
       (``release_toggle_reset``, ``release_sync_stage1_reset``)
     - the channel port's release toggle is low in the last step before
       its clk_nand half leaves reset at a ``clk_nand`` edge, and the two
       synchronizers then have equal outputs
     - a framer releases a page only after taking its last word, the
       channel reset follows its synchronizer, a clk_nand reset covers four
       ``clk_core`` edges
     - both pass, depth 12 and 8
   * - ``stage1`` of channel 0's nand-side reset synchronizer never reset
       (``nand_side_stage1_reset``)
     - the two channel ports have equal outputs. The copy's clk_nand half
       leaves reset one edge early and takes one step from its reset state
       ahead of the design, in which only the room flag behind
       ``ch_rx_ready`` may move. Until the design's clk_nand half leaves
       reset, the channel reset must stay high and the core half must hold
       every register that the clk_nand half samples at its reset value.
     - ``clk_nand`` rises at least once between two ``clk_core`` edges, the
       channel reset follows its synchronizer, a clk_nand reset covers four
       ``clk_core`` edges
     - fails, depth 12, in 86 s: the channel reset falls before the
       design's second ``clk_nand`` edge (step 11)
   * - framer 1's ``page_start`` with ``page_in_progress`` inverted
       (``page_start_in_progress``)
     - the two framers have equal outputs, and equal page kinds outside the
       header phase
     - a page opens only while the framer is ready, and a page of the other
       kind only once every page opened before has been reported sent or
       dropped by a channel reset
     - passes, depth 4
   * - framer 0's occupancy flag of beat 3 set by beat 1
       (``beat_full_early``)
     - the two framers have equal outputs. The harness follows each line
       from its first beat and requires the drain to be at word n - 1 in
       cycle n.
     - whole lines, lines of one framer 16 cycles apart, no accepted beat
       after a dropped one, at most 32 lines in flight
     - passed, depth 4, in 17 to 30 minutes up to release 5.1; undecided
       after 71 minutes on release 5.2 (r61)

The rules come from the RTL that drives each unit and from the interface
specification:

- The reset lengths follow from the minimum of 8 ``clk_core`` periods
  (106.7 ns, ten ``clk_nand`` periods) and the two synchronizer edges
  after it. A clk_nand reset of that length covers the four ``clk_core``
  edges in which the channel reset rises and clears the core half. Every
  reader of ``uncorrectable_count_inc`` in ``ctl_regs`` is held by the same
  synchronized reset.
- A framer sets ``rx_page_release`` only from RX_RECEIVE on a taken last
  word, or from RX_HELD and RX_WRITE, which only such a word enters, and
  its channel reset returns it to RX_RECEIVE. The receive FIFO of a channel
  stays empty until its clk_nand half has left reset.
- Vault control opens a group only with ``page_open_ready`` high on every
  framer, and the manifest only once ``table_count`` is zero, that is once
  every data group has been retired on four ``page_sent`` reports. A new
  vault starts only after the manifest's ``page_sent``. Pages are otherwise
  dropped only by a channel reset.
- The PHY returns the four valid cycles of a line together and lines in
  the order of the READs, and the relay never stalls. The sequencer reads
  line j of the four pages of a group in turn, so the lines of the other
  three framers, four beats each, come between two lines of one framer.
  After a channel reset it starts no read until ``sequencer_idle``, which
  waits for ``read_busy`` to fall. It issues a read only on a framer's
  credit, and a framer has 32.
- ``clk_nand`` runs at 10 ns (7.5 ns at grade 2) and ``clk_core`` at
  13.333 ns (interface specification, Clocks and resets), so ``clk_nand``
  rises at least once between two ``clk_core`` edges. The clk_nand half of
  a channel port leaves reset at its second edge after the later reset pin
  rises, and the copy's at the first. After ``rst_nand_n`` the channel
  reset falls at the second ``clk_core`` edge, which the rule does not keep
  after the second ``clk_nand`` edge. With the pin rising 1 ns before a
  ``clk_core`` edge and 5 ns before a ``clk_nand`` edge, the channel reset
  falls 14.3 ns after the pin and the design's clk_nand half leaves at
  15 ns. The copy's core-ready synchronizer then takes the fall one edge
  ahead of the design's, and the copy's ``ch_rx_ready`` rises one
  ``clk_nand`` cycle early. The interface leaves that latency open.

The proofs and the equivalence checker run in functional mode, with
``scan_en`` and ``test_mode`` low where the unit has them. The beat proof
also steps the clock regularly, with one input sample a period.

Seen to fail
------------

``make test-mutant-survivors`` gave:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - proof
     - patch in ``tests/cases``
     - result
   * - ``rx_pos_saturation``
     - framer 0 saturates at 516
     - induction fails on ``related``
   * - ``rx_crc_ok_channel_reset``
     - framer 1's flag not written at a page's last word
     - induction fails on ``crc_flag`` and ``related``
   * - ``rx_crc_ok_use``
     - a page is offered without ``rx_page_ready``
     - counterexample at step 6 (``taken_while_held``)
   * - ``uncorrectable_count_reset``
     - the count holds its value between beats
     - induction fails on ``count``
   * - ``release_toggle_reset``
     - the release toggle has no reset
     - counterexample at step 1 (``toggle_low``)
   * - ``release_sync_stage1_reset``
     - ``stage1`` is set, not cleared, by the reset
     - counterexample at step 1 (``first_stage``)
   * - ``nand_side_stage1_reset``
     - the same mutant with ``ch_rx_ready`` not held for the core half, as
       in release 4.1
     - counterexample at step 6 (``outputs``): the copy's ``ch_rx_ready``
       rises while the core half is still in reset, where the design's
       waits for the channel reset to fall
   * - ``page_start_in_progress``
     - framer 1 takes the page kind from the open bus
     - induction fails on ``related``
   * - ``beat_full_early``
     - framer 0 never marks beat 3 full
     - induction fails on ``related``

An induction that fails is no pass, and with it the proof stays open. The
patches change the ports, so these proofs cannot pass on them.

What stays listed
-----------------

The restore write pointer with bit 1 stuck at 0 (``write_pointer_bit1``)
changes only the order of the WRITEs of pages on different channels. The
round robin then starts its search at framer 0 or 1, so framers 2 and 3
can wait while framers 0 and 1 have lines staged. They wait at most until
those two pages are written, because a channel takes its next page only
after the one before has been written, and the next pages on channels 0
and 1 are not accepted before those on channels 2 and 3. The interface
specification leaves the order and the latency of these WRITEs free, also
where two pages name one DRAM page (Restore), so no port test can catch
it. What the specification does promise for restore is that every line of
every accepted page is written once with its data, and the pages of one
channel in sequence order. A proof of that needs the framers, the
sequencer and the DRAM timing together, and we have not run one. The
equivalence checker finds ``dfi_address`` different, as expected.

The equivalence checker on each survivor (``make mutant-equivalence``), unit
against the patched unit from a reset of 8 ticks, with 4 threads on the RTL
with the shared channel reset. The channel port's ``channel_reset`` is left
free there, as its other inputs are.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - mutant
     - unit
     - answer
   * - ``write_pointer_bit1``
     - ``dfi_sequencer``
     - not equivalent, ``dfi_address[10]``
   * - ``beat_full_early``
     - ``page_framer``
     - not equivalent, ``staging_busy``
   * - ``uncorrectable_count_reset``
     - ``line_datapath``
     - not equivalent, ``uncorrectable_count_inc`` in a later reset
   * - ``release_sync_stage1_reset``
     - ``channel_port``
     - no answer (no relation found between the registers)
   * - ``nand_side_stage1_reset``
     - ``channel_port``
     - not equivalent, ``ch_rx_ready``
   * - ``page_start_in_progress``
     - ``page_framer``
     - not equivalent, the ring read address
   * - ``rx_pos_saturation``
     - ``page_framer``
     - no answer (budget used up after 447 s)
   * - ``rx_crc_ok_channel_reset``
     - ``page_framer``
     - no answer (budget used up after 380 s)

Control survivors
-----------------

The three control survivors of release 3.1's draw each break a promise of
the interface specification, and the ``restore`` run now has a case for
each. The cases use the ports alone, so they also run on the netlists.

- Framer 3's ``rx_page_release`` stuck at 1 flips the channel's release
  toggle in every ``clk_core`` cycle, so the receive gate opens about half
  the time whatever the framer holds. The interface keeps ``ch_rx_ready``
  low from the beat after a page's last beat until the page has been
  written or discarded. In ``restore_held_pages`` page s is withheld while
  pages s+1 to s+3 arrive whole, so none of them can be written, and
  ``ch_rx_ready[3:1]`` must stay low for 200 ``clk_nand`` cycles.
- The row register of bank 13 never loads, so it keeps its start value
  (0x3FFF in sign-off's mutant runs, which start from ones, and any row in
  silicon). An access to bank 13 while it is open on another row then
  reads a hit whenever its own row equals that value, and the READ or
  WRITE goes to the open row. The block's vaults scan regions upwards and
  rarely meet this, but restore takes pages in any order. The four pages
  of ``restore_held_pages`` are page 7 of regions 0x6E6C, 0xFFFD, 0x6E6F
  and 0x0002, so their interleaved WRITEs go to bank 13 with row 0x1B9B in
  turn with rows 0x3FFF and 0, the start values from ones and from zeros.
  Every line must be written at its own address.
- ``seq_low_zero`` tells a rewind step to borrow from the high half of the
  expected page. With the mutant it takes ``expect_seq[15:0] == 1`` in
  every cycle without a step, so the first step of a rewind from a low half
  of 0 borrows nothing and one from 1 borrows wrongly. In
  ``restore_rewind_carry`` pages 0x0002FFFC to 0x0002FFFF are being written
  with 0x00030000 expected when ``rst_nand_n`` is pulsed for 8 ``clk_core``
  periods. RESTORE_PAGE must then read one of the four, and the restore
  must complete once the sources send again. The run fails if page
  0x0002FFFF is already written whole at the pulse, since the case then
  tests no rewind.

We rebuilt the bench against the mutated RTL of a mutants-only sign-off run
and ran ``restore`` with each mutant switched on, from zeros and from ones.
With no mutant on it passes from both, and from random start states (seeds
2 to 5).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mutant
     - ``restore`` run with the mutant on
   * - 92
     - ``ch_rx_ready 1001 while channels 1 to 3 hold a page``
   * - 95
     - ``restore wrote region 6e6d page 7 line 0, not a written page`` from
       ones, and the same for region 6e6e from zeros, on every line of the
       page in the start row
   * - 106
     - ``RESTORE_PAGE 0003fffc after the clk_nand reset``, then no
       RESTORE_DONE within 300 us

A first version of the bank case used rows 0x1B9B and 0 alone. It caught
mutant 95 from zeros, but the mutant survived sign-off's own run, which
starts from ones, so row 0x3FFF was added.

The two cases add 157 us of simulated time to the run (693 to 850 us),
about 0.6 s.

Test-mode bench
---------------

``tests/test_clocking_tb.sv`` drives the ports and reads them, and reads
the clock at the outputs of the clock controllers' kit cells through probes
bound into them. Its runs ``capture``, ``capture_live`` and ``limits`` are
the extra bench of each sign-off configuration, and ``make sim-clocking``
runs the three on the RTL in the four-state simulator. ``clk_nand`` runs at
``+nand_period_ns`` (10 ns when it is not given), as in the main bench:
grade 2's configuration and ``make sim-clocking GRADE=2`` give 7.5 ns, and
grade 1's leaves the default. Every time of the bench that rests on
``clk_nand`` (its high phase, drive points, the ``scan_en`` phases and the
capture pulse spacing) is taken from that period.

The ``capture`` run keeps to the interface's test-mode rules. It holds all
three resets low from two ``clk_core`` periods before ``test_mode`` rises
until ten periods after, with ``scan_en`` low, then releases the resets and
raises ``scan_en`` with ``clk_shift`` low. It leaves test mode the same way
and reads ID in functional mode. Every domain therefore starts from its
reset state, and the run builds the state that shows a pulse count through
the ports. ``clk_shift`` pulses only in clk_ctl captures, so a netlist's
chains are never shifted. In a fast capture the select is set six
``clk_core`` periods ahead, and ``scan_en`` falls 0.4 of a period after an
edge of the selected clock, well away from the next edge, so the two pulses
are due on the fourth and fifth edges after the fall. ``scan_en`` rises
after the tenth. A clk_ctl capture leaves 15 ns between each change of
``scan_en`` and the ``clk_shift`` pulse.

From reset the clk_nand domain moves no output unless data arrive, so the
run fills the receive FIFOs through ``ch_rx``. No beat leaves them without
``clk_core`` edges. Each channel is offered beats at edges of its own:

=======  ===================================================
channel  ``ch_rx_valid`` high at
=======  ===================================================
0        every edge
1        the fourth edge after ``scan_en`` falls only
2        the fifth edge only
3        every edge but the fourth and the fifth
=======  ===================================================

The interface leaves open how many beats the four-word FIFO takes and when
``ch_rx_ready`` falls after them. The run therefore first makes a reference
in functional mode, with ``clk_core`` and ``clk_ctl`` stopped and
``clk_nand`` gated by the bench to the same two edges, with the same beats.
After each of 12 clk_nand captures ``ch_rx_ready`` must equal the reference
after the same pair. On the RTL both give 1111, 1111, 1110, 1100 and then
1000 (channel 3 on the left), so channels 0 to 2 fill and channel 3 never
does. A missing pulse leaves channel 1 or 2 short, a third pulse fills
channel 3, and one or three pulses a capture change when channel 0 fills.

The clk_core count is read from the power-fail filter (interface, Power
fail), whose output STATUS.POWER_FAIL shows. The output rises on edge 17
from the first edge that samples ``power_fail`` high, and falls on the
third edge after ``power_fail`` falls. CONTROL.ARM is 0 after the reset, so
no vault starts. STATUS is read after every clk_core capture:

==================================================  ===========================
series                                              STATUS.POWER_FAIL
==================================================  ===========================
``power_fail`` high before the first capture        1 from capture 9 (edge 17
                                                    is its second pulse)
``power_fail`` low                                  1 after capture 1, 0 after
                                                    capture 2
``power_fail`` rising between the pulses of the     1 from capture 10 (edge 17
first capture                                       is its first pulse)
==================================================  ===========================

A pulse missing in the first series, or one too many in the last, moves the
rise by a capture. One or three pulses a capture fail every series.

Between the fast captures the run reads STATUS with ``ctl_arvalid`` and
``ctl_rready`` held high, so reads follow one another at one ``clk_ctl``
edge per clk_ctl capture. The first read to complete after a fast capture
may carry data taken before it, so the second is checked, and it must come
within 12 clk_ctl captures. In every capture and every stretch of shift the
outputs of the other domains must stay still. The reference comparison and
the filter series include all the clk_ctl captures between them, so a
clk_ctl pulse that reached ``clk_nand`` or ``clk_core`` would change them
too.

The run passes on the RTL in the four-state simulator and in the simulator
that sign-off uses from 20 random starts (``+verilator+rand+reset+2``, seeds
1 to 20), in 21 us of simulated time. It has not been run on a netlist.
``make test-sim-clocking`` makes copies of the controller in the build
folder and fails unless the run fails on each:

========================================  ==================================
copy                                      first failures (13 errors each,
                                          40 for the last)
========================================  ==================================
one pulse (count stops at 1)              ``ch_rx_ready`` 1111 after clk_nand
                                          capture 3 (1110 expected), filter
                                          never up in the first series
three pulses (count stops at 3)           1110 after capture 2 (1111), filter
                                          up after capture 6
enable latch open while its clock is      as three pulses
high
shift select without ``scan_en``          a ``clk_core`` output moved in the
                                          first clk_ctl capture, filter up
                                          after capture 3
========================================  ==================================

In the sign-off mutant draw the run catches the pulse enable's clear
inverted, as the former run did, and the draw's counts stay at 25 of 30
and 17 of 20.

The ``capture_live`` run is the former ``capture`` run, unchanged. It is
kept because it is the only run in which ``test_mode`` changes with every
clock running and the resets released, and it shows that in the RTL such a
change neither adds nor loses a clock edge. Every output comes from a flop,
so a capture pulse shows at a functional output whenever that flop has a
known next value. The run sets up such values in functional mode and then
enters shift with ``clk_shift`` low:

- The directory is cleared and a vault is started over it, so that only the
  manifest is sent. Its stream is held at
  beat 8, whose next two beats (the high half of SEQ_BASE, then the low half
  of SEQ_BASE - 1) differ from each other and from beat 8 and beat 11.
- The DFI command is recorded at every ``clk_core`` edge, and the refresh
  interval is measured (285 cycles, since the sequencer refreshes early
  while no region has been read). The block enters shift two edges
  before a refresh.

``test_mode`` and ``scan_en`` rise together. In shift the outputs must stay
still for 20 ``clk_core`` periods with the functional clocks running and for
20 with every clock stopped, and the DFI must still show the command of two
edges before the refresh, which an edge added or lost at the change would
move. A clk_nand capture must then change ``ch_tx`` exactly twice, one
period apart, to beats 9 and 10, and leave the DFI and AXI outputs alone. A
clk_ctl capture (one ``clk_shift`` pulse) must move neither the stream nor
the DFI. A clk_core capture must step the DFI through the two recorded
commands before the refresh and end on the REF, which one or three pulses
would miss, and leave the stream alone. The times of the changes are taken
at the bench clock edges, to 1.5 ns.

The run fails on the shift select mutant above (no change in the clk_nand
capture, and a beat moved by the clk_ctl pulse), and on controllers that
give one or three pulses (one or three changes in each fast capture). It
passes on the RTL in 20 of 20 random starts in the simulator that sign-off
uses (``+verilator+rand+reset+2``, seeds 1 to 20), and on the release's
routed netlist in the four-state simulator with the make include's netlist
options.

Its expected outcome on the RTL is BENCH PASS. It lies outside the
interface's rule, which asks for the three resets asserted and ``scan_en``
low while ``test_mode`` changes. ``test_mode`` meets no clock, so at the
change a domain clock can carry a runt pulse, and memory contents are not
kept across it. In the RTL the latch cannot cut a pulse there and the SRAM
models keep their contents, but a netlist with delays may fail this run
without a fault in the design.

Its run ``limits`` moves ``scan_en`` at the protocol's limits with the
functional clocks running. It enters test mode under the resets with
``scan_en`` low, and then makes 56 captures of the fast domains (two
domains, ``scan_en`` falling right after the last shift pulse or at the end
of that shift cycle, rising exactly eight periods later or later, each at
seven phases of the functional clock, on its edges and 10 ps to either side)
and four clk_ctl captures. Since the RTL has no delays, 10 ps stands for the
interface's 10 ns lead. At seven clock pins (both fast roots, four gated
fast pins and one clk_ctl gate) every pulse must match a ``clk_shift`` pulse
or a capture pulse of the selected domain, no pulse or low time may be
shorter than 40 % of its period, every shift pulse must reach every pin,
and no fast pin may take the clk_ctl pulse. The selected root must take
exactly two pulses one period apart, and an output may change only when
its own domain is clocked. The run fails if a planned phase is never hit.
It failed on copies of the controller whose latch is transparent while the
clock is high (21 errors) or whose shift select comes from the synchronized
``scan_en`` (which only this run catches), and on copies without the latch,
with one or three pulses, or with the count cleared by the raw ``scan_en``.
Its pin probes find the controller cells by their kit names, so it runs on
the RTL and on netlists without copies or resizing, not on the routed one.

Its run ``chains`` needs the scan chains, so it runs only on a netlist with
scan inserted. On the RTL, where ``scan_out`` is tied low, it fails at once
because no chain returns the marker. It measures each chain by shifting
zeros and then a single one, to at most 600 pulses, and shifts a pattern
through every chain with the functional clocks stopped and again with them
running. It then loads the chains, captures or holds them in shift, and
unloads them. On the release's routed netlist it gave:

===========================  ======================================
measure                      result
===========================  ======================================
chain lengths 0 to 12        558 or 559
chain lengths 13, 14, 15     472, 484, 484
patterns through 16 chains   exact, with clocks stopped and running
held in shift                no chain changed
clk_core capture             chains 0 to 12 changed
clk_nand capture             chains 14 and 15 changed
clk_ctl capture              chain 13 changed
===========================  ======================================

Each chain changes in exactly one kind of capture, so no chain mixes
domains and no domain is clocked in another's capture. The chains do not
show how many pulses a capture gave, because the bench does not know which
flop of a chain is which. The count is shown by the ``capture`` run.

Test-mode bench at grade 2
--------------------------

The bench ran at both periods on commit f62bead, in the four-state
simulator (seed 1) and in sign-off's build, which runs the extra bench in
its coverage check (``signoff run --only coverage``, each with its own
output folder):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - grade 1 (``clk_nand`` 10 ns)
     - grade 2 (``clk_nand`` 7.5 ns)
   * - ``make sim-clocking``, runs ``capture``, ``capture_live`` and
       ``limits``
     - all pass
     - all pass, with the same lines apart from the period
   * - the same runs in sign-off's build
     - all pass; coverage passes, lines 99.4 % and branches 99.1 %
     - all pass; coverage passes, lines 99.6 % and branches 99.2 %
   * - ``make test-sim-clocking``, the ``capture`` run on the four
       controller copies
     - each fails: one 13 errors, three 13, open 13, leak 22
     - each fails with the same counts and kinds of error
   * - ``make test-bench-cases``, the design's bench on its 14 copies
     - 44 of 47 runs fail, every copy caught
     - the same 44 runs fail
   * - sign-off's mutant check
     - not run
     - open as listed: 23 of 30 caught with the test-mode bench, 22 by the
       design's bench alone, control 20 of 20

In ``limits`` at 7.5 ns the selected root took exactly two pulses in each
of the 56 fast captures, the first on the fourth edge after the fall 24
times and on the third 4 times (the falls on an edge), as at 10 ns, and
``scan_en`` fell and rose four times at each of the seven planned phases
of ``clk_nand``. In ``capture`` the 12 clk_nand captures gave the same
``ch_rx_ready`` as the bench-made pulse pairs, and the power-fail filter
rose after clk_core captures 9 and 10.

Test mode in the main bench
===========================

At a release, sign-off counts the main bench alone, so the test-mode cases
that can be judged at the ports sit in three of its runs. Every run of the
main bench also runs on the synthesized and the final netlists, where the
chains are stitched, so the cases use test mode only where the three views
agree:

- Test mode is entered and left with all three resets and ``scan_en`` low,
  from two ``clk_core`` periods before ``test_mode`` changes until ten
  after. Every domain therefore starts from its reset state.
- ``scan_en`` is high only while ``clk_shift`` is still, and for at least
  five ``clk_core`` periods before each fall, so no chain moves.
- ``clk_shift`` pulses only with ``scan_en`` and both selects low. clk_ctl
  takes ``clk_shift`` whenever ``test_mode`` is high, so the AXI accesses
  in test mode are made on ``clk_shift``, and the clk_ctl flops take their
  functional inputs.

The AXI master for test mode runs ``clk_shift`` at 40 ns. Its inputs change
10 ns after a falling edge, and the outputs are read before the next rising
edge. A fast capture follows the capture protocol as in the test-mode
bench's ``capture`` run. The select is set six ``clk_core`` periods ahead,
``scan_en`` falls 0.4 of a period after an edge of the selected clock, so
the two pulses are due on the fourth and fifth edges after the fall, and it
rises after the tenth edge. A read of STATUS is presented on the AXI during
the capture and completed on ``clk_shift`` after it. Through every capture,
read and stretch of shift, the outputs of each domain that is not clocked
must stay still (DFI, channel and AXI outputs, and ``scan_out`` in shift).

After the resets rise in test mode, STATUS.CORE_IN_RESET reads 1 until a
clk_core capture has been made, and the core status values read 0 while it
does. Before any count, a case therefore makes one clk_core capture with
``power_fail`` low and reads STATUS until CORE_IN_RESET is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - case
   * - ``resets``
     - The outputs hold their reset values before and after ``test_mode``
       rises, and after it falls. After the release, a read of ID presented
       for four ``clk_ctl`` periods with ``clk_shift`` still must not be
       answered. ID is then read, and SEQ_BASE written and read back, on
       ``clk_shift``, while the DFI and channel outputs stay still. After the
       exit SEQ_BASE and STATUS read 0. Memory contents are not kept across
       test mode, so the directory is cleared, and a vault of one marked
       region is checked.
   * - ``nand_resets``
     - ``power_fail`` is high throughout. A clk_nand capture with no beat
       offered must leave ``ch_rx_ready`` at 1111. In 12 clk_nand captures
       the channels are offered beats as in the test-mode bench (channel 0
       at every edge, 1 at the fourth only, 2 at the fifth only, 3 at every
       other), and STATUS.POWER_FAIL must stay 0. In the clk_core captures
       that follow, with channel 3 offered a beat at every edge, the filter
       must rise after capture 9 and ``ch_rx_ready`` must not change.
   * - ``stalls``
     - Three series of clk_core captures (below).

The main bench cannot stop its clocks, so the clk_nand case has no
functional-mode reference. The interface leaves open how many beats the
receive FIFO takes and when ``ch_rx_ready`` falls, so the channels are
compared with each other. Channel 3 must stay ready, channels 1 and 2 must
fill within one capture of each other, and channel 0 no later than either.
On the RTL and on both netlists they filled after captures 3, 4 and 5,
and channel 3 never did.

For clk_core the filter output rises at the end of the 16th cycle in which
the synchronizer output is high, on the 18th edge that samples
``power_fail`` high. STATUS is read after every capture:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - series in ``stalls``
     - STATUS.POWER_FAIL
   * - ``power_fail`` rising after the third edge of the first capture
     - 1 from capture 9
   * - ``power_fail`` low
     - 1 after capture 1, 0 after capture 2
   * - ``power_fail`` rising between the pulses of the first capture
     - 1 from capture 10

Pulses one edge early move the first series, and pulses one edge late the
last. One or three pulses a capture move both.

We made the controller copies of ``make test-sim-clocking`` and ran the
twelve runs with each in place of ``rtl/clock_controller.sv``. The other
nine runs pass on every copy. The ``resets`` case counts no pulses, so it
passes on the first three.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - copy
     - run
     - first failure
   * - one pulse
     - ``stalls``
     - power_fail rising after the third edge: STATUS.POWER_FAIL set after
       clk_core capture 10 still not
   * -
     - ``nand_resets``
     - channel 2, offered a beat on edge 5 only, still ready after 12
       clk_nand captures
   * - three pulses
     - ``stalls``
     - power_fail rising after the third edge: STATUS.POWER_FAIL set after
       clk_core capture 6, 9 expected
   * -
     - ``nand_resets``
     - channel 3, offered beats off the pulse edges only, full after
       clk_nand capture 5
   * - enable latch open while its clock is high
     - ``stalls``
     - as three pulses, capture 7
   * -
     - ``nand_resets``
     - as three pulses, capture 4
   * - shift select without ``scan_en``
     - ``resets``
     - AXI accesses on clk_shift: DFI outputs changed
   * -
     - ``stalls``, ``nand_resets``
     - first clk_core capture from reset: read of STATUS on clk_shift:
       channel outputs changed

Every copy is caught by a port-level case. Two further copies show the
limit of these cases. With the pulse enable set rather than cleared while
``scan_en`` is high, all three runs fail (the fast outputs move in shift).
With the shift select's ``test_mode`` input tied low, every run passes,
because ``clk_shift`` never pulses with ``scan_en`` high in the main bench.
Only the test-mode bench's ``limits`` run and the chain flush catch it, so
at a release, where the main bench alone counts, that mutant survives.

With the model at ID version 3, the twelve runs pass on the RTL in the
simulator that sign-off uses and, for the three runs, in the four-state
simulator and from ten random starts (``+verilator+rand+reset+2``, seeds 1
to 10). ``signoff run --only gatesim`` passed 24 of 24 on the release's
synthesized and final netlists, from three random starts and all ones.

Faults found
============

- After a vault that the budget closes, the tracker dropped every later
  mark until the next ``rst_core_n``, because its cut-off was released only
  when the walker's scan was done and a budget close stops the walker first.
  A host write after such a vault, when power returns, was then never
  recorded. The scenario ``vault_marks_stream`` probes the directory after
  each truncated vault and failed, and so did ``nand_resets``, whose second
  scenario marks its region after the truncated vault of the first. The
  RTL now also releases the cut-off at the walker's stop (``scan_stop``),
  and every run passes.

Random starts
=============

Before the assertion gate, 11 of seeds 1 to 60 of ``regs`` in Verilator
(``+verilator+rand+reset+2 +verilator+seed+N``) stopped at time zero on a
design assertion (``table_overflow``, ``staging_overwrite``,
``write_overflow`` and others), and none did after it. A broken copy of
``table_overflow`` still fired after the gate had switched the assertions
on, at 134 ns.

Seed 13 of ``marks`` then found a race in the bench. One process moved the
drives onto the pins 0.2 ns after an edge of any of the three bench clocks,
and while it waited after a ``clk_nand`` edge it missed a ``clk_core`` edge
that fell within those 0.2 ns, so a mark stayed on the pin for two cycles
and MARK_COUNT read one more than the bench had sent. Each bench clock now
has its own process.

These development runs passed on the present RTL (before the release run):

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - run
     - starts
     - result
   * - all ten runs, Verilator, RTL
     - ``+verilator+rand+reset+2``, seeds 1 to 20
     - 200 of 200 passed
   * - ``signoff run --only gatesim``
     - seeds 1, 2, 3 and all ones
     - 20 of 20 passed
   * - ``signoff run --only gatesim --seed 2``
     - seeds 7, 8, 9 and all ones
     - 20 of 20 passed

The gate-level runs used a synthesized and a placed netlist of that RTL,
since no routed database of it existed yet; the release run r15 runs
gatesim on its own netlists at the default seeds.

Running time
============

The twelve runs of the design's bench on release 4.0's RTL took 30.0 s
together in the release run r42 (``rtl_simulation_s``), on a machine busy
with another layout's checks, against the bound of 40 s (26.3 s in r39
and 24.7 s in r40). The longest are ``marks`` and ``restore``, and the bench
builds in under 20 s. The scenario code sits in a class so that the
simulator compiles each task once, rather than once at every call. The
machine's load moves a whole sign-off run by a second or more, so the runs
that carry release 4.0's cases were timed alone, the best of three on the
RTL, before and after:

====================  ==========  ==========  ======================================
run                   before (s)  after (s)   added
====================  ==========  ==========  ======================================
``regs``              0.64        0.90        restore, clear and mark sweeps, ID
``truncated_irq``     1.24        1.44        ``next_vault_margin``
``truncated_reset``   0.28        2.07        the two vault sweeps
``stalls``            0.84        0.98        pulse positions (10 us simulated)
``resets``            1.59        2.04        test-mode entry, exit and AXI (77 us)
``nand_resets``       1.76        1.87        clk_nand capture count (9 us)
``restore``           about 1.8   2.5         held pages in one bank, rewind carry
====================  ==========  ==========  ======================================

A vault with no dirty region is the longest trial (about 40 us of simulated
time), because the walker scans all 2,048 directory words before the
manifest, so the complete vault's sweep takes most of the added time.

With release 4.1's DRAM model the twelve runs took 21.9 s together under
sign-off's build (``signoff run`` with ``--only design,bench``, on four
cores), and 24.9 s and 30.8 s in two more runs while the machine was
busier. The same RTL with release 4.0's model took 23.5 s and 29.5 s. Run
one after the other on one core each, the two bench builds took 31.1 s
(release 4.0's model) and 30.6 s (4.1's), so the model's cost is within the
noise of the machine's load. The runs of the 21.9 s sign-off run:

=====================  ========
run                    time (s)
=====================  ========
``workload``           0.70
``marks``              3.91
``budget``             1.18
``restore``            3.87
``ecc``                1.03
``clear``              1.92
``stalls``             0.99
``regs``               0.85
``resets``             2.08
``nand_resets``        2.12
``truncated_irq``      1.41
``truncated_reset``    1.89
all twelve             21.94
=====================  ========

Release 4.1's sweeps add 19 us of simulated time to ``regs`` and 64 us to
``truncated_reset``. In sign-off's bench check the twelve runs then took
21.9 s together (``rtl_simulation_s``, four runs at a time), against the
bound of 40 s. That figure moves by several seconds with the machine's
load (33.4 s for the bench before the change on a busier machine), so we
also ran each run of sign-off's build alone on one processor, the best of
three, before and after:

====================  ==========  ==========
run                   before (s)  after (s)
====================  ==========  ==========
``regs``              0.79        0.86
``truncated_reset``   1.65        1.97
the other ten         16.78       16.57
all twelve            19.22       19.40
====================  ==========  ==========

The other ten runs did not change, so their difference is the spread of the
measurement.

Release 2.1 bench
=================

Release 2.1's RTL, reference model and testbench were release 2.0's with
patches applied, and its own sign-off configuration ran the patched bench on
the patched RTL and on the final netlist of the metal-only change. The bench
for the change was written from the interface specification, not from the
RTL patch. Release 3.0 has the patched RTL, model and bench in place, and
the two runs below among the design's bench runs.

The model gives the ID value and the interrupt bits of 2.1, and every
checked vault now checks IRQ_STATUS[4] against the manifest's complete flag
and clears it, so the old runs cover the bit too. Two runs are added:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``truncated_irq``
     - A vault truncated by the budget sets bits 4 and 0 together. With
       bits 1 to 3 enabled and bit 4 set, ``ctl_irq`` stays low; enabling,
       disabling and enabling bit 4 moves ``ctl_irq`` one ``clk_ctl`` cycle
       after each write takes effect. Writes without strobe 0, of other
       bits or of bits 31:5 leave bit 4 set, and its W1C clear drops
       ``ctl_irq`` a cycle later. Two complete vaults (a manifest-only one
       and a full region) leave IRQ_STATUS at exactly 0x01. A calibration
       vault finds the edge that sets VAULT_DONE, and ten vaults then aim a
       W1C of bit 4 at offsets -2 to +2 from it; each trial checks the bit
       against the two edges, and the run fails unless the clear and the
       set meet in one cycle at least once (two of ten in every seed). ID
       reads the model's value, 0x5645_0404 from release 4.1. Then the
       scenario ``next_vault_margin`` (Release 4.0 bench).
   * - ``truncated_reset``
     - ``rst_ctl_n`` is held for its minimum length in mid-vault, once while
       vaulting and once while closing, with bit 4 and its enable set. Both
       read 0 after the reset, the vault goes on, and its end sets 0x11 and
       raises ``ctl_irq``. A read and a write of IRQ_ENABLE are presented in
       the first cycle after each reset ends; the read returns 0 and the
       write takes effect. Then ``rst_core_n`` swept across the end of a
       complete and of a truncated vault (Release 4.0 bench), the vault
       start and the SEC-DED counts (Release 4.1 bench).

Not tested: a vault that ends while ``rst_ctl_n`` is asserted, and
``rst_core_n`` alone with bit 4 set. A ``rst_core_n`` against a vault's
end is swept by the release 4.0 bench.

The change's mutant draw catches 23 of 30 with the patched bench, the same
survivors as release 2.0; every mutant drawn in ``ctl_regs`` is caught, and
no survivor lies in the change's logic. Draws with other seeds (2 to 5)
caught 25 to 28 of 30 and put no mutant in the new logic either.

On the metal-only layout the patched bench passes on the final netlist
(sign-off's gate-level check, r28), and the project's own benches run on
it as on release 2.0: the scan shift through all 16 chains (chain 13 now
474 flops), the capture pulses with SDF at ss and ff, and the four-state
reset bench on the patched RTL.

Release 4.0 bench
=================

Release 4.0 sends a vault's end to the clk_ctl registers as one of two
events, done complete or done truncated, so VAULT_TRUNCATED is set exactly
when a truncated vault sets VAULT_DONE. The interface now gives, for every
core event and counter increment, its event edge, the ``clk_ctl`` edge T
that takes its report, and the outcome of a ``rst_core_n`` fall against T
(Reports from the core). The model follows it: ID version 3
(0x5645_0304), T two ``clk_core`` edges after an event edge that is also a
``clk_ctl`` edge and three otherwise, a fall after T keeps the event and a
fall before it drops the event, and a vault's end under such a fall sets
both of its bits or neither. Every check of the release 3.1 bench stays.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - case
     - run
     - check
   * - complete and truncated vault
     - ``truncated_reset``
     - A vault of the manifest alone, complete from an empty directory
       and truncated by a first check that fails on one region. One trial
       without a reset finds T, then eight trials place a ``rst_core_n``
       fall at T + (k + 0.5) ``clk_core`` periods, k = -5 to 2. IRQ_STATUS
       must hold VAULT_DONE with VAULT_TRUNCATED equal to the vault's kind,
       or nothing, and the event must be kept exactly when the fall comes
       after T. A dropped event leaves ``ctl_irq`` low and a kept one
       raises it two ``clk_ctl`` edges after the predicted T. STATUS reads
       IDLE after every reset.
   * - RESTORE_DONE, CLEAR_DONE
     - ``regs``
     - The same sweep on a restore with RESTORE_COUNT 0, which ends right
       after the DFI entry, and on an undisturbed clear.
   * - MARK_COUNT
     - ``regs``
     - The same sweep on one mark, with its event edge on a ``clk_ctl``
       edge and then off one. MARK_COUNT must read 1 or 0.
   * - ``next_vault_margin``
     - ``truncated_irq``
     - The next vault's margin after VAULT_DONE (below), and both vaults'
       VAULT_DONE and VAULT_TRUNCATED, manifests and status registers.
   * - ID
     - ``regs``
     - ID reads 0x5645_0304, written out in the bench apart from the model.

Finding the take edge
---------------------

The bench works from the ports alone, so every case runs on the
synthesized and final netlists too. T is found in one of three ways:

- MARK_COUNT. The event edge is the edge that registers the mark at the
  pin, which the bench chooses, so T follows from the ``clk_ctl`` phase
  and the interface's rule alone. This is the one case in which the bench
  knows the event edge, and it checks the whole window, also the difference
  between the two phases.
- RESTORE_DONE and CLEAR_DONE. Neither waits for ``clk_nand``. Each trial
  is timed from the ``clk_ctl`` edge at which the command's write takes
  effect, where ``ctl_bvalid`` rises. In the trial without a reset, T is
  two ``clk_ctl`` edges before ``ctl_irq`` rises, since IRQ_STATUS changes
  at the edge after T and ``ctl_irq`` follows one edge later.
- Vault ends. The state becomes VAULT_DONE after the manifest's last beat
  has crossed back from ``clk_nand``. The bench clocks drift against each
  other by 1 ps in every 40 ns (clk_core at 13.333 ns against 10.0 ns), so
  the order of the ``clk_nand`` and ``clk_core`` edges changes about every
  130 us of simulated time, and a repeat of the whole vault from the same
  ``clk_core`` phase can meet a different order within one sweep. We
  therefore hold the last beat at the sink and let it move at a
  ``clk_nand`` edge 3.3 to 6.7 ns before a ``clk_ctl`` edge, the release
  edge. The block has nothing else to do while the beat is held, so the
  crossing meets the same order of edges in every trial, and T is counted
  from the release edge.

A fall after T cross-checks the method, because the kept event shows its
own T through ``ctl_irq``. The bench fails when that T differs from the
prediction. The falls lie in the middle of a ``clk_core`` cycle, 6.7 ns
from every clock edge, outside the 5 ns in which the interface allows
either outcome. The event edge lies two or three cycles before T, so the
first three or four falls come before it and abandon the vault, restore or
clear, which must set nothing either. Each reset is held for the minimum
of 8 ``clk_core`` periods.

On the present RTL every sweep gives the expected pattern, dropped for the
five falls before T and kept for the three after it:

==============================  ===============================================  ==========
event                           T                                                outcomes
==============================  ===============================================  ==========
complete vault                  6 ``clk_core`` cycles after the release edge     -----kkk
truncated vault                 6 ``clk_core`` cycles after the release edge     -----kkk
RESTORE_DONE                    78 cycles after the write takes effect           -----kkk
CLEAR_DONE                      518 cycles after the write takes effect          -----kkk
MARK_COUNT, on a ``clk_ctl``    2 cycles after the event edge                    -----kkk
MARK_COUNT, off a ``clk_ctl``   3 cycles after the event edge                    -----kkk
==============================  ===============================================  ==========

The same figures came from 24 seeds of the three runs in Verilator
(``+verilator+seed+1`` to ``24``, ``truncated_reset`` from a random start
state), from seed 1 in the four-state simulator, and from sign-off's
gate-level check on a synthesized netlist of release 4.0, where every run
of the bench passed from its three random starts and from all ones. The
final netlist did not exist yet, so that half of the check could not run.

Next vault's margin
-------------------

The first vault runs from an empty directory and completes. During it,
ARM is set again, the second vault's budget and SEQ_BASE are written, and
``power_fail`` stays high, so the second vault starts as soon as the first
reaches VAULT_DONE. Its region is marked once the first manifest shows on
its channel, which is after the walker's scan, and its first budget check
fails. The margin is counted from the first vault's VAULT_DONE edge, the
``clk_ctl`` edge after its T, which the bench finds from ``ctl_irq``.
FIRST_SEQ takes the manifest's value when the manifest starts and is read
back to back, so the reads bracket the manifest's start. Over the 24
seeds:

==========================================================  ======================
port sign after the first vault's VAULT_DONE edge           ``clk_core`` cycles
==========================================================  ======================
``dfi_cke`` falls (the first vault's self-refresh entry)    7
``dfi_cke`` rises (the second vault's DRAM entry)           11
FIRST_SEQ reads the second vault's SEQ_BASE                 after 94, by 96
the second manifest's first beat on ``ch_tx``               99.5 to 100.2
==========================================================  ======================

The second vault so opens its manifest 95 or 96 ``clk_core`` cycles after
the first vault's VAULT_DONE edge, and 97 or 98 after its take edge. Of
these, about 84 cycles are the DRAM entry from the rise of ``dfi_cke``,
against the plan's estimate of about 70, and 11 are the first vault's
self-refresh entry and tCKESR. Each run prints its own bracket, which is
6 to 8 cycles wide. These are release 4.1's figures (24 seeds, four-state,
commit 1130a92). Release 4.0, with tCKESR at 2 cycles, gave 2 cycles less
at every row from ``dfi_cke``'s rise: 9, after 92 by 94, and 97.7 to 98.2.

Seen to fail
------------

Each case was run on release 3.1's control registers (``git show
bd6013c:rtl/ctl_regs.sv`` in place of ``rtl/ctl_regs.sv``), and where 3.1
passes it, on a copy of the present RTL with a patch from ``tests/cases``.
The bench was built in Verilator as sign-off builds it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - case
     - input
     - failing line
   * - ID
     - release 3.1
     - ``ID: register 000 reads 56450204, expected 56450304 (mask
       ffffffff)``, in ``regs`` and in ``truncated_irq``
   * - complete vault
     - release 3.1
     - ``complete vault: fall 6.7 ns from the take edge left IRQ_STATUS
       00000011, neither the event nor nothing`` (also at 20.0 ns,
       outcomes ``-----xxk``)
   * - truncated vault
     - ``report_without_core_reset.patch``
     - ``truncated vault: fall -6.7 ns from the take edge left IRQ_STATUS
       00000011, expected the event dropped``
   * - RESTORE_DONE
     - ``report_without_core_reset.patch``
     - ``RESTORE_DONE: fall -20.0 ns from the take edge left IRQ_STATUS
       00000002, expected the event dropped``
   * - CLEAR_DONE
     - ``report_without_core_reset.patch``
     - ``CLEAR_DONE: fall -6.7 ns from the take edge left IRQ_STATUS
       00000008, expected the event dropped``
   * - MARK_COUNT
     - ``report_without_core_reset.patch``
     - ``MARK_COUNT, event edge off a clk_ctl edge: fall -20.0 ns from the
       take edge left MARK_COUNT 1, expected the event dropped`` (and
       at -6.7 ns on either phase)
   * - ``next_vault_margin``
     - ``truncated_bit_never_set.patch``
     - ``next_vault_margin: IRQ_STATUS 00000001 after the second vault,
       which was truncated``

``make test-bench-cases`` repeats the patched copies in the four-state
simulator, together with the four controller copies of the test-mode
bench (one pulse, three pulses, an open enable latch, a shift select that
ignores ``scan_en``) against the ``resets``, ``nand_resets`` and ``stalls``
runs. It fails when a copy passes every run that is meant to catch it. On
release 4.0's RTL every copy was caught: one, three and open by
``nand_resets`` and ``stalls``, leak by all three, the report without its
core reset by ``truncated_reset`` and ``regs``, and VAULT_TRUNCATED never
set by ``truncated_irq``.

Release 3.1 passes the truncated vault and the other events, whose report
is the same as in 4.0, and the margin, which it never came near.
``report_without_core_reset.patch`` takes the reset off the report's
``clk_core`` flops, so an event that is already in the report survives a
fall before T. It keeps the vault's end for a fall at T - 0.5 periods
only, since the vault logic that makes the event is itself in reset at the
next edge. ``truncated_bit_never_set.patch`` never sets VAULT_TRUNCATED,
and also fails many checks of the release 2.1 runs.

On release 3.1 the complete vault's bad outcome shows only for the two
falls between T and the ``clk_ctl`` edge after it, which set VAULT_DONE
and VAULT_TRUNCATED together. A fall between the vault's end and T drops
the event there too, as in release 4.0. The interface's remark on releases
2.1 to 3.1 (Vault truncated) places the fault between the vault's end and
the VAULT_DONE edge, which is wider than what 3.1 does.

Release 4.1 bench
=================

Release 4.1 adds the ``clk_nand`` plusarg (clk_nand period) and sweeps
``rst_core_n`` across the three reports that the release 4.0 bench left
out: RESTORE_ERROR, the vault start and the SEC-DED counts. Each sweep is
release 4.0's, with eight falls at T + (k + 0.5) ``clk_core`` periods for
k = -5 to 2, and the model gives the outcome of each fall by the rules of
the interface (Reports from the core). Every check of the release 4.0
bench stays.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - case
     - run
     - sequence and check
   * - RESTORE_ERROR
     - ``regs``
     - A restore of one page with RESTORE_TIMEOUT 20 and no page offered,
       which stops with cause 4 once the DFI entry and the timeout have
       passed. IRQ_STATUS must hold RESTORE_ERROR alone or nothing, and
       the trial without a fall must end in RESTORE_ERROR with cause 4.
   * - vault start
     - ``truncated_reset``
     - ARM is set and ``power_fail`` raised, with the start edge on a
       ``clk_ctl`` edge and then off one. CONTROL.ARM must read 0 when the
       start is kept and 1 when it is dropped, and STATUS must read IDLE
       after the reset. ``power_fail`` falls with ``rst_core_n``, so that
       no vault starts after the reset.
   * - SEC-DED counts
     - ``truncated_reset``
     - A vault of one region whose first line holds a word with one
       flipped data bit and, in the same read beat, a word with two. The
       two increments share one event edge, so CORRECTED_COUNT and
       UNCORRECTABLE_COUNT must both read 1 or both 0. The event edge is
       placed on a ``clk_ctl`` edge and then off one.

Each case finds its take edge from the ports:

- RESTORE_ERROR as RESTORE_DONE, from the ``clk_ctl`` edge at which the
  command's write takes effect.
- The vault start as MARK_COUNT, since the bench knows the event edge. It
  raises ``power_fail`` 0.2 ns after a bench edge, so the next
  ``clk_core`` edge is edge 0 of the interface's schedule (Marks and the
  vault) and the start edge is edge 18. The rise is moved by one cycle
  where that is needed to put the start edge on the wanted side.
- The SEC-DED counts from the read beat. At every ``clk_core`` edge the
  bench decodes the DFI read data that the edge registers and takes the
  first beat with a nonzero syndrome. The event edge is two edges later.
  The DRAM model's read latency is held at 4 cycles in these trials, so
  the beat comes at a fixed edge after edge 0, which a trial without a
  fall measures (120 cycles). A later trial fails if the beat comes
  anywhere else, or does not come although the fall is later.

On the present RTL every sweep gives the expected pattern:

=========================================  =======================================  ==========
event                                      T                                        outcomes
=========================================  =======================================  ==========
RESTORE_ERROR                              98 cycles after the write takes effect   -----kkk
vault start, on a ``clk_ctl`` edge         2 cycles after the start edge            -----kkk
vault start, off a ``clk_ctl`` edge        3 cycles after the start edge            -----kkk
SEC-DED counts, on a ``clk_ctl`` edge      2 cycles after the event edge            -----kkk
SEC-DED counts, off a ``clk_ctl`` edge     3 cycles after the event edge            -----kkk
=========================================  =======================================  ==========

The same came from ``regs`` and ``truncated_reset`` in the simulator that
sign-off uses from random start states (``+verilator+rand+reset+2``, seeds
1 to 16 at 10 ns and 1 to 8 at 7.5 ns), and from seed 1 in the four-state
simulator at both periods. The netlist runs were not made.

Seen to fail
------------

Each case was run on a copy of the RTL with a patch from ``tests/cases``
that keeps one bit of the report through a core reset. The bench without
the release 4.1 sweeps passes all twelve runs on each copy, in the
four-state simulator. With the sweeps each copy fails, in the four-state
simulator and in sign-off's build, with the same lines:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - patch
     - run
     - first failing line, and the outcomes
   * - ``restore_error_kept_in_core_reset.patch``
     - ``regs``
     - ``RESTORE_ERROR: fall -20.0 ns from the take edge left IRQ_STATUS
       00000004, expected the event dropped``, outcomes ``---kkkkk``
   * - ``vault_start_kept_in_core_reset.patch``
     - ``truncated_reset``
     - ``vault start, event edge on a clk_ctl edge: fall -6.7 ns from the
       take edge left CONTROL.ARM 0, expected the event dropped``,
       outcomes ``----kkkk`` on and ``---kkkkk`` off a ``clk_ctl`` edge
   * - ``corrected_count_kept_in_core_reset.patch``
     - ``truncated_reset``
     - ``SEC-DED counts, event edge on a clk_ctl edge: fall -6.7 ns from
       the take edge left CORRECTED_COUNT 6 and UNCORRECTABLE_COUNT 0,
       neither the event nor nothing``, outcomes ``----xxkk`` and
       ``---xxxkk``

The corrected count's patch keeps the count in the report while the reset
lasts, so the ``clk_ctl`` side takes it at every edge of the reset, and the
uncorrectable count, which keeps its reset, is dropped. The three copies
are in ``make test-bench-cases``, which catches all nine. The report
without its core reset is now also caught by the three new sweeps, which
find the event kept for every fall after its event edge (``----kkkk`` on a
``clk_ctl`` edge, ``---kkkkk`` off one).

Speed grade 2
-------------

The twelve runs were also made with ``+nand_period_ns=7.5`` on the present
RTL, seed 1, as a measurement. ``signoff/vault_engine_sg2.toml`` now runs
them as its bench (Speed grades, above).

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - run
     - four-state
     - sign-off's build
     - first failing line
   * - ``workload``
     - pass
     - pass
     -
   * - ``marks``
     - fail
     - pass
     - ``ch_rx_ready 1111 for the clk_nand edge at 412164.000 ns, before the
       clk_core reset ends at 412164.029 ns``
   * - ``budget``, ``restore``, ``ecc``, ``nand_resets``, ``truncated_irq``
     - pass
     - pass
     -
   * - ``clear``
     - pass
     - fail
     - ``ch_rx_ready 1111 for the clk_nand edge at 320806.305 ns, before the
       clk_core reset ends at 320806.313 ns``
   * - ``stalls``
     - fail
     - pass
     - ``ch_rx_ready 1111 for the clk_nand edge at 235914.000 ns, before the
       clk_core reset ends at 235915.102 ns``
   * - ``regs``
     - fail
     - pass
     - ``ch_rx_ready 1111 for the clk_nand edge at 175996.500 ns, before the
       clk_core reset ends at 175996.600 ns``
   * - ``resets``
     - fail
     - fail
     - ``ch_rx_ready 1111 for the clk_nand edge at 11439.000 ns, before the
       clk_core reset ends at 11440.714 ns`` (four-state)
   * - ``truncated_reset``
     - fail
     - pass
     - ``ch_rx_ready 1111 for the clk_nand edge at 141384.000 ns, before the
       clk_core reset ends at 141384.132 ns``

Every failure is this one check, and every sweep, scenario and page check
passes. The check holds ``ch_rx_ready`` low at every ``clk_nand`` edge
before the second ``clk_core`` edge after ``rst_core_n`` rises, because
the core half of each receive FIFO is in reset until then. In the RTL the
``clk_nand`` half leaves reset through its own two-flop synchronizer on the
second ``clk_nand`` edge after the pin rises, and ``ch_rx_ready`` rises at
the next. The first edge that can take a beat is then more than three
periods after the rise: 30 ns at 10 ns, later than the second ``clk_core``
edge (26.7 ns at most), but 22.5 ns at 7.5 ns. Over the runs above and
eight random starts of ``regs`` and ``truncated_reset`` the 29 failures
came 0.001 to 2.7 ns early, and which run shows one depends on the drawn
phase. This is a shortfall of the design at 7.5 ns, not of the bench, and
it stays listed. One more stage on that synchronizer would put the first
such edge more than four periods (30 ns) after the rise.

The workload gives 1,054.8 MB/s in the four-state simulator and
1,055.7 MB/s in sign-off's build (1,054.9 to 1,055.7 MB/s over eight
random starts), 263.7 to 263.9 MB/s per channel against the goal of
263.5. From the second page to the sixteenth every channel sends its
pages back to back with no idle beat (one page every 7,755 ns). The first
page of each channel waits 33 to 58 beats for its first lines from the
DRAM (15 to 42 at 10 ns), and the figure, which starts at the first data
beat, includes those waits. The manifest follows 45 beats after the last
data page.

clk_nand resets against restore writes
======================================

A ``rst_nand_n`` pulse during restore makes vault control abort the
sequencer. When the abort meets a WRITE that the sequencer has taken from a
framer but not yet issued, no WRITE follows to end that framer's write
hold, so the sequencer must free the framer itself. Without that the framer
is never served again and the restore hangs after the pulse. Release 4.1's
spacings moved the restore WRITEs, and none of the bench's pulses met such
a WRITE any more. Sign-off's coverage check then listed the branch in
``dfi_sequencer`` that frees the framer as never reached.

The case ``restore_reset_on_write`` in ``nand_resets`` times its pulses
from the DFI port. It restores eight pages (0x00031000 to 0x00031007, two
per channel) with RESTORE_TIMEOUT 0. For step k = 0 to 15 the bench waits
for the first WRITE command on the DFI port since the previous pulse, then
k ``clk_core`` cycles, and holds ``rst_nand_n`` low for the minimum 8
``clk_core`` periods. No page is written whole within 15 cycles of its first
WRITE, so each pulse sends the sources back to their first pages and the
next step sees the same WRITE pattern from its start. The checks are:

- at least one source rewind for each pulse
- RESTORE_DONE, and RESTORE_PAGE 0x00031008
- every line of the eight pages written with the model's data and check
  bits, repeated lines allowed, and no other line written
- the end within 300 us of the last pulse

All of them are made at the ports, so the netlist runs take the case as it
is. The WRITEs of the four pages come in bursts, and a temporary probe
inside the RTL, which is not part of the bench, showed the abort meeting a
taken WRITE at steps 0 to 2, 6 to 8 and 12 to 14.

Results on the present RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - ``nand_resets``, 10 ns, both simulators
     - pass, 293 line writes in the case
   * - ``nand_resets``, 7.5 ns, four-state
     - pass
   * - sign-off coverage (design bench)
     - the branch is reached, with lines at 99.4% (was 99.3%) and branches at 99.0%
       (was 98.9%)
   * - ``nand_resets`` time in sign-off's build
     - 3.03 s (was 1.94 s), 994 us simulated (was 584 us)
   * - twelve runs in sign-off's build
     - 20.8 s (``rtl_simulation_s``), against 21.9 s before on a busier
       machine

The copy ``tests/cases/abort_keeps_write_mask.patch`` drops the branch.
The bench without the case passes ``nand_resets``, ``restore``, ``stalls``
and ``ecc`` on it. With the case, ``nand_resets`` fails in both simulators
with ``no interrupt for IRQ bits 00110 within 300000 ns``, the restore hung
after the first pulse that met a taken WRITE. The copy is in ``make
test-bench-cases``.

At 7.5 ns in sign-off's build, seed 1, the case passes (294 line writes).
``clear``, ``resets`` and ``nand_resets`` fail only on the ``ch_rx_ready``
check after a ``clk_core`` reset that Speed grade 2 above lists. In
``nand_resets`` it now comes in the clk_nand captures that follow the new
case, since they start later against the drawn ``clk_nand`` phase. The
other nine runs pass. The netlist runs were not made.

Release 5.0 bench
=================

The testbench and the DRAM model are release 4.1's, unchanged. Release
5.0 changes the channel ports (specification, Channel ports), and the
twelve runs were made at both speed grades on commit 8fba91b, and again
by sign-off in the release run r53 (commit 2259146, with the five-bit sent
count of design review U1), with the same results:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - item
     - grade 1 (``clk_nand`` 10 ns)
     - grade 2 (``clk_nand`` 7.5 ns)
   * - twelve runs, sign-off's build
     - all pass
     - all pass (release 4.1: nine)
   * - twelve runs, four-state simulator, seed 1
     - all pass
     - all pass
   * - workload, sign-off's build / four-state
     - 791.6 / 791.5 MB/s
     - 1,055.7 / 1,054.8 MB/s
   * - coverage by the design's bench, lines / branches
     - 99.4 / 99.1 %
     -

The three runs that failed the reset rule at grade 2 on release 4.1
(Speed grade 2 above) pass, since ``ch_rx_ready`` now waits for the core
half's reset flag through a synchronizer on ``clk_nand``. The vault's rate
is the same as on release 4.1 at both grades: the output buffer keeps the
stream at one beat per cycle, and the free count lets the FIFO take the
next word as soon as one enters the read register.

The design's bench has no ``tb/pending`` item: no check was found wrong by
the new structure. The test-mode bench (``tests/test_clocking_tb.sv``)
probes one clock gate by name, and its probe moved from the removed
half-word gate to the gate of the first output buffer entry.

The inbound word register holds its word while the framer is not ready,
but no run reaches that case: the page gate holds ``ch_rx_ready`` low
after a page's last beat until the framer has released the page, so a word
never waits on the framer. The register is written as one expression, so
the case is not a branch of its own in the coverage figures.

Words in the output buffer at a clk_nand reset
----------------------------------------------

A ``rst_nand_n`` pulse clears the output buffer with the rest of the
channel port, and the words in it must belong to a page that the core side
has not reported sent. A probe, a copy of the RTL with a display at each
fall of ``rst_nand_n`` that gives the number of words in each channel's
buffer (not part of the bench), ran ``nand_resets`` in the four-state
simulator. Of its 29 pulses, seen by four channels each, 37 met one to
three words in a buffer at both grades (19, 17 and 1 at 10 ns; 17, 19 and
1 at 7.5 ns), and the run passes: every page is found whole on the flash
model, and the pages cut by a pulse are sent again.
