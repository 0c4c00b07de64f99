=============================
Vault engine: interface
=============================

The vault engine keeps a directory of the 32 KiB regions of a 2 GiB
battery-backed DRAM area that the host has written. When power fails it reads
the dirty regions from the DRAM over a 1:1 DFI port, checks them with SEC-DED,
frames them as 2 KiB pages with a header, a trailer and a CRC-32, and sends
the pages to four flash channels, until the hold-up energy set over AXI4-Lite
runs down to its reserve. A manifest page closes every vault. Restore takes
pages back from the channels in sequence order and writes them to the DRAM.

This document gives what is seen at the ports and registers of
``vault_engine`` with ``NUM_CHANNELS`` = 4. Cycle counts are of the clock
named. Edges are rising edges unless stated otherwise. Where this document
leaves a latency or an order open, a testbench must accept any value or order.

Ports
=====

Budgets are counted as follows. An input budget gives when the input arrives
after the clock edge. An output budget is the time that the receiver needs
before the next clock edge, so the block must make the output valid that long
before it. The DFI budgets are counted from the clock edge at the block's
``clk_core`` pin. All other budgets are counted from the mean arrival of the
clock at the block's own port registers.

Clocks and resets
-----------------

================  ====  =====  ==========  ==================================================
port              dir   width  edge        meaning
================  ====  =====  ==========  ==================================================
``clk_core``      in    1      north       75 MHz (13.333 ns): DFI, tracker, datapath, framers
``rst_core_n``    in    1      north       clk_core domain reset, low active, asynchronous
``clk_ctl``       in    1      west        37.5 MHz (26.666 ns), 2:1 and edge-aligned to clk_core
``rst_ctl_n``     in    1      west        clk_ctl domain reset, low active, asynchronous
``clk_nand``      in    1      south       100 MHz (10 ns) or 133 MHz (7.5 ns), asynchronous
``rst_nand_n``    in    1      south       clk_nand domain reset, low active, asynchronous
================  ====  =====  ==========  ==================================================

The block comes in two speed grades, which differ only in ``clk_nand``:
10 ns at grade 1 and 7.5 ns at grade 2, where the flash channels run at the
next NV-DDR2 timing mode. Every rule below holds at both. The stream
budgets scale with the period (Channel streams), and every other figure is
the same.

DFI
---

Every DFI output comes straight from a flop. Outputs must be valid 8.7 ns
before the next ``clk_core`` edge at the block pin and held 0.3 ns after it.
The PHY drives ``dfi_rddata`` and ``dfi_rddata_valid`` 1.5 ns to 8.7 ns after
the edge.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 8 12 47

   * - port
     - dir
     - width
     - clock
     - budget (ns)
     - meaning
   * - ``dfi_address``
     - out
     - 18
     - clk_core
     - 8.7 / -0.3
     - row, column or mode-register opcode, and the command bits [16:14]
   * - ``dfi_bank``
     - out
     - 2
     - clk_core
     - 8.7 / -0.3
     - bank address
   * - ``dfi_bg``
     - out
     - 2
     - clk_core
     - 8.7 / -0.3
     - bank group
   * - ``dfi_act_n``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - activate command, low active
   * - ``dfi_cs_n``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - chip select, low active
   * - ``dfi_cke``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - clock enable
   * - ``dfi_odt``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - on-die termination, always 0
   * - ``dfi_reset_n``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - DRAM reset, 0 while the clk_core domain is in reset, else 1
   * - ``dfi_wrdata``
     - out
     - 144
     - clk_core
     - 8.7 / -0.3
     - write data, two 72-bit beats ``{check, data}``
   * - ``dfi_wrdata_en``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - write data valid
   * - ``dfi_wrdata_mask``
     - out
     - 18
     - clk_core
     - 8.7 / -0.3
     - write mask, always 0
   * - ``dfi_rddata_en``
     - out
     - 1
     - clk_core
     - 8.7 / -0.3
     - read data expected
   * - ``dfi_rddata``
     - in
     - 144
     - clk_core
     - 1.5 to 8.7
     - read data, two 72-bit beats ``{check, data}``
   * - ``dfi_rddata_valid``
     - in
     - 1
     - clk_core
     - 1.5 to 8.7
     - read data valid

Channel streams
---------------

Channel k uses bits [16k+15:16k] of ``ch_tx_data`` and ``ch_rx_data`` and bit
k of the other ``ch_*`` vectors. All are on ``clk_nand`` and have a budget of
40% of its period in and out: 4.0 ns at grade 1 and 3.0 ns at grade 2.

==================  ====  =====  =========================================================
port                dir   width  meaning
==================  ====  =====  =========================================================
``ch_tx_data``      out   64     page beats towards the channel sequencers
``ch_tx_valid``     out   4      beat valid
``ch_tx_last``      out   4      last beat of a page
``ch_tx_ready``     in    4      the sequencer takes the beat
``ch_rx_data``      in    64     page beats from the channel sequencers (restore)
``ch_rx_valid``     in    4      beat valid
``ch_rx_last``      in    4      last beat of a page
``ch_rx_ready``     out   4      the block takes the beat
==================  ====  =====  =========================================================

Region marks and power fail
---------------------------

=================  ====  =====  ==========  ======  ==============================================
port               dir   width  clock       budget  meaning
=================  ====  =====  ==========  ======  ==============================================
``mark_region``    in    16     clk_core    6.0     number of a region that the host has written
``mark_valid``     in    1      clk_core    6.0     mark present, at most one per cycle
``power_fail``     in    1      none        none    power is failing, asynchronous, level
=================  ====  =====  ==========  ======  ==============================================

AXI4-Lite
---------

All on ``clk_ctl``, with a budget of 13.0 ns in and out. The register map is
given under Registers.

=================  ====  =====  ==============================================
port               dir   width  meaning
=================  ====  =====  ==============================================
``ctl_awaddr``     in    12     write byte address
``ctl_awvalid``    in    1      write address valid
``ctl_awready``    out   1      write address taken
``ctl_wdata``      in    32     write data
``ctl_wstrb``      in    4      byte strobes
``ctl_wvalid``     in    1      write data valid
``ctl_wready``     out   1      write data taken
``ctl_bresp``      out   2      0 OKAY, 2 SLVERR
``ctl_bvalid``     out   1      write response valid
``ctl_bready``     in    1      write response taken
``ctl_araddr``     in    12     read byte address
``ctl_arvalid``    in    1      read address valid
``ctl_arready``    out   1      read address taken
``ctl_rdata``      out   32     read data
``ctl_rresp``      out   2      0 OKAY, 2 SLVERR
``ctl_rvalid``     out   1      read data valid
``ctl_rready``     in    1      read data taken
``ctl_irq``        out   1      interrupt, high while an enabled IRQ bit is set
=================  ====  =====  ==============================================

Test
----

The test pins are on the east edge. They are static in each mode, apart from
the scan data, which are timed on ``clk_shift``, and ``scan_en``, which
follows the rules of Test mode below. In functional mode ``test_mode`` and
``scan_en`` are 0 and the other test inputs are ignored.

=================  ====  =====  =========================================================
port               dir   width  meaning
=================  ====  =====  =========================================================
``clk_shift``      in    1      25 MHz (40 ns) shift clock, also the capture clock of clk_ctl flops
``test_mode``      in    1      0 functional, 1 test
``scan_en``        in    1      1 shift, 0 capture, and 0 when ``test_mode`` is 0
``capture_core``   in    1      clk_core receives the two capture pulses
``capture_nand``   in    1      clk_nand receives the two capture pulses
``scan_in``        in    16     chain inputs
``scan_out``       out   16     chain outputs
=================  ====  =====  =========================================================

Clocks, resets and power fail
=============================

``clk_ctl`` rises with every second ``clk_core`` edge. ``clk_nand`` has no
relation to the other two.

Each reset pin asserts its domain's logic at once, apart from the parts in
the table below, and is released through a two-flop synchronizer on that
domain's clock. The reset of a domain ends on the second edge of its clock
after the pin rises. The first transfer that the domain can accept is on
the next edge. A mark is therefore accepted from the third ``clk_core`` edge
after ``rst_core_n`` rises. The AXI ready outputs come
from flops that rise at that third ``clk_ctl`` edge after ``rst_ctl_n``
rises, so the first AXI handshake completes at the fourth. A port
that takes transfers keeps its ready low, and a port that gives them keeps
its valid low, while the logic behind it is in reset.

.. list-table:: Parts that take a reset at a clock edge
   :header-rows: 1
   :widths: 14 52 34

   * - pin
     - part
     - cleared at
   * - ``rst_ctl_n``
     - CONTROL.ARM, CLEAR and RESTORE as the clk_core domain sees them
     - the third ``clk_ctl`` edge after the fall
   * -
     - ENERGY, RESERVE, LINE_COST, PROGRAM_COST, SEQ_BASE, RESTORE_FIRST,
       RESTORE_COUNT and RESTORE_TIMEOUT
     - the fourth ``clk_ctl`` edge after the fall
   * - ``rst_nand_n``
     - the clk_core halves of the channels, the framers and vault control
     - the third ``clk_core`` edge after the fall
   * - ``rst_core_n``
     - the tracker's pipeline and the directory clear's sweep
     - the first ``clk_core`` edge after the fall

The pins are asynchronous, so a fall close to a clock edge can be taken one
edge later than the table gives, and every cycle count below then grows by
one.

Until ARM clears, a vault can still start. It then takes the configuration
as written, since the configuration clears one ``clk_ctl`` edge later.

Until vault control takes a ``rst_nand_n`` fall, restore goes on writing the
pages that it holds. Counting the ``clk_core`` cycle in which the pin falls
as cycle 0, WRITEs of those pages can come up to cycle 5, each with its own
line's data, so their data cycles end in cycle 10 at the latest. A page
counts as written when its last WRITE came in cycle -3 or earlier. Every
other page being received, held or written is dropped, also when all its
lines reach the DRAM (see Restore).

A mark's directory write that is under way when ``rst_core_n`` falls is made
whole or not at all, and so is a write of the directory clear.

Every reset pin must be held low for at least 8 ``clk_core`` periods
(106.7 ns), which is 4 ``clk_ctl`` periods and covers two edges of the
slowest functional clock at every synchronizer. The pins can be asserted and
released in any order and at any time relative to each other.

Each half of every channel FIFO is reset by either ``rst_core_n`` or
``rst_nand_n``, so a reset of either domain empties both directions of every
channel.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - pin
     - cleared
     - kept
   * - ``rst_core_n``
     - Tracker pipeline and its mark cut-off, walker, vault and restore state (a vault, restore
       or directory clear in progress is abandoned and the state is IDLE afterwards), budget,
       DFI sequencer, datapath, framers, both halves of every channel FIFO.
       Core status values read 0. Marks offered during the reset are lost,
       and so are events and counter increments whose report has not yet
       been taken (Reports from the core).
       CONTROL.CLEAR and CONTROL.RESTORE whose write takes effect at or
       before the ``clk_core`` edge at which the reset ends are dropped.
       STATUS.CORE_IN_RESET is read through a two-flop synchronizer on
       ``clk_ctl``. A read whose address is taken at the third ``clk_ctl``
       edge after the pin falls, or later, reads it as 1. It reads 0 again
       from the fourth ``clk_ctl`` edge after the pin rises, or the fifth
       when the first ``clk_ctl`` edge after the rise is the first
       ``clk_core`` edge after it.
       ``dfi_reset_n`` and ``dfi_cke`` are 0 and ``dfi_cs_n`` is 1.
     - Directory contents (the SRAMs have no reset), every register held in
       the clk_ctl domain (configuration, CONTROL.ARM, IRQ_STATUS, IRQ_ENABLE,
       counters).
   * - ``rst_ctl_n``
     - Every register to its reset value, ARM, the commands and the
       configuration at the edges given above. All AXI ready and valid outputs
       and ``ctl_irq`` are low. Counter increments and IRQ events that occur
       during the reset are lost.
     - The clk_core and clk_nand logic. A vault or restore in progress goes
       on with the configuration that it took at its start. Marks are
       handled as without the reset. A CLEAR or RESTORE is taken by the
       clk_core domain at the first ``clk_core`` edge after its write takes
       effect, also when ``rst_ctl_n`` falls between the two edges. A
       ``rst_ctl_n`` fall before its write takes effect drops it.
   * - ``rst_nand_n``
     - The clk_nand logic and both halves of every channel FIFO, the clk_core
       halves at the edge given above.
       ``ch_tx_valid`` and ``ch_rx_ready`` are low. The page in flight on
       each channel is dropped, and each stream starts again at a page
       boundary. During a vault the pages are sent again (see Vault,
       A clk_nand reset during a vault). During restore see Restore.
     - Directory, registers, DRAM state.

The core status values are STATUS bits [5:0] and [11:7], ENERGY_LEFT,
PAGES_WRITTEN, FIRST_SEQ, LAST_SEQ and RESTORE_PAGE.

Note that a reset of the clk_core domain during a vault or restore drops CKE
without a self-refresh entry and drives ``dfi_reset_n`` low, so the DRAM
contents are not kept.

Power fail
----------

``power_fail`` is synchronized into ``clk_core`` by two flops and then
filtered. The filter output rises at the end of the 16th consecutive
``clk_core`` cycle in which the synchronizer output is high, and falls one
cycle after the synchronizer output falls. A pulse shorter than 15
``clk_core`` periods (200 ns) is therefore always ignored, and one longer
than 17 periods (226.7 ns) always counts. Between the two the outcome depends
on where the clock edges fall. An ignored pulse changes no state.
STATUS.POWER_FAIL shows the filter output. We call the edge at which the
filter output rises the filter edge.

The filter output starts a vault as a level. A vault starts in any
``clk_core`` cycle in which the filter output is high, CONTROL.ARM is 1 and
the state is IDLE, VAULT_DONE, RESTORE_DONE or RESTORE_ERROR, and the state
is VAULT_WAIT from the next edge, the start edge. When the rise of the filter
output starts the vault, the start edge is the one after the filter edge.
A vault therefore also starts when software sets ARM while the filter output
is high, or when a restore ends with both high. Starting clears CONTROL.ARM.

In CLEARING a high filter output stops the clear, whether ARM is set or not
(see Directory clear), and the vault then starts if ARM is 1. A vault never
starts in RESTORING or while a vault runs. Once started, a vault runs to its
manifest whatever ``power_fail`` does afterwards.

Region marks and the directory
==============================

The directory holds one bit per region in four 512 x 32 SRAMs, 65,536 bits in
all. Region ``r`` (``mark_region``) is bit ``r[4:0]`` of word ``r[13:5]`` of
directory RAM ``r[15:14]``. A directory word ``w`` of RAM ``m`` so holds the
regions ``32 * (512 * m + w)`` to ``32 * (512 * m + w) + 31``.

A mark is accepted on every ``clk_core`` edge at which ``mark_valid`` is high
and the clk_core domain is out of reset. There is no back-pressure. Until a
vault's walker starts, no mark is dropped, in any state. From then on every
mark is dropped (see Marks and the vault). The tracker sets the mark's bit
with a read-modify-write of its word:

========  ======================================================================
edge      step
========  ======================================================================
1         the mark is registered at the pin
2         the port-1 read address is registered in the SRAM
3         the read data, valid after the falling edge, is registered and merged
4         the merged word is registered on port 0 and written at the next falling edge
========  ======================================================================

Mark-to-directory is four cycles: a read issued at edge 5 or later sees the
bit.

The data that a mark reads can miss the last two writes on port 0, which
are still in flight. The tracker therefore keeps those two writes, whatever
their source: a mark's merged word, or a clear sweep's zero, which counts as
a write to every RAM. When one of them is to the mark's RAM and word, the
merge takes the newer such write in place of the SRAM data. This also covers
a port-1 read that meets a port-0 write of the same address in the same
cycle. Two or more marks to one word in consecutive cycles therefore leave
all their bits set, and marks to one bit leave that bit set.

MARK_COUNT counts every accepted mark, repeats and dropped marks included.

Walker
------

The walker reads the four RAMs in order, RAM 0 word 0 to RAM 3 word 511, on
port 1, so regions come out in ascending order. It starts at the second
edge after the start edge, and its first read is registered at the third.
It does not wait for the tracker to empty.

Outside a vault the tracker comes first on port 1. The walker waits in every
cycle in which the tracker reads that RAM, and in every cycle in which port 0
of that RAM writes the word that the walker is about to read. From the
walker's start the tracker no longer touches the directory, so the walker is
never held during a vault and reads one word per cycle, apart from the
waits and re-reads of its own encoder.

The walker does not change the directory.

Marks and the vault
-------------------

The cut-off is the edge at which the walker starts. At that edge the tracker
drops the marks still in its pipeline, and from it until the walker's scan
is done it drops every mark at the pin. A dropped mark is counted in
MARK_COUNT but never written to the directory, so it is neither dumped in
this vault nor kept for a later one. From the edge after the scan is done,
or after the walker is stopped because the budget closes the vault, the
tracker records marks again, for the next vault.

Edges are counted from edge 0, the first ``clk_core`` edge at which the
power-fail synchronizer samples ``power_fail`` high. With CONTROL.ARM set and
the state IDLE, VAULT_DONE, RESTORE_DONE or RESTORE_ERROR, the vault then
follows a fixed schedule:

=====  ==================================================================
edge   event
=====  ==================================================================
1      the synchronizer output is high
17     filter edge, the filter output rises
18     start edge, the state is VAULT_WAIT
19     the state is VAULTING
20     the walker starts (cut-off), the last mark write lands on port 0
21     the walker's first read (RAM 0 word 0) is registered
=====  ==================================================================

===========================================  ======================================
mark registered at the pin at edge           outcome
===========================================  ======================================
17 (the filter edge) or earlier              written and dumped in this vault
18 (the start edge) or later, in the scan    dropped
after the walker's scan is done or stopped   written, dumped in the next vault
===========================================  ======================================

Every mark up to the filter edge is written by edge 20, so the four-cycle
mark-to-directory latency holds for all of them. The marks at edges 18 and
19 are still in the pipeline at the cut-off and are dropped with it, so no
mark is free between the two rows. Edge 0 can be the first or the second
edge after the rise at the pin, depending on where the rise falls against
the clock, so a mark registered at an edge no later than 17 ``clk_core``
periods after the rise is always dumped.

In other cases the same rule holds relative to the start edge: every mark
registered before the start edge is dumped, and every mark from it on is
dropped. This covers a vault that starts after a clear stopped by the power
fail, and one that starts when software sets ARM while the filter output is
high.

The scan of all 2,048 directory words takes about 2,100 cycles, so marks
are dropped for about 28 us of a vault. The host cannot write the DRAM
while the vault holds the DFI port, so a mark in that time can only come
from a write that the command-bus monitor saw before the power failed and
reported late.

Directory clear
---------------

CONTROL.CLEAR starts a clear when the state is IDLE, VAULT_DONE, RESTORE_DONE
or RESTORE_ERROR, and is dropped in any other state. The state is CLEARING
while the sweep runs. The sweep writes zero to word ``p`` of all four RAMs at
once on port 0, for ``p`` = 0 to 511, one index per cycle. Tracker writes come
first on port 0, and the sweep waits in any cycle in which one of them
writes. Undisturbed, the clear takes 512 cycles.

When a mark's write lands on a word whose index is ``p`` or above (a word that
the sweep has not yet cleared, in any RAM), the sweep stops at once. The
comparison is made in the cycle in which the mark's write is on port 0, and
the sweep issues no write after it. STATUS.CLEAR_ABORTED is set and the
words from ``p`` on keep their contents.
A mark whose write is registered on port 0 at or after the edge at which the
clear is taken, on a word that the sweep has not yet cleared, stops the
sweep. The clear is taken at the edge from which STATE reads CLEARING.
A mark on a word that is already cleared is kept and does not stop the
sweep. When the sweep ends, either way, IRQ_STATUS.CLEAR_DONE is set and the
state returns to IDLE. STATUS.CLEAR_ABORTED is 0 after a clear that
completes.

A clear that stops leaves more bits set than a completed one, never fewer, so
the next vault dumps a superset of the regions written. A repeated clear
would erase the mark that stopped the first one. Software should therefore
repeat a clear only while the host writes nothing to the persistent area.

A mark whose read of its word comes before the sweep clears that word, and
whose write lands after, merges its bit into the sweep's zero, taken from
the bypass, and not into the old contents. The sweep has passed that word,
so it does not stop.

A filtered power fail during a clear stops the sweep, whether CONTROL.ARM is
set or not. STATUS.CLEAR_ABORTED and IRQ_STATUS.CLEAR_DONE are set as for a
mark, the state returns to IDLE, and the vault then starts if ARM is 1.

Vault
=====

The vault states, read in STATUS.STATE, are:

=====  ================  ==============================================================
code   state             meaning
=====  ================  ==============================================================
0      IDLE              after reset, after a clear
1      CLEARING          directory clear in progress
2      VAULT_WAIT        vault started, for the cycle after the start edge
3      VAULTING          walker and data pages, DRAM entry at first
4      CLOSING           manifest page
5      VAULT_DONE        vault finished, DRAM put into self-refresh
6      RESTORING         restore in progress
7      RESTORE_DONE      restore finished, DRAM put into self-refresh
8      RESTORE_ERROR     restore stopped on an error, DRAM put into self-refresh
=====  ================  ==============================================================

At its start the vault takes ENERGY, RESERVE, LINE_COST, PROGRAM_COST and
SEQ_BASE. Writes to them during the vault act on the next one. The DFI entry
sequence runs (see DFI), and the walker queues the dirty regions in ascending
order.

Every dirty region is dumped as 16 data pages, ``page_in_region`` 0 to 15, of
32 lines of 64 bytes. The pages of a region go in four groups of four
consecutive pages (``page_in_region`` 4g to 4g+3). The first data page of a
vault has sequence number SEQ_BASE and each later page, the manifest included,
takes the next number (modulo 2^32). Page ``s`` goes to channel ``s mod 4``.
Before each group the budget is checked. The vault closes when a check fails,
or when the walker has finished and every group has been issued.

Closing sends a manifest page with the next sequence number. The manifest
starts only after every data page of the vault has been sent whole, that is
after the last beat of each has moved on its channel. When it starts,
PAGES_WRITTEN, FIRST_SEQ, LAST_SEQ and STATUS.MANIFEST_COMPLETE take the
manifest's values. After the manifest's own last beat has moved, the state
becomes VAULT_DONE, IRQ_STATUS.VAULT_DONE is set and the DRAM exit sequence
starts (see DFI, Entry and exit).

A vault with no dirty region, or whose first check fails, sends only the
manifest, with zero data pages.

Budget
------

All budget arithmetic is unsigned and 40 bits wide, so nothing wraps. With
``G`` = 4 pages per group::

    group_cost = G * (32 * LINE_COST + PROGRAM_COST)
    need       = RESERVE + group_cost + PROGRAM_COST

ENERGY_LEFT is set to ENERGY when the vault starts. A group passes its check
when ENERGY_LEFT >= need (exactly at the threshold passes), and its whole
cost is then taken from ENERGY_LEFT at once. When the check fails, the vault
closes with a truncated manifest. When the manifest starts, PROGRAM_COST is
taken from ENERGY_LEFT, stopping at zero. ENERGY_LEFT keeps its value after
the vault.

For example, with ENERGY 300, RESERVE 50, LINE_COST 1 and PROGRAM_COST 100,
the first check needs 678 and fails, so the vault writes a manifest with zero
pages and ENERGY_LEFT ends at 200.

A clk_nand reset during a vault
-------------------------------

A ``rst_nand_n`` pulse during VAULT_WAIT, VAULTING or CLOSING drops the
pages in flight on every channel. No page is opened while any channel is in
reset. The vault then goes back to the oldest group of which not all four
pages were sent whole since that group was last issued, reads that group
again from the DRAM and sends all its pages again with the same sequence
numbers, followed by every later group. Each group sent again passes the
budget check again like a new group and is charged again. A check that fails
there closes the vault with a truncated manifest that counts only the groups
before it. Pages of a group that were sent whole before the reset can
therefore appear twice on flash. If all data pages were sent, only the
manifest is sent again, with its own sequence number, and PROGRAM_COST is
taken again, stopping at zero. Lines read again count again in
CORRECTED_COUNT and UNCORRECTABLE_COUNT.

The block learns that a page was sent whole some cycles after its last beat
has moved. A group whose pages all finished at least 8 ``clk_core`` periods
(106.7 ns) before ``rst_nand_n`` falls is not sent again, and a group whose
last page finished later may be. This holds for every reset of at least the
minimum length, whatever the vault is doing when it comes.

After such a truncated close, the manifest's sequence number can equal that
of a data page that reached the flash before the reset on the same channel.
Restore never reads that data page, and software takes the last page of kind
manifest on each channel as the manifest.

On each channel the sequence numbers rise strictly, apart from the pages
sent again after such a reset.

Pages and streams
=================

A page is 517 words of 32 bits, sent as 1,034 beats of 16 bits. Each word
goes as its bits [15:0] first and then its bits [31:16]. ``ch_tx_last`` is
high on the last beat (the high half of the CRC word) and low on all others.

==========  =========================  ===========================================
word        name                       content
==========  =========================  ===========================================
0           header 0                   [15:0] 0x5644, [23:16] kind (0x01 data,
                                       0x02 manifest), [31:24] flags
1           header 1                   data: [15:0] region, [19:16]
                                       page_in_region, [31:20] 0. Manifest: 0
2           header 2                   sequence number
3 to 514    data words 0 to 511        line ``j`` (0 to 31) in data words 16j to
                                       16j+15
515         trailer                    bit ``j`` set when line ``j`` held an
                                       uncorrectable word. Manifest: 0
516         CRC                        CRC-32 of words 0 to 515
==========  =========================  ===========================================

The flags of a data page are 0. In a manifest, flag bit 0 is 1 when the vault
completed and 0 when the budget truncated it.

Data word ``i`` of a line holds the line's bytes ``4i`` to ``4i+3``, the lowest
byte in bits [7:0]. A line's bytes are those of the DRAM line at the page's
address (see DFI, Address map), after SEC-DED correction.

The manifest's data words are:

======  ===================================================================
word    content
======  ===================================================================
0       number of data pages written in this vault (``pages``)
1       first data sequence number: SEQ_BASE
2       last data sequence number: SEQ_BASE + pages - 1 (modulo 2^32),
        which is SEQ_BASE - 1 when no data page was written
3       bit 0 complete, bit 1 truncated by the budget
4-511   0
======  ===================================================================

The manifest's own sequence number is SEQ_BASE + pages.

Stream handshake
----------------

A beat moves at a ``clk_nand`` edge at which valid and ready are both high.
Once valid is high it stays high, with the same data and last, until the beat
moves. After a reset, the first beat that the block offers on ``ch_tx`` is
the first beat of a page. On ``ch_rx`` the source must follow the same rules.

Each channel streams its pages back to back. The throughput figure is the
number of DRAM data bytes in data pages on all channels, divided by the time
from the first to the last data beat, measured with every ``ch_tx_ready``
held high over at least 16 pages per channel. It must reach 197.5 MB/s per
channel with ``clk_nand`` at 10 ns (speed grade 1) and 263.5 MB/s at 7.5 ns
(speed grade 2). In steady state either allows at most two idle beats
between the pages of a channel. The block sends none. With ready high, the first beat
of each page follows the last beat of the page before in the next
``clk_nand`` cycle.

CRC-32
------

The CRC is the one of IEEE 802.3 and zlib: polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF. It is taken over the bytes
of words 0 to 515, each word's lowest byte first, and sent as word 516. For
reference, the CRC of the ASCII bytes ``123456789`` is 0xCBF43926.

DFI
===

The port is 1:1: one DFI cycle per ``clk_core`` cycle, one command per cycle,
to a DDR4 DRAM in DLL-off mode with BL8. Cycle numbers below are of the
``clk_core`` edges at which the block's DFI outputs change.

Commands
--------

Commands are coded on ``dfi_cs_n``, ``dfi_act_n`` and ``dfi_address[16]``
(RAS_n), ``[15]`` (CAS_n) and ``[14]`` (WE_n). Address bits that a command does
not use are 0.

=========  =====  =====  ====  ====  ====  =================================================
command    cs_n   act_n  A16   A15   A14   other fields
=========  =====  =====  ====  ====  ====  =================================================
DES        1      any    any   any   any   none
NOP        0      1      1     1     1     none
ACT        0      0      row   row   row   ``address[13:0]`` row, bank, bg
READ       0      1      1     0     1     ``address[9:0]`` column, A10 0, A12 1, bank, bg
WRITE      0      1      1     0     0     as READ
PRE        0      1      0     1     0     A10 0, bank, bg
PREA       0      1      0     1     0     A10 1
REF        0      1      0     0     1     ``dfi_cke`` high
SRE        0      1      0     0     1     ``dfi_cke`` goes low in the same cycle
MRS        0      1      0     0     0     ``{dfi_bg[0], dfi_bank}`` register, ``address[13:0]`` opcode
=========  =====  =====  ====  ====  ====  =================================================

For ACT, bits A16 to A14 carry row bits 16 to 14, which are 0 for every row
that the block opens. ``dfi_odt`` and ``dfi_wrdata_mask`` are always 0. The
block drives DES in every cycle without a command and never issues NOP.
``dfi_cke`` is 0 in reset and from the SRE that ends a vault or restore
until the next entry sequence. A clear taken while that exit runs does not
wait for it, so ``dfi_cke`` can still be high early in CLEARING and in the
IDLE that a stopped clear leaves.

Address map
-----------

Line ``j`` (0 to 31) of page ``p`` (0 to 15) of region ``r`` is at:

==========  =====================================
field       value
==========  =====================================
bank group  ``p[1:0]``
bank        ``p[3:2]``
row         ``{4'b0, r[15:2]}`` (14 bits)
column      ``{r[1:0], j[4:0], 3'b000}`` (10 bits)
==========  =====================================

The four pages of a group therefore lie in the four bank groups, in one bank
and one row.

Timing
------

The DRAM is a DDR4 SDRAM of 8 Gb density in the x8 organization (four bank
groups of four banks, 1 KB page), speed bin DDR4-2400U (CL-tRCD-tRP
18-18-18), run in DLL-off mode at a case temperature of 0 to 85 °C. The
figures are those of the JEDEC standard JESD79-4, DDR4 SDRAM, for this part:
tRFC and tREFI from its section "Refresh Command" (refresh parameters by
device density), tRCD, tRP and tRAS from "Speed Bin Tables", the other
spacings from "Timing Parameters by Speed Grade", and CL, CWL and tCK from
"DLL-off Mode". 2400U is the slowest bin of DDR4-2400, and the x4
organization has no larger minimum, so a part of a faster 2400 bin or of
width x4 meets every count too. A part of 16 Gb needs a longer tRFC and tXS.

A minimum given as an nCK term and a nanosecond term is the greater of the
two, so at tCK = 13.333 ns it takes max(n, ceil(t / 13.333)) cycles.
Cycles are counted between the ``clk_core`` edges at which the block's DFI
outputs change. The PHY passes every command with the same latency, so the
DRAM sees the same spacing. Each is a minimum, apart from tREFI, which is a
maximum. "Same bank" means the same bank group and bank, and the end of a
write burst is CWL + 4 = 13 cycles after its WRITE.

.. list-table:: DDR4 spacings in DLL-off mode at 13.333 ns
   :header-rows: 1
   :widths: 9 30 25 16 8 12

   * - name
     - from, to
     - standard
     - part
     - cycles
     - block
   * - tXS
     - ``dfi_cke`` rising, first command other than DES
     - tRFC1 + 10 ns
     - 360 ns
     - 28
     - 28
   * - tMRD
     - MRS, next MRS
     - 8 nCK
     - 8 nCK
     - 8
     - 8
   * - tMOD
     - last MRS, first command other than DES or MRS
     - max(24 nCK, 15 ns)
     - 24 nCK, 15 ns
     - 24
     - 24
   * - tRCD
     - ACT, READ or WRITE in the same bank
     - speed bin
     - 15 ns
     - 2
     - 2
   * - tRP
     - PRE or PREA, ACT or REF in a bank that it closed
     - speed bin
     - 15 ns
     - 2
     - 2
   * - tRAS
     - ACT, PRE of the same bank
     - speed bin, at most 9 x tREFI
     - 32 ns
     - 3
     - 3
   * - tRC
     - ACT, ACT in the same bank
     - tRAS + tRP
     - 47 ns
     - 4
     - 5 (tRAS + tRP)
   * - tRRD_S
     - ACT, ACT in another bank group
     - max(4 nCK, t) by page size and bin
     - 4 nCK, 3.3 ns
     - 4
     - 4
   * - tRRD_L
     - ACT, ACT in the same bank group
     - max(4 nCK, t) by page size and bin
     - 4 nCK, 4.9 ns
     - 4
     - 4
   * - tFAW
     - any ACT, the fourth ACT after it
     - max(n, t) by page size and bin
     - 20 nCK, 21 ns
     - 20
     - 20
   * - tCCD_S
     - READ or WRITE, READ or WRITE in another bank group
     - 4 nCK
     - 4 nCK
     - 4
     - 4
   * - tCCD_L
     - READ or WRITE, READ or WRITE in the same bank group
     - max(5 nCK, t) by bin
     - 5 nCK, 5 ns
     - 5
     - 5
   * - tWTR_S
     - end of a write burst, READ in another bank group
     - max(2 nCK, 2.5 ns)
     - 2 nCK, 2.5 ns
     - 2, so WRITE to READ 15
     - 17
   * - tWTR_L
     - end of a write burst, READ in the same bank group
     - max(4 nCK, 7.5 ns)
     - 4 nCK, 7.5 ns
     - 4, so WRITE to READ 17
     - 17
   * - tWR
     - end of a write burst, PRE of that bank
     - 15 ns
     - 15 ns
     - 2, so WRITE to PRE 15
     - 15
   * - tRTP
     - READ, PRE of that bank
     - max(4 nCK, 7.5 ns)
     - 4 nCK, 7.5 ns
     - 4
     - 4
   * - tRTW
     - READ, WRITE
     - RL + 4 - WL + 2 nCK
     - 7 nCK
     - 7
     - 20
   * - tRFC
     - REF, next command other than DES
     - tRFC1 by density
     - 350 ns
     - 27
     - 27
   * - tCKE
     - ``dfi_cke`` change, its next change
     - max(3 nCK, 5 ns)
     - 3 nCK, 5 ns
     - 3
     - 4 low, a whole vault high
   * - tCKESR
     - SRE, ``dfi_cke`` rising
     - tCKE + 1 nCK
     - 4 nCK
     - 4
     - 4
   * - tCKSRE
     - SRE, the DRAM clock stopping
     - max(5 nCK, 10 ns)
     - 5 nCK, 10 ns
     - 5
     - never stops
   * - tCKSRX
     - the DRAM clock running, ``dfi_cke`` rising
     - max(5 nCK, 10 ns)
     - 5 nCK, 10 ns
     - 5
     - see below
   * - tREFI
     - ``dfi_cke`` rising or REF, next REF (at most)
     - by case temperature
     - 7.8 us at 0 to 85 °C
     - 585
     - 560 plus the access under way

The block's WRITE to READ count of 17 covers both tWTR terms. Its READ to
WRITE count of 20 and its ACT to ACT count of 5 in one bank exceed their
minimums. A vault only reads and a restore only writes, so neither WRITE to
READ nor READ to WRITE occurs in operation.

.. list-table:: DDR4 values and rules in DLL-off mode
   :header-rows: 1
   :widths: 22 42 36

   * - item
     - standard
     - block
   * - tCK in DLL-off mode
     - 8 ns or more, no maximum but tREFI
     - 13.333 ns
   * - CL (MR0 A6:A4, A2)
     - DLL-off mode need only support CL 10
     - CL 10, MR0 opcode 0x0004
   * - CWL (MR2 A5:A3)
     - DLL-off mode need only support CWL 9
     - CWL 9, MR2 opcode 0x0000
   * - DLL (MR1 A0)
     - 0 for DLL-off mode
     - MR1 opcode 0x0000
   * - burst length (MR0 A1:A0)
     - 00 for a fixed BL8
     - 00
   * - WR and RTP for auto-precharge (MR0 A13, A11:A9)
     - WR at least tWR in nCK, RTP at least tRTP
     - WR 10, RTP 5, unused since the block never auto-precharges
   * - additive latency, termination, write CRC (MR1, MR2)
     - off
     - off, with ``dfi_odt`` 0
   * - self-refresh mode (MR2 A7:A6)
     - manual, normal range, for 0 to 85 °C
     - 00
   * - MR3 to MR6
     - geardown, MPR, fine-granularity refresh, command address latency,
       parity, preamble and tCCD_L settings
     - not written, must hold their off or 1x settings and tCCD_L of 5 nCK
       or less
   * - self-refresh exit with a clock change
     - the DLL is turned off by MR1 before SRE, and after SRX and tXS the
       mode registers are set and tMOD passes before the next command
     - the DRAM must enter the self-refresh that a vault or restore leaves
       with its DLL off, and the block then writes MR1, MR0 and MR2 after tXS
       and waits tMOD

The block never stops the DRAM clock. The PHY must keep it running for
tCKSRE after each SRE, and for tCKSRX before ``dfi_cke`` rises. An SRE can be
followed by a core reset, which holds ``dfi_cke`` low for at least 8 cycles
(Clocks, resets and power fail), so tCKESR holds across it.

Every bank is precharged when REF or SRE is issued, so a REF or SRE comes
tRP or more after the PRE or PREA that closed the last open bank. While
``dfi_cke`` is high the block issues REF often enough to keep tREFI.

Entry and exit
--------------

Both vault and restore begin with the same entry sequence:

1. ``dfi_cke`` rises (the DRAM leaves self-refresh).
2. After tXS, MRS to MR1 with opcode 0x0000 (DLL off).
3. After tMRD, MRS to MR0 with opcode 0x0004 (BL8, CAS latency 10).
4. After tMRD, MRS to MR2 with opcode 0x0000.
5. The first ACT comes tMOD or more after the last MRS.

The exit sequence starts when the state becomes VAULT_DONE, RESTORE_DONE or
RESTORE_ERROR. A refresh that is due or under way is finished first. The
block then issues PREA, once tRAS, tRTP, tWR and tRFC allow, and SRE tRP or
more after it. ``dfi_cke`` falls with the SRE, at most 40 ``clk_core`` cycles
after the state changes.

Reads
-----

A READ at cycle ``t`` has ``dfi_rddata_en`` high in cycles ``t+2`` to ``t+5``.
The PHY returns four cycles of ``dfi_rddata_valid`` for each READ, in the
order of the READs. The four cycles of one line are consecutive, and lines
can be separated by any gap. The first valid cycle of a line comes 2 to 12
cycles after its first ``dfi_rddata_en`` cycle, and this latency can differ
from one READ to the next. The PHY must not raise
``dfi_rddata_valid`` for a READ that was not issued, nor, after a clk_core
reset, for a READ issued before it.

In the ``c``-th valid cycle of a line (``c`` = 0 to 3), ``dfi_rddata[71:0]``
holds line word ``2c`` and ``dfi_rddata[143:72]`` line word ``2c+1``. Each
72-bit beat is ``{check[7:0], data[63:0]}``. Line word ``w`` holds the line's
bytes ``8w`` to ``8w+7``, the lowest byte in data bits [7:0].

The block issues at most one READ every four cycles, and consecutive READs
go to different bank groups, apart from the first READ of a group read again
after a clk_nand reset, which comes tCCD_L or more after the READ before it.
It reads line ``j`` of each of the group's open pages in turn, then line
``j+1``, so the READs of one page are at least 16 cycles apart.

Writes
------

A WRITE at cycle ``t`` has ``dfi_wrdata_en`` high in cycles ``t+2`` to ``t+5``,
with ``dfi_wrdata`` valid in the same cycles, arranged like the read data.
The value of ``dfi_wrdata`` outside those cycles is not specified.

SEC-DED
=======

Each 64-bit DRAM word carries 8 check bits of a (72,64) code with odd-weight
columns. The column code of data bit ``d`` is the ``d``-th 8-bit value of
Hamming weight 3 in increasing order for ``d`` < 56, and the ``(d-56)``-th
value of weight 5 in increasing order for ``d`` = 56 to 63:

=====  =======================================
bits   column codes (hexadecimal)
=====  =======================================
0-7    07 0B 0D 0E 13 15 16 19
8-15   1A 1C 23 25 26 29 2A 2C
16-23  31 32 34 38 43 45 46 49
24-31  4A 4C 51 52 54 58 61 62
32-39  64 68 70 83 85 86 89 8A
40-47  8C 91 92 94 98 A1 A2 A4
48-55  A8 B0 C1 C2 C4 C8 D0 E0
56-63  1F 2F 37 3B 3D 3E 4F 57
=====  =======================================

Check bit ``c`` is the XOR of the data bits whose column code has bit ``c``
set. On a read, the syndrome is the stored check XOR the check computed from
the data read:

- 0: the word is clean.
- Equal to the column code of data bit ``d``: bit ``d`` is flipped back, and the
  word counts as corrected.
- Weight 1: a check bit was flipped, the data is clean, and the word counts
  as corrected.
- Anything else: the word is uncorrectable. Its data is passed on as read,
  and its line's bit is set in the page trailer.

CORRECTED_COUNT and UNCORRECTABLE_COUNT count words, one per 72-bit beat.

On a restore write the check bits are computed from the data. Every word of a
line whose trailer bit is set is written with its check bits XOR 0x03, so
that it reads back as uncorrectable.

Restore
=======

Software writes RESTORE_FIRST, RESTORE_COUNT and RESTORE_TIMEOUT and then
CONTROL.RESTORE, in IDLE, VAULT_DONE, RESTORE_DONE or RESTORE_ERROR (in any
other state it is dropped). Restore takes those three values at its start.
The DFI entry sequence runs, and restore then expects pages ``s`` =
RESTORE_FIRST to RESTORE_FIRST + RESTORE_COUNT - 1 in turn, page ``s`` on
channel ``s mod 4``. RESTORE_PAGE shows the expected page.

Each channel takes one whole page at a time from ``ch_rx``. The header,
trailer and CRC words are held in flops and the 512 data words in the
framer's SRAM. A page ends with the beat on which ``ch_rx_last`` is high,
which the source sets on the last beat as on ``ch_tx``, and a page of any
length other than 1,034 beats fails its CRC check. ``ch_rx_ready`` is low
from the beat after a page's last beat until that page has been written or
discarded, low whenever the channel's receive FIFO (four words) lacks room,
and low while the channel is in reset.

Outside RESTORING the block takes the beats on ``ch_rx`` and discards them a
page at a time. A page that is arriving when restore starts can be discarded
whole, so the sources should start sending after restore has started.

When the expected page ``s`` is held whole on channel ``s mod 4``, it is judged
in this order:

============================================  =============================================
condition                                     outcome
============================================  =============================================
CRC of words 0 to 515 differs from word 516   RESTORE_ERROR, cause 1 (CRC)
magic is not 0x5644, or kind is not data      RESTORE_ERROR, cause 2 (header)
sequence number before ``s``                  discarded, restore waits for the channel's
                                              next page
sequence number after ``s``                   RESTORE_ERROR, cause 3 (sequence)
sequence number equal to ``s``                written, and ``s+1`` becomes expected
============================================  =============================================

Sequence numbers are compared as serial numbers modulo 2^32. A page is
before ``s`` when ``(seq - s) mod 2^32`` is 2^31 or more, and after it when the
difference is between 1 and 2^31 - 1.

A written page goes to the DRAM at the region and ``page_in_region`` of its
header, 32 lines by the address map above, SEC-DED encoded, with the lines
of its trailer poisoned. Pages on other channels wait in their framers until
their turn.

Up to four accepted pages, one per channel, are written at the same time,
and the order of the WRITEs of different pages is free. When two pages on
different channels name the same region and ``page_in_region``, each of the
32 lines therefore ends with the data of either page, and the DRAM page can
hold a mix of the two. The pages of one channel, whose sequence numbers
differ by a multiple of four, are written one after the other in sequence
order, so the later one wins.

The block's own vaults never put such a pair on two channels of one
restore range. A vault writes whole groups of four pages, so its manifest
keeps the channel of SEQ_BASE. When a later vault starts on another
channel, the earlier vault's manifest lies inside every range that covers
pages of both, and restore stops there with RESTORE_ERROR, cause 2, before
any page of the later vault. When it starts on the same channel, the pages
that name one DRAM page lie on one channel, and the later page is written
last. The mixed outcome above therefore needs flash content built by other
means.

When RESTORE_TIMEOUT is not zero and page ``s`` is not held whole within
RESTORE_TIMEOUT ``clk_core`` cycles from the cycle in which it became the
expected page, restore stops with RESTORE_ERROR, cause 4 (missing). The
count for the first page starts when the DRAM entry sequence has finished. A
discarded page does not restart the count. RESTORE_TIMEOUT = 0 waits for
ever.

Restore ends after the last WRITE of the last page has had its data cycles.
The state then becomes RESTORE_DONE, IRQ_STATUS.RESTORE_DONE is set and the
DRAM exit sequence starts. RESTORE_PAGE then reads RESTORE_FIRST +
RESTORE_COUNT. With RESTORE_COUNT = 0, restore ends right after the entry
sequence.

On an error, the pages accepted before the failing one are first written
completely. The state then becomes RESTORE_ERROR, IRQ_STATUS.RESTORE_ERROR is
set and the DRAM exit sequence starts. STATUS.RESTORE_CAUSE gives the cause
and RESTORE_PAGE the failing page ``s``. RESTORE_CAUSE keeps its value until
the next restore starts. Restore does not check ``page_in_region`` order.

A ``rst_nand_n`` pulse during restore drops every page that is being
received, held or written when vault control takes it, apart from a page
whose last WRITE came early enough to count as written (Clocks, resets and
power fail). When pages were being written, the expected page goes back to
the oldest of them, so the sources must send again from that page on. A page
counts as being written from the edge at which it is accepted. The timeout
count of the expected page starts again once the channels are out of reset.
Pages before the expected one that arrive again are discarded as above. The
same holds while an error waits for the pages before it: the pages that the
reset drops are expected and written again, and the error is reported once
the failing page has arrived and been judged again, or its timeout has run
out again.

Registers
=========

The registers sit on ``clk_ctl`` at 12-bit byte addresses, 32 bits wide.
Address bits [1:0] are ignored.

======  =====================  ================  ============  =====================================
addr    name                   access            reset         content
======  =====================  ================  ============  =====================================
0x000   ID                     RO                0x5645_0404   identification (0x5645_0304 in release 4.0)
0x004   CONTROL                RW and W1         0             commands
0x008   STATUS                 RO                0             state and flags
0x00C   IRQ_STATUS             W1C               0             interrupt events
0x010   IRQ_ENABLE             RW                0             interrupt enables
0x014   ENERGY                 RW                0             hold-up energy at vault start
0x018   RESERVE                RW                0             energy kept back
0x01C   LINE_COST              RW                0             cost of one line read
0x020   PROGRAM_COST           RW                0             cost of one page program
0x024   ENERGY_LEFT            RO                0             energy left in the vault
0x028   SEQ_BASE               RW                0             first sequence number of a vault
0x02C   PAGES_WRITTEN          RO                0             data pages of the last vault
0x030   FIRST_SEQ              RO                0             first data sequence number of the last vault
0x034   LAST_SEQ               RO                0             last data sequence number of the last vault
0x038   RESTORE_FIRST          RW                0             first page to restore
0x03C   RESTORE_COUNT          RW                0             number of pages to restore
0x040   RESTORE_TIMEOUT        RW                0             clk_core cycles per page, 0 for none
0x044   RESTORE_PAGE           RO                0             expected page, or the page of an error
0x048   MARK_COUNT             RO, write clears  0             accepted marks
0x04C   CORRECTED_COUNT        RO, write clears  0             corrected DRAM words
0x050   UNCORRECTABLE_COUNT    RO, write clears  0             uncorrectable DRAM words
======  =====================  ================  ============  =====================================

All energy and cost registers are unsigned. The counters wrap at 2^32.

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 10 12 62

   * - register
     - bits
     - access
     - meaning
   * - ID
     - [7:0]
     - RO
     - number of channels, 4
   * -
     - [15:8]
     - RO
     - version, 4 (3 in release 4.0, 2 in releases 2.1 to 3.1, 1 in
       release 2.0). It counts functional revisions of the block.
   * -
     - [31:16]
     - RO
     - 0x5645
   * - CONTROL
     - [0] ARM
     - RW
     - a filtered power fail starts a vault. Cleared when a vault starts.
       A write of 1 is dropped while the state is RESTORING, and a write
       of 0 is always taken.
   * -
     - [1] CLEAR
     - W1
     - start a directory clear, reads 0
   * -
     - [2] RESTORE
     - W1
     - start a restore, reads 0
   * - STATUS
     - [3:0] STATE
     - RO
     - vault state (see Vault)
   * -
     - [4] CLEAR_ABORTED
     - RO
     - the last clear was stopped by a mark or a power fail
   * -
     - [5] MANIFEST_COMPLETE
     - RO
     - the last vault completed without truncation
   * -
     - [6] CORE_IN_RESET
     - RO
     - the clk_core domain is in reset
   * -
     - [7] POWER_FAIL
     - RO
     - output of the power-fail filter
   * -
     - [11:8] RESTORE_CAUSE
     - RO
     - 0 none, 1 CRC, 2 header, 3 sequence, 4 missing
   * - IRQ_STATUS
     - [0] VAULT_DONE
     - W1C
     - a vault has finished
   * -
     - [1] RESTORE_DONE
     - W1C
     - a restore has finished
   * -
     - [2] RESTORE_ERROR
     - W1C
     - a restore has stopped on an error
   * -
     - [3] CLEAR_DONE
     - W1C
     - a clear has ended, completed or stopped
   * -
     - [4] VAULT_TRUNCATED
     - W1C
     - a vault has ended with a truncated manifest (release 2.1; reads 0 in
       release 2.0)
   * - IRQ_ENABLE
     - [4:0]
     - RW
     - one enable for each IRQ_STATUS bit (bit 4 from release 2.1)

Unlisted bits read 0 and ignore writes. ``ctl_irq`` is high while any bit
of IRQ_STATUS AND IRQ_ENABLE is set, bit 4 included. It comes from a flop
and follows a change of either register one ``clk_ctl`` cycle later.

Vault truncated
---------------

Release 2.1 adds IRQ_STATUS.VAULT_TRUNCATED and its enable. Release 2.0
has neither, and there both read 0 and ignore writes.

- VAULT_TRUNCATED is set exactly when a truncated vault sets VAULT_DONE,
  at the same ``clk_ctl`` edge. A complete vault never sets it.
- The vault's end reaches the registers as one of two events, done
  complete or done truncated, chosen in the ``clk_core`` cycle of the end
  from the manifest that the vault has just sent (release 4.0). Each sets
  VAULT_DONE, and only done truncated sets VAULT_TRUNCATED. A core reset
  can drop the event (Reports from the core) but never changes its kind.
- STATUS.MANIFEST_COMPLETE keeps its meaning. It takes the manifest's
  value when the manifest page starts and keeps it until the next vault's
  manifest starts.
- A vault that ends while ``rst_ctl_n`` is asserted sets neither bit, as
  for every core event.
- A W1C write of 1 to bit 4 clears it. A truncated vault's set in the
  cycle of that write leaves the bit set.
- ``rst_ctl_n`` clears the bit and its enable, also in the middle of a
  vault. The vault goes on, and its end sets the bit if the reset has
  ended by then. ``rst_core_n`` alone leaves both as they are, and a vault
  that it abandons never reaches VAULT_DONE, so it sets no bit.

Releases 2.1 to 3.1 read MANIFEST_COMPLETE at the VAULT_DONE edge instead,
so a ``rst_core_n`` that fell after the take edge of a complete vault's
report and before its VAULT_DONE edge set VAULT_TRUNCATED. Release 4.0 has
no such case.

Reports from the core
---------------------

Core events and counter increments reach the clk_ctl registers in a report
that the core forms over the two ``clk_core`` cycles of each ``clk_ctl``
cycle. Each event or increment belongs to one ``clk_core`` edge, its event
edge:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event or increment
     - event edge
   * - vault start (clears CONTROL.ARM)
     - the start edge, at which the state becomes VAULT_WAIT
   * - VAULT_DONE, and VAULT_TRUNCATED for a truncated vault
     - the edge at which the state becomes VAULT_DONE
   * - RESTORE_DONE, RESTORE_ERROR
     - the edge at which the state becomes RESTORE_DONE or RESTORE_ERROR
   * - CLEAR_DONE
     - the edge at which the state leaves CLEARING
   * - MARK_COUNT
     - the edge that registers the mark at the pin
   * - CORRECTED_COUNT, UNCORRECTABLE_COUNT
     - two edges after the edge that registers the ``dfi_rddata_valid``
       cycle of the beat that holds the word

The report is taken at the take edge T, a ``clk_ctl`` edge:

- when the event edge is also a ``clk_ctl`` edge, T is the next
  ``clk_ctl`` edge, two ``clk_core`` edges later;
- otherwise T is the second ``clk_ctl`` edge after the event edge, three
  ``clk_core`` edges later.

IRQ_STATUS, the counters and CONTROL.ARM change at the ``clk_ctl`` edge
after T, and ``ctl_irq`` follows one ``clk_ctl`` edge after that. A core
event therefore sets its IRQ_STATUS bit 2 to 2.5 ``clk_ctl`` cycles after
its event edge.

A ``rst_core_n`` that falls after the event edge and before T drops the
event or increment. No IRQ_STATUS bit is set, no counter moves and
CONTROL.ARM is not cleared. The window is therefore the two or three
``clk_core`` cycles before T. A fall after T leaves the event to take
effect as without the reset. The pin is asynchronous, so a fall within
5 ns of T can go either way. A fall at or before the event edge holds the
logic that makes the event in reset, so the event does not occur. When a
vault start is dropped, ARM stays 1 and the state is IDLE after the reset,
so a vault starts again if the filter output is still high.

Outside that window, events and increments are never lost while the
clk_ctl domain is out of reset, and they are lost while it is in reset.
The report at the first ``clk_ctl`` edge after the clk_ctl reset ends was
formed during it and is dropped too.

A read returns the core's status values as they are at the edge that takes
its address.

Bus rules
---------

- The slave takes one write and one read at a time: a new write address or
  data is taken only after the previous write response has been taken, and
  a new read address only after the previous read data. A write takes
  effect, and ``ctl_bvalid`` rises, one edge after both address and data
  have been taken, so the slave takes at most one write every three
  ``clk_ctl`` cycles.
- Write address and write data can come in either order or together.
- A mapped address answers OKAY (0). Any other address answers SLVERR (2):
  the write is ignored and the read returns 0.
- A write to a read-only register answers OKAY and changes nothing.
- ``ctl_wstrb`` selects the bytes written. In the RW registers from ENERGY
  to RESTORE_TIMEOUT only the bytes with their strobe set change.
  CONTROL, IRQ_STATUS and IRQ_ENABLE, whose bits all lie in byte 0, take a
  write only when ``ctl_wstrb[0]`` is set. A counter is cleared whole by a
  write with any strobe set. A write with no strobe set changes nothing.
- A write takes effect at the ``clk_ctl`` edge after the one at which both
  its address and its data have been taken, and ``ctl_bvalid`` rises at that
  edge. Read data is sampled at the edge that takes the read address, so a
  read whose address is taken at the edge at which a write takes effect
  returns the value before the write, and a read whose address is taken
  later returns the new value.
- CONTROL written with CLEAR and RESTORE both set starts the clear only. A
  command written in a state that does not take it is dropped, not kept.

Same-cycle rules
----------------

- IRQ_STATUS: a hardware event and a W1C write of its bit in one cycle leave
  the bit set.
- Counters: increments that fall in the ``clk_ctl`` cycle of a clearing write
  are kept, so the counter then holds their number. One ``clk_ctl`` cycle
  carries at most 2 marks and at most 4 corrected or uncorrectable words.
- CONTROL.ARM: a vault start and a write of 1 in one cycle leave ARM at 0.

Test mode
=========

With ``test_mode`` at 1 the reset synchronizers are bypassed, so each
domain's flops follow their reset pin directly, and the reset pins must be
held high through shift and capture. ``rst_core_n``, ``rst_ctl_n`` and
``rst_nand_n`` must be asserted, and ``scan_en`` low, while ``test_mode``
changes, from at least one ``clk_core`` period before the change until at
least the minimum reset length after it (Clocks, resets and power fail).
``test_mode`` switches the clock controllers and the clk_ctl clock mux with
no timing relation to any clock, so each domain's clock can carry a runt
pulse at that moment.

In shift mode (``scan_en`` at 1) every scanned flop is clocked by
``clk_shift``, and each of the 16 chains runs from ``scan_in[i]`` to
``scan_out[i]``. ``clk_core`` and ``clk_nand`` keep running at their
functional frequencies in shift and capture, because the clock controllers
count on them. The clock controllers' own flops are not scanned.

``scan_en`` switches the clock controllers between ``clk_shift`` and the
functional clock, and it is not timed against ``clk_shift`` inside the
block. Every change of ``scan_en`` must therefore come while ``clk_shift``
is low, at least 10 ns after its falling edge and at least 10 ns before its
next rising edge at the pins. The block's own check is that ``scan_en``
reaches every controller within that lead (clock report, every corner).
``scan_en`` must also stay high for at least four periods of ``clk_core``
before each fall, so that the controllers' pulse counts are cleared.

Memory contents are not kept across a change of ``test_mode``, since the
SRAM clocks can take a runt pulse at that moment.

Capture protocol
----------------

A capture of the clk_core or the clk_nand domain follows these steps:

1. During shift, ``capture_core`` or ``capture_nand`` is set to select the
   domain, and the other is held low. The select must be stable at least
   three periods of its domain's clock before ``scan_en`` falls, and until
   ``scan_en`` has risen again.
2. After the last shift pulse, ``clk_shift`` is held low, and ``scan_en``
   falls.
3. The selected domain receives exactly two clock pulses at its functional
   period, on the fourth and fifth edges of its clock after ``scan_en`` falls
   (one edge later when the fall is close to an edge). The other fast domain
   and the clk_ctl flops receive none.
4. ``scan_en`` rises no earlier than 8 periods of the selected clock after it
   fell, with ``clk_shift`` still low. Shift then resumes.

A capture of the clk_ctl flops is made with both selects low: ``scan_en``
falls with ``clk_shift`` low, one ``clk_shift`` pulse is applied no earlier
than 10 ns after that fall, and
``scan_en`` rises with ``clk_shift`` low again. The clk_core and clk_nand
flops receive no pulse. ``capture_core`` and ``capture_nand`` are never high
together.

Where requests meet
===================

The outcome of every case in which two requests meet on one address or
resource is given above. This table collects them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Two or more marks on one word in consecutive cycles
     - Every bit is set, by the bypass of the writes in flight (Region marks
       and the directory).
   * - Two or more marks on one bit in consecutive cycles
     - The bit is set. MARK_COUNT counts each mark.
   * - A directory read and a write of one address in one cycle
     - The read takes the data being written, zero for a sweep write.
   * - A mark and the walker on one RAM in one cycle
     - The tracker reads first, the walker waits.
   * - A mark on every cycle to one RAM during a vault
     - Dropped from the start edge. The walker is not held.
   * - The walker's next word being written on port 0
     - The walker waits until the write is done, so it never reads a stale
       word.
   * - A mark registered before the start edge (at or before the filter edge)
     - Dumped in this vault.
   * - A mark registered at the start edge or later
     - Dropped until the walker's scan is done or stopped, and counted in
       MARK_COUNT.
       Later marks are written and kept for the next vault.
   * - A mark and the clear sweep on port 0 in one cycle
     - The mark writes, the sweep waits.
   * - A mark written to a word that the sweep has not cleared
     - The clear stops (STATUS.CLEAR_ABORTED).
   * - A mark written to a word that the sweep has cleared
     - Kept. The clear goes on.
   * - A framer SRAM read and write of one address in one cycle
     - Never happens: a line is written into the SRAM only where the stream
       has read the previous contents, and the stream reads only words
       written in earlier cycles.
   * - Power fail during a directory clear
     - The clear stops as for a mark, whether ARM is set or not, then the
       vault starts if ARM is 1.
   * - Power fail during restore
     - No vault starts and restore goes on. A write of ARM = 1 is dropped.
       If ARM was already 1 and the filter output is still high when
       restore ends, the vault starts then.
   * - Power fail while a vault runs (a second power fail)
     - No effect. The vault runs to its manifest.
   * - Power fail after VAULT_DONE
     - A new vault starts only if software has set ARM again.
   * - Power fail pulse shorter than the filter
     - Ignored, no state changes.
   * - A clk_nand reset during a vault
     - The pages in flight are sent again with their sequence numbers
       (Vault).
   * - A clk_nand reset during restore
     - Pages being received, held or written when vault control takes the
       reset are dropped (Clocks, resets and power fail). The expected page
       goes back to the oldest page that was being written, and its timeout
       count starts again (Restore).
   * - A clk_core reset during a vault or restore
     - Abandoned, state IDLE, DRAM contents not kept.
   * - An AXI write and a hardware update of one register in one cycle
     - IRQ_STATUS keeps the event, counters count it, ARM ends at 0
       (Same-cycle rules).
   * - An AXI read and write of one register in one cycle
     - The read returns the value before the write.
   * - A CLEAR or RESTORE whose write takes effect at or before the
       ``clk_core`` edge at which a clk_core reset ends
     - Dropped.
   * - A CLEAR or RESTORE command in the cycle in which a vault starts
     - The vault starts, and the command is dropped.
   * - CLEAR and RESTORE in one CONTROL write
     - The clear is taken, the restore dropped.
   * - Pages of different channels
     - The order between channels is free. On one channel pages go in
       rising sequence number.
   * - DRAM commands
     - Their order is free within the timing rules and the order given for
       reads. Read data is taken in the order of the READs.
   * - Two restored pages that name one DRAM page
     - On one channel the later page is written last. On different channels
       the order of their WRITEs is free, and each line holds either page's
       data (Restore).
   * - Counter increments and IRQ events of one cycle
     - Their order is free.
