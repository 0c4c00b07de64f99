Protocol models
===============

The vault engine keeps two kinds of state that must never lose a host write:
the dirty directory, which the region tracker updates by read-modify-write,
and the page stream to the flash channels, which vault control may have to
send again after a clk_nand reset. Both were model-checked in Murphi before
the RTL of those units was written. The models are in ``model/murphi``:

- ``vault_messages.m`` covers the units as message-passing agents, from the
  region marks to the end of restore.
- ``tracker_pipeline.m`` covers the tracker pipeline and the walker and clear
  sweep that share its RAM ports, one clk_core edge per rule.

Each model has a constant ``REJECTED_RULE``. Case 0 is the design as
specified. Every other case swaps one rule for an alternative that we
rejected, and replays its counterexample.

Running the models
------------------

``make model`` runs outside CI. For each model and case it generates the
verifier with Rumur, compiles it with ``-O2 -mcx16`` and runs it with a
limit of five minutes. Case 0 must end with no error. Every other case must
stop on its own error message, so each check is seen to fail once. Case 0
uses two threads, and the other cases one thread, so that their traces are
the same on every run. Logs go to ``model/`` in the build folder.

Both models use ``--deadlock-detection stuck``, so a state with no enabled
rule is an error, and each has a liveness property (from every reachable
state the vault, or the vault and restore, can finish). Cover statements
mark the cases that must be reached, and a cover that is never hit fails the
run.

Figures from one run of ``make model`` (Rumur 2025.02.02):

.. list-table::
   :header-rows: 1

   * - model, case 0
     - states
     - rules fired
     - bits per state
     - time
     - memory
   * - ``tracker_pipeline``
     - 1,465,289
     - 10,116,015
     - 126
     - 39 s
     - 68 MB
   * - ``vault_messages``
     - 3,166,564
     - 11,512,774
     - 832
     - 49 s
     - 471 MB

The whole target, with the eleven rejected cases and compilation, took
2 min 47 s.

Message model
-------------

The agents are the power-fail filter, the host marks, the tracker, the
walker, vault control with the budget, one framer and channel per flash
channel, the flash and restore. They talk through queues. Each agent takes
the head of its queue and handles every message kind that its state
expects. Any other message is an error.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - expected in
   * - ``PF_FILTERED``
     - filter, vault control
     - IDLE
   * - ``DRAIN``
     - vault control, tracker
     - tracking
   * - ``DRAINED``
     - tracker, vault control
     - VAULT_WAIT
   * - ``WALK_START``
     - vault control, walker
     - walker idle
   * - ``WALK_STOP``
     - vault control, walker
     - any walker state
   * - ``REGION``, ``WALK_DONE``
     - walker, vault control (region FIFO)
     - VAULTING, and CLOSING after a budget close (dropped)
   * - page open
     - vault control, framer ring
     - a ring with room for the page
   * - ``page_sent``
     - nand side, vault control
     - VAULTING and CLOSING, for a page in flight not yet reported

``channel_reset`` is a level, not a message, because one clk_core
synchronizer of ``rst_nand_n`` drives every framer, every channel's core
half and vault control in the same clk_core cycle.

The model covers:

- Marks before and after the filtered power fail, a ``power_fail`` glitch
  shorter than the filter, and a real fail.
- The drain of marks accepted before the filter edge, then the walker
  reading the directory word by word while later marks still land.
- Groups of pages across the channels with the budget check before each
  group, the manifest, and a budget close at any group.
- One clk_nand reset at any point of the vault, with the rewind of review
  case C5. A page whose last beat reached the flash can lose its
  ``page_sent`` in the reset, so the flash receives it twice.
- Restore in sequence order from the flash that the vault left, with at most
  one fault per run: a page that never arrives or a page with a bad CRC. The
  repeated pages come from the rewind.
- Sequence numbers that start at zero and just below the wrap.

The checks are:

- Data: when the manifest says complete, every region marked before the
  filtered power fail is in a data page on the flash.
- Order: on each channel the pages reach the flash in strictly rising
  sequence order between two clk_nand resets, and each page is on channel
  s mod N. Restore writes exactly the pages FIRST to FIRST+COUNT-1 in that
  order, each with the region and page that the vault gave that sequence
  number, and never discards a page that it still needs.
- Manifest: every manifest page on the flash carries the page count, first
  and last sequence numbers and status of the vault, and every page that it
  counts is on the flash.
- Budget: no group is charged unless the manifest still fits above the
  reserve afterwards, and the first manifest starts above the reserve.
- Restore outcome: no error or timeout on a clean flash, and never a CRC
  cause for a missing page.
- Deadlock and liveness as above.

Sizes and why they are enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We use N = 2 channels, two directory words of two bits (four regions), one
group of two pages per region, a region FIFO of two, rings of two pages,
energy of 3, 6 or 10 units with a reserve of 1, a group cost of 2 and a
program cost of 1, and sequence numbers modulo 16.

Two channels is the smallest size at which requests collide. A group then
spans two channels that progress independently, so a clk_nand reset can
find it partly sent. Their ``page_sent`` reports reach vault control in
either order, and restore holds a page on one channel while it waits for the
other. Vault control treats the channels of a group alike (the group is sent
when all of them are), and the only arithmetic on N is s mod N. Both 2^32
and 16 are multiples of 2 and of 4, so the channel of a sequence number does
not change across the wrap. With four channels the same interleavings occur
with more copies of each, so no new case arises.

Four regions give a word with two regions, a word that the walker has
passed and one it has not, and a vault long enough for the budget to close
it after zero, one or two groups. A region of sixteen pages is four groups
to vault control, and each group is handled alike, so one group per region
loses no case. A modulus of 16 keeps every compared pair of sequence
numbers within half the range, as 2^32 does in the design.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRAM timing, the line rotation and line credits inside a group.
- More than one clk_nand reset per vault, and any clk_nand reset during
  restore.
- ``rst_core_n`` and ``rst_ctl_n``, the register file and ARM (always set).
- A restore timeout while a late page is still on its way. The model fires
  the timeout only when the expected channel has nothing left to send.
- More than one mark after the filter edge and more than one glitch per run.

Pipeline model
--------------

The model has one directory RAM of two words by two bits and, on each
edge, one of five mark inputs (none or a word and bit), the filter edge and
the clear command. The registers follow the specification's edge numbering:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - action in the cycle that follows
   * - 1
     - mark register
     -
   * - 2
     - port-1 address
     - read, data valid after the falling edge
   * - 3
     - read data
     - merge with bypass
   * - 4
     - port-0 address and data
     - write at the falling edge

A port-1 read and a port-0 write of the same word in one cycle return an
undefined value, and any use of it is an error. The merge compares its word
with the port-0 write of its own cycle and with the one before. The walker
reads port 1 only in a cycle that the tracker leaves free and in which port
0 does not write the word it is about to read (C4). The clear sweep writes
zero to one word per cycle when port 0 is free and stops when a mark's
write lands on a word at or above its next index (C3). A filter edge during
a clear aborts the clear and starts the vault.

The model keeps a reference copy of the directory, updated at each port-0
write by the mark's own bit or by the sweep's zero. The checks are:

- The RAM equals the reference after every edge, so no merge drops a bit or
  brings back a bit that a sweep cleared.
- A sweep never erases a bit whose mark was registered at or after the clear
  command. A mark is therefore kept from its fourth edge on, unless a clear
  commanded after it has written its word.
- The walker never uses undefined read data, and every bit of a mark
  registered at or before the filter edge is in the words that the walker
  dumps.
- The walker starts within five edges of the filter edge.
- Port 1 has one reader per cycle, and every vault finishes (liveness).

Two words give one word that collides with a write and one that does not, a
word below and one above the sweep index, and a word the walker has passed
and one it has not. Two bits give two marks on one word that the merge must
both keep. Port arbitration is per RAM, and the sweep writes the same index
in all four RAMs, so one RAM is enough.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The walker's priority encoder and region FIFO. The bits of each word read
  go straight into the dump.
- The power-fail synchronizer and filter (the filter edge is an input), and
  the register file.
- Fairness. The walker advances only in cycles in which the tracker leaves
  port 1 free, so a mark on every cycle to one RAM holds the walker for as
  long as it lasts. Marks have no backpressure, so this is a limit of the
  design, and the model only checks that the vault can always finish.

Decisions
---------

The models rest on these rules, which the specification must state:

- The walker issues its first directory read at the fourth clk_core edge
  after the filter edge, whatever marks arrive then. Marks registered up to
  and including the filter edge have then landed. One edge earlier also
  passes, because C4 holds off the one read that would meet the last write,
  but two edges earlier loses a mark (case 6 below).
- The two bypass registers hold the last two port-0 writes of that RAM
  whatever their source, so a sweep write is bypassed as zero.
- The C3 comparison is made in the cycle in which the mark's write is on
  port 0, and the sweep issues no write from the next edge on. A mark
  registered before the clear command that lands on a word not yet cleared
  also aborts the clear.
- A mark registered at the filter edge counts as registered before the
  power fail.
- A group that a rewind sends again passes the budget check again, like a
  new group. If the check fails, the vault closes there with a truncated
  manifest that counts only the groups before it.
- The manifest starts only when ``page_sent`` has been seen for every data
  page, and VAULT_DONE follows the manifest's own ``page_sent``. A clk_nand
  reset while the manifest is in flight sends the manifest again, charged
  again and stopping at zero. That charge is the only one that may go below
  the reserve.
- After a rewind that ends in a budget close, the manifest's sequence number
  (SEQ_BASE plus pages) can equal that of a data page which reached the
  flash before the reset, on the same channel. Restore never reads that data
  page. Software takes the last page of kind manifest as the manifest.
- Restore compares sequence numbers as serial numbers: a is before b when
  the 32-bit difference b - a, read as signed, is positive.
- Vault control opens no page while ``channel_reset`` is high, and a framer
  in reset drops a page open.
- Vault control keeps the region, page in region and first sequence number
  of up to two groups (or a group and the manifest) that are not yet fully
  sent, and starts no group while two are outstanding.
- At a budget close the walker is stopped and the region FIFO flushed.
  Region numbers that were on their way are dropped.
- The flash sequencer drops a page that has no last beat, so restore sees
  whole pages only.

Two results of the restore order are kept as specified. The CRC is checked
first, so a repeated page with a bad CRC stops restore although the page is
not needed. The kind is checked before the sequence number, so a missing
last page on the channel that carries the manifest stops restore with a
header error rather than a sequence error.

Counterexamples
---------------

Each case below is replayed by ``make model`` and must stop with its
message. The bench scenario named with it, given as run / scenario, drives
the same sequence through the ports of the RTL (``doc/verification.rst``,
Model counterexamples).

.. list-table::
   :header-rows: 1

   * - case
     - rejected rule
     - error
     - run / scenario
   * - pipeline 1
     - walker starts when the pipeline is empty
     - walker not started within the bound after the filtered power fail
     - ``marks`` / ``vault_marks_stream``
   * - pipeline 2
     - sweep writes are not bypassed
     - merge used read data from a cycle in which port 0 wrote the same word
     - ``clear`` / ``clear_mark_collision``
   * - pipeline 3
     - no C4 wait
     - walker read a word in the cycle that port 0 wrote it
     - ``marks`` / ``vault_mark_on_walker_word``
   * - pipeline 4
     - no C3 abort
     - clear sweep erased a mark registered after the clear command
     - ``clear`` / ``clear_abort``
   * - pipeline 5
     - one bypass register
     - merge used read data from a cycle in which port 0 wrote the same word
     - ``marks`` / ``mark_same_word``
   * - pipeline 6
     - first walker read at the second edge after the filter edge
     - a region marked before the filtered power fail was not dumped
     - ``marks`` / ``mark_at_power_fail``
   * - messages 1
     - a rewound group is charged without a check
     - a group was charged without room left for the manifest above the
       reserve
     - ``nand_resets`` / ``nand_reset_budget``
   * - messages 2
     - the manifest starts when the last group is issued
     - a manifest on the flash disagrees with the vault
     - ``nand_resets`` / ``nand_reset_manifest``
   * - messages 3
     - restore compares sequence numbers unsigned
     - restore discarded a page it still needed
     - ``restore`` / ``restore_wrap``
   * - messages 4
     - the walker starts without the drain
     - a region marked before the filtered power fail was not dumped
     - ``marks`` / ``mark_at_power_fail``
   * - messages 5
     - ``page_sent`` when the page enters the channel FIFO
     - no manifest on the flash
     - ``budget`` / ``vault_done_last_beat``

Edges in the pipeline traces are counted from the first edge of the trace.
A mark is written as (word, bit).

**Pipeline 1.** The specification first started the walker once no mark was
in edges 1 to 4. The filter edge is edge 1, and marks (0, 0) come at edges
2 and 5. Each mark holds one of the four registers on four edges in a row,
so the pipeline is never empty, and at edge 6 the walker has waited past the
bound. Any mark stream with at most three idle edges between marks holds the
walker off for as long as it lasts. The fixed start at the fourth edge
after the filter edge has no such dependence. The bench test sends marks on
every cycle and on every fourth cycle through the filtered ``power_fail``.
The walker's first directory read must come four cycles after the filter
completes, and the vault must finish once the marks stop.

**Pipeline 2.** The clear command and the mark (0, 0) come at edge 1. At
edge 2 the sweep registers its zero write of word 0, and the mark's port-1
read of word 0 is registered at the same edge, so the read meets the write.
At edge 4 the merge finds the sweep write of edge 2 in the older bypass
register, but the rejected rule ignores it and merges the undefined read
data. With sweep writes bypassed, the mark writes only its own bit, word 0
is below the sweep index, and the clear completes with the mark kept.
The bench test gives a clear command with a mark on directory word 0 in the
same cycle, and marks on words 0 to 3 in each of the first four sweep
cycles. The directory must then hold exactly those marks' bits.

**Pipeline 3.** The filter edge is edge 1 and the mark (0, 0) comes at
edge 2. The walker enters VAULTING at edge 4 and registers its read of word
0 at edge 5, the edge at which the mark's write of word 0 is registered.
Without C4 the walker uses the undefined data at edge 6. With C4 it waits
one cycle and reads the new word. The bench test marks the word that the
walker reads next during a vault, with the mark's write placed in the cycle
of the walker's read and in each cycle around it.

**Pipeline 4.** The mark (0, 0) comes at edge 1, and the clear command with
the mark (1, 0) at edge 2. The sweep zeroes word 0 at edge 3, the first
mark lands on word 0 at edge 4 (below the sweep index, kept), and the second
lands on word 1 at edge 5, which is not yet cleared. Without C3 the sweep
zeroes word 1 at edge 6 and the second mark, registered after the clear
command, is lost. The bench test marks a word above the sweep index during
a clear. CLEAR_ABORTED must then read 1 and the bit must stay set.

**Pipeline 5.** With one bypass register the stimulus of pipeline 2 fails
the same way. The port-0 write that meets a read in the same cycle is always
registered two edges before that read's merge, so only a second register
can hold it. Between marks, two marks on one word two edges apart (edges k
and k+2) meet the same way. The bench test marks one word at cycles k, k+1
and k+2, with the same bit and with different bits. Every bit must be set
four cycles after the last mark.

**Pipeline 6.** The filter edge is edge 1, and the mark (0, 0) is
registered at the same edge. The walker enters VAULTING at edge 2 and reads
word 0 at edge 3, but the mark's write is registered only at edge 4, so the
region is missing from the dump. The bench test marks the first directory
word in the cycle in which the filter completes, and in each of the three
cycles before it. The region must be in the vault each time.

**Messages 1.** Energy is 6, so a group needs 4 (reserve 1, group 2,
manifest 1). Regions 0 and 1 are marked before the fail, and their groups
are charged at once (6 to 4 to 2). A clk_nand reset comes before any page
has left. The rewind sends group 0 again and charges it without a check,
leaving 0 where the manifest needs 2 above the reserve. The bench test sets
the energy to exactly two groups and the manifest and resets clk_nand during
the first group. ENERGY_LEFT must stay at or above RESERVE plus
PROGRAM_COST until the manifest starts, and the manifest must say
truncated.

**Messages 2.** With the re-check of messages 1 in place, energy is 6 and
only region 0 is marked. Group 0 (sequence 0 on channel 0 and 1 on channel
1) is charged to 4, the walker finishes, and the manifest (sequence 2,
two pages, complete) starts at once and is charged to 3. Channel 0 puts page
0 and the manifest on the flash, then a clk_nand reset drops page 1 before
its ``page_sent`` is seen. The re-sent group fails its check, and the vault
closes with a new manifest of no pages. The flash now holds two manifests,
and the one with the higher sequence number counts a page that is not
there. The bench test holds ``ch_tx_ready`` low on one channel at the end of
a vault and resets clk_nand before it rises. Every manifest page on the
streams must then carry the same counts.

**Messages 3.** SEQ_BASE is just below the wrap (2^32 - 1 in the design,
15 in the model). Two regions give pages 2^32 - 1 and 1 on channel 1 and
0 and 2 on channel 0, and the manifest 3 on channel 1. Restore loses page
2^32 - 1 and receives page 1 while it expects 2^32 - 1. The unsigned
comparison finds 1 below 2^32 - 1, takes it for a repeated page and
discards it, although restore needs it two pages later. On a flash with no
fault at all the same comparison fails too: a reset repeats page 2^32 - 1
on channel 1 after page 2^32 - 1 itself, and when restore expects page 1 it
meets the repeat, finds it above 1 and stops with a sequence error. The
bench test vaults with SEQ_BASE = 0xFFFFFFFF and a clk_nand reset during the
first group, and the restore of those streams must complete. A second
restore, of a vault without the reset and with page 0xFFFFFFFF withheld,
must stop with cause 3 at page 0xFFFFFFFF.

**Messages 4.** Energy is 3, so no group fits. Region 0 is marked before
the filter fires, and the tracker answers the drain at once while the mark
is still in the pipeline. The walker reads word 0 before the mark lands,
and the vault closes as complete with no data page, without region 0.
The bench test of pipeline 6 covers it.

**Messages 5.** Energy is 3, so the vault closes at once with a manifest of
no pages. The channel reports ``page_sent`` as soon as the manifest enters
its FIFO, and vault control reaches VAULT_DONE while the manifest's last
beat is still on the stream, so a reset then would lose it with no rewind.
The bench test holds ``ch_tx_ready`` low at the end of a vault. The
VAULT_DONE interrupt must not come before the manifest's last beat has
moved.
