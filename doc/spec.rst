==================================
Vault engine: design specification
==================================

The vault engine is the power-fail vault of a DDR4 NVDIMM controller. In
normal operation it records which 32 KiB regions of the 2 GiB persistent
area the host has written. When power fails it reads those regions from the
DRAM over DFI, checks and strips SEC-DED, frames the data as 2 KiB pages with
a header and CRC-32 and streams them to four flash channels, until the
hold-up energy budget says stop. Restore runs the same path the other way.

The block is one flat level, ``vault_engine``, in sky130hd at 75 MHz, with
about 36,000 cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
A partition would only add budgets and views between levels, and a flat run
of this size takes minutes in the router. What is seen at the ports and
registers is specified in the interface specification. This document gives
the design behind it and derives its main figures.

Data flow and units
===================

In normal operation the region tracker takes the marks from the command-bus
monitor, at most one per cycle, and sets their bits in the dirty directory
(four 512 x 32 SRAMs, one bit per region). Each mark is a read-modify-write
that lands on the fourth edge after the mark, with a bypass of the last two
port-0 writes, which can still be in flight.

When the filtered power fail arrives, the vault control takes the DRAM out of
self-refresh and the walker scans the directory in region order. From the
walker's start until its scan is done or stopped the tracker drops every mark, so
the directory stays as the walker reads it. For each
dirty region the DFI sequencer reads 16 pages of 32 lines, four pages at a
time, one per framer. The line datapath corrects each 72-bit beat to 64 bits
and sends 128 bits a cycle south through relay registers. Each framer's
staging bank collects a line and writes it into the framer's SRAM, which
works as a ring. The framer reads the ring out with its header, trailer and
CRC into the channel port, whose asynchronous FIFO crosses to ``clk_nand``
and turns each 32-bit word into two 16-bit beats. The budget unit checks and
charges each group of four pages, and the vault closes with a manifest page.

Restore runs from the channels to the DRAM. Each framer holds one page, with
its header, trailer and CRC in flops and the data in its ring. The vault
control judges the pages in sequence order, and the accepted page goes line
by line through the staging bank and the SEC-DED encoder to a DFI WRITE.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - domain
     - job
   * - ``ctl_regs``
     - clk_ctl
     - AXI4-Lite slave, configuration, status, counters, ``ctl_irq``
   * - ``region_tracker``
     - clk_core
     - mark register, directory read-modify-write with bypass
   * - ``dirty_walker``
     - clk_core
     - directory scan, priority encoder, region queue of four, clear sweep
   * - ``vault_control``
     - clk_core
     - states, page groups and sequence numbers, manifest, restore order,
       rewind after a clk_nand reset
   * - ``budget_unit``
     - clk_core
     - 40-bit group check and charges
   * - ``dfi_sequencer``
     - clk_core
     - DRAM entry and exit, ACT, READ, WRITE, PRE, REF, the DFI command flops
   * - ``line_datapath``
     - clk_core
     - DFI data flops, SEC-DED check and correction, encoding and poison,
       read tag FIFO, relays
   * - ``page_framer`` x 4
     - clk_core
     - staging bank, ring SRAM, header, trailer, CRC-32 on both paths, line
       credits
   * - ``channel_port`` x 4
     - clk_core, clk_nand
     - asynchronous FIFOs both ways, 32 to 16 bits, stream handshakes
   * - ``clock_controller`` x 2
     - clk_core, clk_nand
     - shift clock selection and capture pulses

Cells that need to stay as drawn sit behind wrappers: ``sram_512x32`` (the
macro, port 0 write and port 1 read), ``clock_gate`` (the kit's latch gate,
with its test enable on ``scan_en``), ``sync_cell`` (two flops),
``reset_sync``, ``sync_reset`` (a reset synchronizer whose output also
asserts at an edge) and ``clock_mux`` (one kit mux cell).

Unit interfaces
---------------

The control units and the data units meet at a few handshakes, all on
``clk_core``:

- The sequencer pushes the framer index of every READ into the datapath's
  tag FIFO (eight deep). The datapath pops it with the fourth beat of the
  line and tags each corrected 128-bit beat with it, so each framer takes
  only its own lines.
- Each framer gives the sequencer a line credit, which counts the free lines
  of its ring, less the lines already issued, and a busy flag while its
  staging bank is still writing a line. The sequencer issues a READ for a
  framer only when both allow, which also keeps each staging bank to one
  line per 16 cycles.
- On the write path the sequencer raises a write beat request for four
  cycles, one cycle before the WRITE command. The datapath drives the
  encoded data exactly three cycles after each request cycle, which puts it
  in the WRITE's data cycles.
- A framer reports a page as sent when the last beat of its CRC word has
  moved on the stream. The nand side counts a word as sent only after its
  high half has moved, and the framer watches that count, synchronized
  into ``clk_core``. The rewind after a clk_nand reset is based on these
  reports.
- The core half of each channel port reports its reset as a level, and the
  framer then drops its page and returns its credits.

The message rules (mark window, walker start, groups and channels, manifest,
restore order, rewind) and the tracker pipeline cycle by cycle were checked
in Murphi models before their RTL was written. The protocol models document
gives the models and their counterexamples, and the rules below that cite a
model case come from them.

Channel ports
-------------

Each channel port carries 32-bit words between its framer on ``clk_core``
and the 16-bit streams on ``clk_nand``. Both directions cross in an
asynchronous FIFO with Gray pointers, and every path between the clocks,
words as well as pointers, is bounded by the shorter period (Clocking and
modes). Release 5.0 rebuilt both directions for speed grade 2 (run r46
gave the causes).

.. list-table:: Outbound stages
   :header-rows: 1
   :widths: 24 14 22 40

   * - stage
     - clock
     - placed
     - content
   * - FIFO storage, eight words
     - clk_core
     - south end of the north half
     - written by the framer
   * - FIFO read side and read register
     - clk_nand
     - beside the storage
     - fetch pointer, write-pointer synchronizer, read register, credits
   * - output buffer, three words
     - clk_nand
     - south strip, by the pins
     - entries, pointers, beat registers, sent count

- A word leaves the storage when it enters the read register, and its place
  is free for the core side from then on. The framer's full flag follows
  this free count.
- The read register drives a registered hop across the die to the output
  buffer. It fetches only against a credit, one for each free entry, and an
  entry is freed when its high half enters the beat register. The freed
  entry returns as a registered credit.
- ``ch_tx_ready`` drives only the buffer's read side: the beat registers'
  enables, the read pointer and the flops that note a freed entry and a
  word sent. The beat data comes from the entries alone.
- The sent count moves one cycle after a word's high half is taken at the
  pins, at most once in two ``clk_nand`` cycles, and crosses in Gray code.
  The framer reports a page sent once the count has reached the issue
  count after its CRC word. It does not compare for equality: at 7.5 ns a
  value stands for 15 ns against 13.333 ns between samples, so bits that
  arrive more than 1.67 ns apart could let the synchronizer step past
  it. At most 13 words lie between the issue and the pins (eight in the
  FIFO and its issue stages, one in the read register, three in the
  buffer, one on the pins), so a five-bit count tells reached from not
  yet.

The buffer depth follows from the credit round trip. The entry of word k is
freed at the edge that takes its high half into the beat register (e0).
The credit flop is set at e0, the credit count at e1, the read register
takes the next word at e2, the entry at e3, and the word's low half can
enter the beat register at e4, a round trip of four cycles. The stream
takes a low half every two cycles, word k+n at e0 - 1 + 2n, so the entry of
word k is needed again at e0 - 1 + 2N for a depth of N words. The buffer
therefore holds the beats of one round trip and one more, five beats, in
three words, and word k+3 arrives a cycle early. Two words would give four
beats in five cycles, 211 MB/s at 7.5 ns.

The inbound word is registered beside the framer. The register takes the
word straight from the FIFO's read mux whenever it is empty or the framer
takes its word, so the CRC starts from a flop and the crossing path is the
storage, the mux and the wire.

``ch_rx_ready`` leaves a flop. Its level term is registered one cycle
ahead from registered state: the FIFO holds at most one word after the
write in progress. Beats taken before the term sees them can still close
two words, a second one in a row only from a last beat, after which the
page gate holds ready low, so the four-word FIFO never overflows (the
FIFO's overflow assertion holds in every bench run at both grades). A
taken last beat clears the ready flop straight from the pins. No path runs
from a pin through the level adder.

Each channel's ``clk_nand`` half holds ``ch_rx_ready`` low until the core
half has left reset, that is until the channel reset has fallen (Resets).
The channel reset crosses to ``clk_nand`` through a two-flop synchronizer,
so the rule holds at any ratio of the two periods. Test mode passes this
synchronizer, as it passes the reset synchronizers. ``ch_tx_valid`` needs
no such hold: the buffer receives a word only after the core half has
written it.

.. list-table:: Stream latency against release 4.1
   :header-rows: 1
   :widths: 30 70

   * - direction
     - change
   * - outbound
     - two ``clk_nand`` cycles more from the FIFO write to the first
       beat (read register and buffer entry)
   * - inbound
     - one ``clk_core`` cycle more from the FIFO word to the framer
   * - ``ch_rx_ready`` after reset
     - at the third ``clk_nand`` edge after the channel reset falls (two
       for the synchronizer, one for the ready flop)

The interface leaves these latencies open, and neither changes the vault's
rate.

A ``rst_nand_n`` pulse clears both halves of every channel port, the read
register and the output buffer included. The words in the buffer are lost
with the rest of the page in flight. None of them has been counted as
sent, since the sent count moves only after a word's high half is taken at
the pins, so the framer has not reported that page, and the vault sends it
again (interface, A clk_nand reset during a vault).

Control
=======

Tracker and walker
------------------

- The tracker has two bypass registers. They hold the last two port-0 writes
  to the directory whatever their source, the clear sweep's zero writes
  included, and a sweep write matches its word in every RAM. The merge
  compares its word with both and takes the newer match. A sweep write left
  out of the bypass lets a mark merge the undefined word read in the cycle of
  that write (pipeline model, case 2), and one register is not enough
  (case 5).
- On port 0 the tracker comes first and the sweep waits. The clear-abort
  comparison against the sweep's next index is made in the cycle in which a
  mark's write is on port 0, and the sweep writes nothing from then on.
  Vault control raises the clear start at the edge at which it takes the
  clear, the walker starts the sweep at the next edge, and the sweep's
  first write is registered on port 0 at the edge after that. The walker
  keeps the port-0 write of the cycle before the clear start in a flop, so
  a mark write registered at the take edge or the next stops the clear at
  its start, before anything is cleared.
- A filtered power fail stops the sweep at the edge after vault control's
  cancel. The cancel does not gate the sweep's write in its own cycle,
  since the core reset clears its flop between edges, so that cycle's word
  is still cleared.
- The walker starts on a fixed schedule. Its first read is registered at the
  fourth edge after the filter edge, whatever marks arrive. By then the
  write of every mark registered at or before the filter edge has been made.
  Waiting for an empty tracker pipeline instead lets marks with up to three
  idle cycles between them hold the walker off for good (pipeline model,
  case 1), and starting two edges earlier loses a mark (case 6).
- The cut-off is the walker's start. The tracker takes vault control's scan
  start and, from the edge at which the walker starts (the third after the
  filter edge), clears the valid bit of every mark in its three stages and
  registers no new one until the walker's scan is done or stopped. The last directory
  write is therefore at the walker's start edge, from the mark registered at
  the filter edge, and every mark registered after the filter edge is
  dropped. There is no window in which a mark may or may not be dumped.
- On port 1 the tracker comes first. The walker reads only in a cycle that
  the tracker leaves free and in which port 0 does not write the word that it
  is about to read (review case C4). Both can happen only before the
  cut-off, so once the walker has started no mark holds it. Its first read
  is at the fourth edge after the filter edge and it then reads one word per
  free cycle, whatever the marks do.
- Dropped marks still count in MARK_COUNT. Once the scan is done or stopped the
  tracker records marks again, so a vault that finds the power back leaves
  the directory recording for the next one.
- A word read with bits set goes to a priority encoder that queues its
  regions in a FIFO of four. A set word that returns while the encoder is
  still busy is dropped and read again, so regions leave in ascending order.

Vault control
-------------

- Vault control keeps a table of the groups that are not yet fully sent, at
  most two; the manifest opens only when the table is empty. For each it holds the region, the
  page in region and the first sequence number, and it counts the page-sent
  reports of each framer. A framer sends its pages in sequence order, so a
  report always belongs to the oldest entry that still lacks one from that
  framer. No group starts while two are outstanding.
- No page is opened while any channel is in reset. After a clk_nand reset
  vault control goes back to the oldest entry and issues it again with the
  same sequence numbers. A group issued again passes the budget check again
  like a new group. Charging it without the check can spend the manifest's
  share of the energy (message model, case 1). When the check fails, the
  vault closes there with a truncated manifest that counts only the groups
  before it.
- The manifest opens only after every data page has been reported sent, and
  VAULT_DONE follows the manifest's own report. Opening it as soon as the
  last group is issued lets a later reset drop a data page after the
  manifest has gone, and the flash then holds two manifests that disagree
  (message model, case 2). A report taken when the page enters the FIFO
  instead of after its last beat lets VAULT_DONE come while the manifest can
  still be lost (case 5).
- Every clk_nand reset during a vault leads to one rewind, however short
  it is and whatever step vault control is in. A budget check in progress
  runs to its answer first, since the budget unit answers every check that
  it starts, but the sequencer is stopped at once. Otherwise it would fill
  the framers again as soon as their reset ends, and a page sent again
  after the rewind would carry those lines.
- In the rewind's cycle no group retires, issues or opens a page, and the
  page-sent reports of that cycle are dropped with the counts. The head's
  sequence number and the table's first entry therefore stay together. A
  region that the walker hands over in that cycle is kept with the cursor.
- A manifest sent again after a reset is charged again, stopping at zero.
  That is the only charge that can take the energy left below the reserve.
- A budget close stops the walker and flushes the region FIFO. Regions that
  were on their way are dropped.

Restore
-------

- Each framer holds one page at a time. After a page's last beat its
  channel port keeps ``ch_rx_ready`` low until the framer has written or
  dropped the page. The framer's release crosses to ``clk_nand`` as a toggle
  through a synchronizer.
- A page ends at ``ch_rx_last``. The CRC check also requires the last word to
  be word 516, so a page of the wrong length fails as a CRC error.
- Vault control compares the expected sequence number with the held page's
  as serial numbers, by the sign of their 32-bit difference, formed in two
  16-bit halves. An unsigned comparison discards a needed page after the
  wrap (message model, case 3).
- Up to four accepted pages, one per framer, are written at once. The
  sequencer serves their WRITEs round-robin over the framers that have a
  line staged.
- A clk_nand reset drops the pages accepted and not yet written, and the
  expected page goes back to the oldest of them, whose timeout starts again.
  A page counts from its accept pulse, a cycle before the framer's writing
  flag, and no page is accepted or discarded in the cycle in which the reset
  is taken. Pages are accepted in order, one per framer, so the oldest is
  found from which framers hold such a page. This holds at every step of
  restore apart from the DRAM entry, when no page has been accepted yet. A
  WRITE can still issue a cycle after the reset reaches the framer, so the
  framer serves a line already requested through all four beats before it
  drops the page, and the DRAM never receives a wrong line.
- The timeout counter is loaded whenever a page becomes the expected one and
  counts only while restore waits for that page, so its first count starts
  after the DRAM entry sequence.
- On an error, vault control waits until the pages accepted before it are
  written and the sequencer is idle, then reports the error and starts the
  DRAM exit. A clk_nand reset during that wait rewinds as above, and the
  error is reported once the failing page has been judged again.

DFI sequencer
-------------

The DRAM is an 8 Gb DDR4 SDRAM, x8, speed bin DDR4-2400U, run in DLL-off
mode at a case temperature of 0 to 85 C. Its spacings and mode-register
values are those of the JEDEC standard JESD79-4, DDR4 SDRAM (sections
"Refresh Command", "Speed Bin Tables", "Timing Parameters by Speed Grade"
and "DLL-off Mode"), and the interface's Timing section gives each with
its nCK and nanosecond terms and the sequencer's count.

- The sequencer keeps pages open, with a table of the open row of each of
  the 16 banks. An access to the open row issues at once, an access to
  another row gets PRE and ACT, and one to a closed bank gets ACT.
- tRCD, tRAS, tRP and tRTP are counted from the last command of each kind
  to any bank. This is stricter than per-bank counting and needs one counter
  per command kind.
- WRITE to READ is kept 17 cycles or more apart and WRITE to PRE 15 or more.
  At the DRAM the write burst ends CWL + 4 = 13 cycles after the WRITE, and
  tWTR_L adds 4 cycles and tWR 2. READ to WRITE is kept 20 cycles or more
  apart. A vault only reads and a restore only writes, so these gaps cost no
  throughput.
- A refresh is requested 560 cycles after the last REF or the rise of CKE,
  25 cycles inside tREFI. From the rise of CKE until the first READ or
  WRITE, the sequencer also refreshes whenever it is idle and 280 cycles
  have passed since the rise of CKE or the last REF. A vault's first
  refresh among its reads therefore comes 280 cycles or more after its
  first ACT, wherever the first dirty region lies, and never among the
  lines of the first pages (Throughput). The sequencer finishes its access,
  issues PREA and then REF, so every REF follows a PREA.
- CKE stays low at least tCKESR after SRE. Cycles without a command are DES.
- MR0 opcode 0x0004 sets CL 10, the one CAS latency that DLL-off mode must
  support, and MR2 opcode 0x0000 sets CWL 9. In DLL-off mode the read
  data is not aligned to the clock, so the PHY absorbs the read latency and
  returns each line 2 to 12 cycles after its first ``dfi_rddata_en`` cycle.
  The latency can vary from one READ to the next, but lines return in issue
  order, and the datapath's tag FIFO pairs each line with its framer.
- Vault reads keep a strict rotation over the four framers, line ``j`` of each
  page in turn, and wait for a framer's credit rather than skip it. Each
  framer therefore sees at least 16 cycles between its lines, the staging
  bank's write time.
- One register stage sits between the choice of command and the port flops,
  so the port flops load from flops alone.

Register file
-------------

- A command (CLEAR, RESTORE) is held for one ``clk_ctl`` cycle, two
  ``clk_core`` cycles, and taken on its rising edge in ``clk_core``. The edge
  detector is set by the core reset, so a command still held when the core
  leaves reset is dropped.
- Core events of the two ``clk_core`` cycles of each ``clk_ctl`` cycle are
  summed into one report that ``ctl_regs`` takes at the next ``clk_ctl`` edge,
  at most 2 marks and 4 ECC words. This puts IRQ_STATUS and the counters 2
  to 2.5 ``clk_ctl`` cycles behind the event. The core half of the report is
  cleared by ``rst_core_n``, so an event is lost when the core reset meets it
  in the two or three ``clk_core`` cycles before the take edge (interface,
  Reports from the core).
- The report carries six one-hot event bits: vault start, done complete,
  done truncated, restore done, restore error and clear done. The vault's
  end is split in the ``clk_core`` cycle of the event by the manifest status,
  which is loaded when the manifest page opens. A report bit that said
  "complete" beside a plain done bit could clear before it under a core
  reset that meets the take edge, since the reset tree clears the two
  flops at different times, and a complete vault would then
  read as truncated. With one bit per outcome a reset can drop the event
  but never change its kind. VAULT_DONE takes either bit, VAULT_TRUNCATED
  only the second.
- STATUS.CORE_IN_RESET comes from a core flop that is low in reset,
  synchronized into ``clk_ctl``, rather than from the reset net. The
  synchronizer has no reset, so a clk_ctl reset leaves it showing the core
  as it is, also in the first read after that reset. Every other core
  status value is read straight from its clk_core flop.
- ARM, CLEAR, RESTORE and the eight configuration registers feed clk_core
  logic directly, so ``rst_ctl_n`` clears them only at ``clk_ctl`` edges,
  from ``u_view_reset``, a ``sync_reset`` of the clk_ctl reset. ARM and the
  commands clear at the third ``clk_ctl`` edge after the pin falls and the
  configuration one edge later, or at the fourth and fifth when the first
  stage misses the fall. A vault takes SEQ_BASE at its start edge and the
  budget registers at the next ``clk_core`` edge, so a vault that starts
  before ARM clears takes the whole configuration as written, and none
  starts after. A restore takes its three registers at its start edge. At
  the minimum reset length both clears come before the clk_ctl reset ends,
  and they end two edges after it, at the edge before the first write can
  take effect.

Clocking and modes
==================

==============  ===================================  =========  ====  =============================
clock           source                               period     pin   clocks
==============  ===================================  =========  ====  =============================
``clk_core``    controller PLL                       13.333 ns  N     DFI, tracker, walker, vault,
                                                                      budget, datapath, framers
``clk_ctl``     same PLL, 2:1, edge-aligned          26.666 ns  W     AXI4-Lite and registers
``clk_nand``    flash PLL, asynchronous              10.0 ns    S     nand side of the channel ports
``clk_shift``   test pin                             40.0 ns    E     scan shift, clk_ctl capture
==============  ===================================  =========  ====  =============================

Setup uncertainty is 3% of each period (0.4, 0.8, 0.3 and 1.2 ns) and hold
uncertainty 50 ps. The three modes are set by case analysis:

=========  =============  ===========  =================================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  =================================================
func       0              0            functional clocks
shift      1              1            clk_shift at every flop
capture    1              0            two pulses of clk_core or clk_nand, or one
                                       clk_shift pulse at the clk_ctl flops
=========  =============  ===========  =================================================

In capture ``clk_shift`` clocks only the ``clk_ctl`` registers and is
constrained at their functional period (26.666 ns), edge-aligned with
``clk_core``; at 40 ns it would meet ``clk_core`` 1 ps apart every three
cycles.

Paths between ``clk_core`` and ``clk_ctl`` are timed, because the two clocks
come from one PLL at 2:1 with aligned edges. A register value crosses
directly, and a command or event crosses as a toggle or a held level so that
neither side can miss it. Every path between ``clk_core`` and ``clk_nand``
passes through an asynchronous FIFO or a synchronizer, and is bounded in
both directions by a maximum delay of 10.0 ns, without clock latency, and
excluded from hold. 10 ns is the shorter of the two periods, so a Gray
pointer always settles before its next value is launched.

Speed grade 2 runs the flash channels at the next NV-DDR2 timing mode, with
``clk_nand`` at 7.5 ns, and keeps the other three clocks. One layout
serves both grades: synthesis and layout close against grade 2, and grade
1 is timed on the same database. The constraints take the grade's
``clk_nand`` period, its 3% setup uncertainty, the channel streams' budget
of 40% of the period and the crossing bound, the shorter of the two periods,
from one table, picked by the configuration's ``speed_grade`` or, in the
flow's own sessions, by ``SPEED_GRADE`` in their environment, which make
sets to 2 (``FLOW_GRADE``):

=====  ===========  ===========  ==============  ==============
grade  clk_nand     uncertainty  channel budget  crossing bound
=====  ===========  ===========  ==============  ==============
1      10.0 ns      0.3 ns       4.0 ns          10.0 ns
2      7.5 ns       0.225 ns     3.0 ns          7.5 ns
=====  ===========  ===========  ==============  ==============

Clock controller
----------------

Each of ``clk_core`` and ``clk_nand`` has a clock controller beside its pin
(``u_core_clock`` and ``u_nand_clock``). Below the pin its clock passes one
AND-OR cell, the kit's ``a22o`` behind the ``clock_select`` wrapper. One term
is the functional clock under a latched enable, and the other is
``clk_shift`` under the shift select (``scan_en`` and ``test_mode``). The
controller contains:

- Two synchronizers on the free-running functional clock, for ``scan_en``
  and for the domain's capture select.
- A two-bit pulse count and a pulse enable on the same clock. The
  synchronized ``scan_en`` clears them. While it is low and the select is
  high, the pulse enable is high for exactly two cycles.
- The enable latch, the kit's ``dlxtn`` behind the ``clock_latch`` wrapper.
  It is transparent while the functional clock is low. Its input is the
  pulse enable or the inverse of ``test_mode``, so outside test mode the
  functional term is always open.
- The AND-OR.

The functional clock passes the same AND-OR in func and capture, so each
domain has one clock latency in both modes. The synchronizers, the count, the
pulse enable and the latch stay on the free clock and are not scanned.

The layout places a number of clones chosen by the controller trial
(``make controller-trial``) beside the pin. Every clone has the same four
inputs and drives its own share of the tree's run roots, and the one latch
feeds them all.

``clk_ctl`` keeps its plain mux to ``clk_shift`` on ``test_mode``
(``u_ctl_clock``), and its flops capture on a single ``clk_shift`` pulse.

A term of the AND-OR may open or close only while its own clock is low. The
functional term changes only through the latch, which passes a new enable
only in the low phase of the functional clock. The shift term changes with
``scan_en``, which the tester moves only while ``clk_shift`` is low.
``test_mode`` is the one input that meets no clock, and the domain resets
cover it. Each change is listed below.

.. list-table:: Mode changes at the clock controllers
   :header-rows: 1
   :widths: 16 42 42

   * - change
     - what switches
     - why no clock glitches
   * - func to shift
     - ``test_mode`` rises, then ``scan_en`` rises. The latch removes the
       functional enable in the next low phase of the functional clock,
       and the shift term opens.
     - ``test_mode`` changes as in the last row. ``scan_en`` rises with
       ``clk_shift`` low.
   * - shift to func
     - ``scan_en`` falls, then ``test_mode`` falls. The shift term closes,
       and the latch restores the functional enable in a low phase.
     - ``scan_en`` falls with ``clk_shift`` low. If a capture select is
       still high, this fall starts a capture and its two pulses follow.
       ``test_mode`` changes as in the last row.
   * - shift to capture
     - ``scan_en`` falls after the last shift pulse. The shift term
       closes. The functional term stays closed, because the synchronized
       ``scan_en`` still holds the pulse enable low.
     - ``clk_shift`` is held low from the last shift pulse.
   * - the two capture pulses
     - The pulse enable rises on an edge of the functional clock and falls
       two edges later. The latch passes each change in the following low
       phase, so the AND-OR passes two whole high phases, one functional
       period apart.
     - At every AND-OR copy the enable changes only while the functional
       clock is low there. The latch's own checks and the data checks
       below time this. The shift select is low and ``clk_shift`` is held
       low.
   * - capture to shift
     - ``scan_en`` rises after the pulses, and the shift term opens. The
       synchronized ``scan_en`` then clears the count and keeps the pulse
       enable low.
     - ``scan_en`` rises with ``clk_shift`` low, and no earlier than the
       interface allows after its fall. The latch has closed the functional
       term by then.
   * - clk_ctl capture
     - ``scan_en`` falls and later rises with both capture selects low, and
       ``u_ctl_clock`` passes one ``clk_shift`` pulse.
     - Neither pulse enable rises, and the shift select is low during the
       ``clk_shift`` pulse, so ``clk_core`` and ``clk_nand`` get no pulse.
       ``u_ctl_clock`` does not switch.
   * - any change of ``test_mode``
     - The latch input and the shift select of both controllers, the select
       of ``u_ctl_clock`` and the reset bypasses all switch at once.
     - ``test_mode`` is timed against no clock. The latch can close as its
       input changes, so a domain clock can carry a runt pulse or lose part
       of one. The domain resets are therefore asserted while ``test_mode``
       changes (interface specification, Test mode), so that a runt reaches
       only flops held in reset or without a reset value. ``scan_en`` is
       low, so the shift select stays low.

The clocks are defined on the pins and propagate through the AND-OR and its
clones in every mode. No clock is created at a controller output. Three
constraints concern the new cells:

- In shift, case analysis sets the latch output to 0, which cuts the
  functional term. The case on ``test_mode`` cannot do this, because the
  timer does not pass a constant through a latch, and without the cut both
  the functional clock and ``clk_shift`` would reach every scan flop. The case
  holds in shift because the synchronized ``scan_en`` keeps the pulse
  enable low.
- In func and capture, each AND-OR copy has explicit data checks from its
  functional clock pin to its enable pin, with setup against the rising
  clock and hold against the falling one. The sign-off timer infers no
  clock gating check on an AND-OR, so without them the enable would go
  unchecked. A data check is timed on one edge by default and its hold a
  cycle early, so multicycle settings from the latch (setup 1, hold -1) put
  the setup on the next rising edge and the hold on the falling edge that
  launches the enable. The layout tool's timer does infer a gating check
  there, which those settings would move by a cycle, so the constraints
  switch it off; the layout tool warns of the negative multiplier, and
  that warning is expected.
- The latch keeps its own setup and hold checks, which time the pulse
  enable into it.

The ``scan_en`` term is not timed, since ``scan_en`` is a constant in the
case analysis of every mode. It rests on the test protocol and on the SDF
simulation.

The capture-pulse simulation of each fast domain runs one
shift-capture-shift sequence on the routed netlist with SDF at ss and ff.
It must show two pulses at the functional period in the selected domain and
none in the other. Timing checks are turned off only on the synchronizers'
first stages, which sample asynchronous pins. The protocol is given in the
interface specification, Test mode.

Resets
======

The clk_core and clk_ctl domains have their own ``reset_sync``
(``u_core_reset``, ``u_ctl_reset``). The clk_nand logic lies in the channel
ports, whose synchronizers are described below. Each ``reset_sync`` is
clocked by its domain's controller output. It asserts at once and releases
on the second edge. In test mode a mux takes the pin directly, so scan
controls every reset.

The register file's ARM, commands and configuration take ``rst_ctl_n`` at a
``clk_ctl`` edge instead, through ``u_view_reset`` (Register file). Like the
reset synchronizers, it passes the pin in test mode.

The flops behind the directory's port-0 controls (write enable, address and
data) also take the core reset at an edge. The valid bits and read flags of
the tracker's stages, its bypass history and the clear sweep's state sample
``core_rst_n`` rather than being cleared by it, and the bypass selects and
the sweep index take no reset, so they always agree with the valid bits.
The macros sample the controls at every edge, and a clear between edges
could let a macro take a write with part of its controls changed, such as
zero data or an address part way to the sweep's. Each valid bit takes the
reset at the first or second edge after the pin falls, so a write that the
reset meets is made whole or not at all, and every other directory word
keeps its contents.

The clk_nand half of each channel port has a reset synchronizer of its
own, fed by the AND of ``rst_core_n`` and ``rst_nand_n``, so either pin
clears it at once. The clk_core half has its own synchronizer for
``rst_core_n`` and takes ``rst_nand_n`` as the channel reset
(``channel_reset``). That level comes from one two-flop synchronizer on
``clk_core`` (``u_nand_reset_sync``), reset by the clk_core domain's reset
and shared by the four channels. It clears the clk_core half of every FIFO
at a clock edge, and vault control and the framers take the same level, so
every clk_core register that reacts to a clk_nand reset sees it at the same
edge. Either pin therefore clears both halves and their pointers stay in
step. The page in flight is dropped and the stream restarts at a page
boundary, and after a clk_nand reset the vault sends the lost pages again.

A clk_nand reset takes the clk_nand half's Gray pointers to zero in one
step, and their synchronizers can pass that jump a cycle ahead of the
channel reset. The free count and the sent count are therefore registered
on the clk_core side and cleared by the channel reset, so the framer never
sees the jump first. The receive side needs no such register, since its
valid flag is already a register behind the FIFO's empty compare.

The minimum reset length must cover every synchronizer that a reset reaches
through a crossing: the far half of each FIFO, the core-ready synchronizer
of each channel port, the channel reset's synchronizer, and the core and
ctl sides of each toggle or held level between ``clk_core`` and
``clk_ctl``. Two edges of the slowest of these clocks (``clk_ctl``,
53.3 ns) are enough, and we double that for margin, 8 ``clk_core`` periods
(106.7 ns). The minimum is the same at both speed grades, since ``clk_ctl``
sets it: it spans ten ``clk_nand`` edges at 10 ns and fourteen at 7.5 ns.
A channel's clk_nand half is cleared directly by either pin through the AND,
so its release is the only part that needs edges. Its clk_core half needs
edges at both ends of a clk_nand reset. The channel reset rises at most
three ``clk_core`` edges after the pin falls (two for the synchronizer, one
more if its first flop resolves late) and the half is empty at the edge
after, 53.3 ns at most, well within the minimum and so before the clk_nand
half can leave reset. The channel reset falls two or three edges after the
pin rises, and the clk_nand half keeps ``ch_rx_ready`` low until it has
seen that fall (Channel ports). The minimum and what each reset alone does
are given in the interface specification, Clocks, resets and power fail.

Memories
========

All eight macros are ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um.
Port 0 writes and port 1 reads. ``dout0`` is unused and ``wmask0`` is tied
high. The wrapper selects neither port while ``scan_en`` is high. Scan shift
loads random values into the flops that drive the enables, so the SRAMs
would otherwise be written with shift data, which corrupts the contents that
capture then reads, and would draw read and write power all through shift.

.. list-table::
   :header-rows: 1
   :widths: 20 8 26 23 23

   * - instance
     - count
     - holds
     - port 0 writes
     - port 1 reads
   * - ``u_directory_0`` to ``_3``
     - 4
     - dirty directory, 16,384 regions each
     - tracker merge, clear sweep
     - tracker, then walker
   * - ``u_ring`` of each framer
     - 4
     - one page of 512 data words
     - staging bank (vault), received data (restore)
     - stream (vault), staging bank load (restore)

The macro's read data is valid only after the falling edge, so every read has
half a cycle. The read data is registered at once, in the rows next to the
macro's ``dout1`` pins, and any logic on it waits for the next cycle. The
macros have a typical Liberty view only, so the timing figures that rest on
it are estimates.

In the R0 orientation the port-0 control pins are on the macro's west side,
``din0`` on the south edge towards the west, ``dout1`` on the north edge and
port 1's six side pins (``addr1`` and ``csb1``) on the east side.

Floorplan
=========

DFI data enters at the north edge and the channel streams leave at the
south, so the macros stand in two columns of four with the logic in a centre
channel between them. The west column is mirrored (MY) and the east column
is R0, so that both columns' port-0 side pins face the centre channel and
port 1's side pins face the outer corridors.

The wide, register-heavy part of the data path lies next to the DFI edge
and the ``clk_core`` root: rows 1 and 2 (north) hold the four framer rings,
and rows 3 and 4 the four directory RAMs. Framer ``k`` stands in row
``1 + k mod 2`` of column ``k / 2``, and directory RAM ``k`` in row
``3 + k / 2`` of column ``k mod 2``. The die is then crossed only by narrow
interfaces: the channel streams, split by clock at their FIFOs, and the
walker's region numbers. Release 1.1 had the two kinds the other way round,
with about 30,000 of its 46,700 cells 1.5 to 3.2 mm of route from the
``clk_core`` root, and both 128-bit line buses crossing the die.

Sizes
-----

Starting utilization is the floorplan step's own figure: the area of every
instance of the synthesized netlist, standard cells and the eight SRAMs, as
it enters the floorplan (before taps, the scan swap, port buffers and the
clock tree), over the core area. Sign-off's utilization counts macros the
same way. The synthesized netlist measures 323,300 um2 of standard cells and
2,276,300 um2 of SRAM, 2,599,600 um2 in all, so 45% gives a core of
5.777 mm2. At 1.30:1 (height to width) that is 2,108 x 2,740 um:

====================================  =============================
part                                  size
====================================  =============================
core                                  2,108.18 x 2,739.04 um (4,583 sites by 1,007 rows)
starting utilization                  45.0%
core height to width                  1.299
corridors, between core and die       2 x 25.3 um
die                                   2,158.78 x 2,749.92 um, 5.94 mm2
====================================  =============================

The width is the two macro columns (2 x 683.1 um) and the centre channel,
which takes the rest, 742.0 um from macro edge to macro edge. The height is
the four macro rows (4 x 416.54 um) and 1,072.9 um of strips and gaps.

Widths from the wiring
----------------------

The SRAM abstracts obstruct met1 to met4 almost entirely and met5 carries
the grid, so every signal runs in the channel, the gaps, the strips and the
corridors. Along a gap or a strip the wires run east to west on met3, at
1.47 tracks per um of height; along the channel and the corridors they run
north to south on met2 and met4, at 3.26 tracks per um of width. The macros'
pins set the crossing wires:

- ``din0`` (32), ``addr0`` and ``addr1`` (2 each) on the south edge and
  ``dout1`` (32), ``clk1`` and ``addr1`` (2) on the north edge, so each gap
  carries both neighbours' buses to the channel;
- ``addr0``, ``csb0``, ``web0`` and ``clk0`` on the side that faces the
  channel;
- five ``addr1`` pins and ``csb1`` on the side that faces the corridor.

Each section needs its wires at no more than 70% of its tracks, with the
halos (10 um at each macro edge) added. The height left over goes to the
sections whose cells need rows, which are now the north ones:

==============  ==============================================  =====  ======  ======
section         wires across the narrowest cut                  wires  needed  built
==============  ==============================================  =====  ======  ======
north strip     DFI pins above one column and their registers,   200    204     253
                row 1 ``dout1`` to its read registers, the
                register file's outputs to the control
gap 1-2         row 1 ``din0`` from its staging bank and row 2   71      89     300
                ``dout1`` per column
gap 2-3         row 2 ``din0`` and row 3 ``dout1`` per column,   88     106     170
                the region marks
gap 3-4         row 3 ``din0`` and row 4 ``dout1`` per column    71      89     130
south strip     two channel ports' stream pins and their         116    123     220
                clk_nand halves, row 4 ``din0`` and address
                pins per column
centre channel  channel streams, region numbers, the tree's      360    178     742
                runs and the read data of rows 3 and 4
corridors       port 1 side and far pins of four macros          40      18      25.3
==============  ==============================================  =====  ======  ======

Needed and built are in um, halos included. The macro columns stand flush
with the core edges, so their halos end at the core and the corridors
carry no halo; the corridors keep release 1.0's 25.3 um, on which routing
has been clean in every layout. In release 1.1 the gaps below
the framer rows and the south strip were the widest (250 and 300 um),
because each held a staging bank under its macro's ``din0`` pins. The banks
now stand in the channel against their macro's inner lower corner (design
review, F3), so about 80 wires enter each half-gap from a bank, and the
gaps of the directory rows carry only the macros' own buses. The height so
freed goes to gap 1-2, which lies amid the framer logic and the staging
banks of row 1, and to the north strip, which holds the datapath's read
side. The floorplan check holds the built widths, and ``make pictures``
counts the use of each section's met2 to met4 tracks at global route. In
run r38 (release 3.1), with release 3.0's (r34) and release 2.0's (r25)
beside it:

==============  ======  ======  ===========  ========  ========
section         use     worst   over (r38)   r34 use   r25 use
==============  ======  ======  ===========  ========  ========
north strip     49.0%   100%    0            49.0%     48.2%
gap 1-2         42.8%   100%    0            42.6%     43.1%
gap 2-3         44.5%   100%    0            44.4%     44.0%
gap 3-4         45.1%   100%    0            45.1%     44.8%
south strip     44.8%   100%    0            44.7%     44.4%
centre channel  71.3%   120%    1,709        71.4%     70.2%
corridors       37.2%   100%    0            37.2%     36.1%
==============  ======  ======  ===========  ========  ========

These figures count the tracks that the router's layer adjustments hold
back as used, so a gcell can read over 100% with tracks still free, and
"over" counts the gcells and layers above 100% (2,042 in r34 and 2,797 in
r25). The channel holds most of the logic, as in releases 1.1 and 2.0.
Release 3.0's tree has 59 runs where 2.0's had 36, and its balance cells,
yet the channel's use rose by 1.2 points and fewer gcells stand over
capacity. Release 3.1's runs, spread across the channel instead of
stacked at the root's x, leave fewer gcells over capacity again (1,709).
Detailed routing ended clean in all three.

Regions
-------

================  ==================================================================
region            content
================  ==================================================================
north strip       DFI flops in pin order along the edge with the read-data hold
                  delays, the clk_core controller at the centre beside
                  ``clk_core``, the datapath's read side
centre, north     the framers' logic and staging banks, the sequencer, the
                  vault control, the budget, the register file, the rest of
                  the datapath, the ``clk_core`` halves of the channel ports
centre, bottom    the outbound FIFOs' storage, in a band across the channel
of row 2          at the south end of the north half
gap 2-3, centre   the outbound read stages, at the bottom of the gap and
                  within 1.5 mm of route from ``clk_nand``
gap 2-3 and the   the tracker and the walker, beside the upper half of row 3,
channel at row 3  around the read stages
gaps              read registers above each macro's ``dout1`` pins: for the
                  directory at the channel end of the pins
centre, south     routing: channel streams, region numbers, the trees' runs
south strip       the ``clk_nand`` halves of the channel ports, each over its
                  own stream pins, the clk_nand controller at the centre
                  beside ``clk_nand``
outer corridors   routing to port 1's side pins only, no cell rows
================  ==================================================================

These units share one region, the channel from the bottom of row 2 up
and the north strip, and the placer arranges them inside it: the register
file, the vault control and the budget stand on the channel's west side
between rows 1 and 2, about 1.2 mm of route from the root. Boxes of
their own for each unit (the control in the north strip) overflowed
global routing (run r22).

Synthesis keeps unit names only on registers, clock gates and macros, so the
floorplan script gives every other cell the unit that most of its
neighbours on small nets belong to (the loads of its output counting
twice, and a gate whose nets are all large following the drivers of its
inputs), and holds each unit's cells to its region during global
placement only. A region keeps out every cell that
does not belong to it: with the registers alone held, their logic piled up
along the regions' edges and global routing did not converge (run r22).
Each channel port is split by clock: its registers by the controller that
clocks them. A FIFO's read mux (any cell with a storage word in its
fan-in) stays with the storage, so that one word crosses between the
halves and not all four or eight. Every other cell goes with most of the
registers that its output reaches, a clock gate counting as the registers
that it clocks, and a cell that reaches none with most of its neighbours.
Votes of neighbours alone put the gates ahead of ``ch_rx_ready``, which
mix the strip's state with the channel reset, in the north, and a gate
of each outbound read mux in the strip, each with 1 to 1.5 mm of wire on a
``clk_nand`` path. The inbound FIFO's storage and read mux stay with
``clk_nand`` in the south strip, and its read side and the word register
that feeds the framer's CRC (``rx_word_held``) with ``clk_core`` in the
north. Each channel's ``clk_nand`` half, with the output buffer and the
beat registers, has a box of its own in the south strip over its stream
pins: in one box for all four channels the placer spread a channel's
registers up to 800 um from its pins.

The outbound FIFO is split three ways. Its read side (fetch pointer,
write-pointer synchronizer, release pointer), the read register
``tx_read_word`` and the credit count form the read stage, on ``clk_nand``
without a clock gate. The read stages of all channels share one box at the
bottom of gap 2-3, centred on the ``clk_nand`` pin and sized for 50%
fill with its far corners 1.45 mm of route from the pin (445 by 30 um in
r51): the clk_nand trunk meets its insertion limit only within about
1.5 mm (design review, T3). The storage, its read mux and its write side
take a band across the channel at the bottom of row 2, the south end of
the north half (88 um high in r51). Gap 2-3 cannot hold the storage as
well: with the read stages (about 6,700 um2) and the tracker and walker
(about 17,400 um2) the storage (about 31,400 um2) would need 111,000 um2
at 50% fill against the channel's 108,000 um2 in the gap. The tracker and
the walker keep the rest of the gap, as in release 4.1. In r51 the
tightest gcells at global route (106% of what detailed routing can fill)
lie just above the read-stage box, where ``clk_core``'s far runs pass down
the channel, and ``clk_core``'s latest sink is a row-4 directory clock pin
at 3.39 ns routed at ss, against 3.17 ns in r47 on release 4.1's
floorplan.

Across the die run the Gray pointers of both FIFOs, the inbound FIFO's
words and the outbound read stage's registered hop to the output buffer
with its credit back. Every crossing path, words and Gray pointers alike,
is bounded by the crossing bound of the grade (the shorter period: 10 ns
at grade 1, 7.5 ns at grade 2). The outbound word crosses from the read
mux in the storage band to the read register, about 200 um, and the hop
and the credit are ``clk_nand`` paths of about 1.2 mm, each from a flop to
a flop.

The floorplan script reports the standard-cell density of each region at
placement (north strip, the two halves of the centre channel, each gap, the
south strip), and no region may exceed 65%.

Pins
----

========  =====  ==============================================================
edge      pins   groups
========  =====  ==============================================================
north     338    DFI in bit order, ``clk_core``, ``rst_core_n``
south     154    channel streams in channel order, ``clk_nand``, ``rst_nand_n``
west      127    AXI4-Lite, ``power_fail``, ``clk_ctl`` and ``rst_ctl_n`` in
                 the north strip; region marks in gap 2-3
east      37     test pins
========  =====  ==============================================================

The north edge has room for its pins at a pitch of 4.8 um. West pins enter
where the north strip and the row gaps meet the edge, since the corridors
have no rows: the marks where the tracker stands, the control port in the
north strip, whose 13 ns budget covers the way to the register file. Signals use met1 to met4, and met5 carries the grid.

Spare cells
-----------

About 1 % of the synthesized cell count stands as spare cells for
metal-only changes: 21 groups of 14 cells, each with four inverters, three
NAND2 and three NOR2 at drive 2, a mux2, one sdfxtp and one sdfrtp scan
flop, and a tie cell whose low output holds every spare input and the
flops' clocks. The groups are placed after global placement, one in every
region that holds logic and the rest where the cell area per group is
highest, and are named ``spare_*``. The gates and tie cells are held from
repair; the flops are not, since the tree builder stops on a held flop, but
they join no tree and no chain. The integration notes list the groups and
where they stand.

Clock tree and DFI budget
=========================

DFI outputs are timed against the clock at the block pin, so the clock
latency to the DFI output flops is part of what the block has:

=======================================================  ==========
step                                                     ns
=======================================================  ==========
period                                                   13.333
less the PHY's output budget                             -8.7
less setup uncertainty                                   -0.4
clock latency and output path, derated                   4.233
the same before the 5% late derate (4.233 / 1.05)        4.03
less clock to output                                     -0.70
less output buffer and wire                              -0.35
latency window of the DFI flops, slow corner             2.98
=======================================================  ==========

DFI output path
---------------

The budget's 0.70 ns from clock to output is a plain register's figure.
The DFI output registers are reset scan registers (sdfrtp), and in release
3.0 they could take no more than 2.72 to 3.05 ns of clock latency at the
slow corner before their outputs failed setup. ``make dfi-paths`` breaks
the worst path of each of the 172 registers into its parts on the final
extraction. Worst register of each layout, without derates:

=====================================  ==============  ==============
part                                   r34 (3.0)       r37h (3.1)
=====================================  ==============  ==============
register                               sdfrtp_4        sdfrtp_1
clock transition at the register       0.19            0.13 at most
load on the output                     11 fF           5 to 10 fF
clock to output                        0.971           0.728
port buffer and wire                   0.308           0.303
derate on the data path                0.064           0.052
latest clock arrival at slack 0        2.753           3.000
least over all 172 registers           2.715           2.985
=====================================  ==============  ==============

We traced four causes (r35):

- Size 4 is slower than the smaller sizes at these loads: at ss, 0.19 ns
  of clock transition and 11 fF the Liberty gives 0.97 ns against 0.83 ns
  at size 2. The repairs took some registers to size 1, which is faster
  still on a short net but slows down quickly with a scan wire.
- The scan input that each register also drives lay up to 147 um away,
  where the chain left the pin order, and put up to 25 fF on the output.
- The re-balance had made DFI leaves smaller to delay them, leaving up to
  0.21 ns of clock transition at the registers. Each 0.1 ns costs about
  0.04 ns of clock to output.
- Repair left clkbuf_2 and buf_1 port buffers, and in one layout put a
  clkbuf_1 between a register and its port buffer (0.18 ns, r37a).

With the chosen cells, 0.13 ns of clock transition and the pin's 20 fF
plus about 3 fF of wire, the path takes 0.728 ns from clock to output and
0.303 ns through the port buffer and wire, against the budget's 0.70 and
0.35 ns: a latency of 3.000 ns at most for the worst register, 2.985 ns
for the least of all 172, so the 2.98 ns of the table still binds. The
distance from register to pin (7 to 57 um) and the derate are small.
So a load other than the port buffer that lies more than 20 um from its
register is driven through a buf_1 beside the register, after the tree
and again before global route, and each register then takes size 1 and
its port buffer a clkbuf_2, both held from global route on, and any
buffer between them is removed there. On one layout, size 2 with buf_6
port buffers gave 2.979 ns at the least, size 1 with clkbuf_2 2.982 ns,
and size 1 also saves 1,700 um2 (r37g).
The DFI leaves take their size in the balance with the clock transition
at their registers held to 0.12 ns on the estimates, and the re-balance
after routing leaves them alone.

Controller
----------

The tree for ``clk_core`` starts at its controller at the north centre
(Clocking and modes, Clock controller). The pin's port buffer (clkbuf_16)
drives the controller's own registers, its enable latch (dlxtn_4) and
17 copies of its AND-OR (a22o_4), abutted beside it, and each copy drives
at most five of the loads below it: the run roots (59 in release 3.1, 60
in release 4.0, 82 in release 5.0) and the roots of the two DFI subtrees.
With twelve copies for 61 loads each drove six, which put the latest sink
0.05 ns later on the estimates (r37). The copies take the loads in order
of direction, five at a time, so 83 runs is the most that keeps five loads
a copy. The four copies added in release 5.0 load the pin's buffer with
25 inputs in place of 21, which costs about 0.03 ns there and as much in
the copies' input slew (r47).
``clk_nand`` has one AND-OR on its pin, ahead of its port buffer, driving
the roots of its five runs. The copies, the latch and the shift select's
AND are held from every repair once the tree stands.

The controller alone was tried on a placed database with ``make
controller-trial``, at the slow corner on placement estimates, with the
limits' input driver (buf_2) on the pin and clkbuf_16 loads beside the
copies (r31):

============================  ======  =====  ========  =======  ===========
structure                     copies  loads  to copy   copy     to roots
============================  ======  =====  ========  =======  ===========
copies on the pin             1       60     0.126     1.867    2.033
copies on the pin             6       10     0.288     0.682    0.973
copies on the pin             8       8      0.355     0.676    1.036
copies on the pin             12      5      0.475     0.641    1.117
one branch level, on the pin  2       5      0.169     0.451    0.986
one branch level, on the pin  3       3      0.208     0.418    0.956
behind the port buffer        8       8      0.452     0.526    0.983
behind the port buffer        12      5      0.473     0.441    0.914
behind the port buffer        16      4      0.501     0.434    0.933
============================  ======  =====  ========  =======  ===========

Each copy's input loads the pin, so on the pin the stage from the limits'
driver grows from 0.13 ns with one AND-OR to 0.48 ns with twelve copies
(design review, X2). Behind the port buffer the copies cost the buffer's
0.3 ns but no more as they grow in number, and twelve copies with five
loads each reach the run roots at 0.91 ns with 0.26 ns of slew, inside the
0.95 ns that the plan allows and against 1.22 ns in release 2.0 (pin, gate,
mux and branch). With 36 runs, where the north half's runs serve up to four
spines, six copies on the pin gave 0.85 ns, but the spine level cost more
than it saved.

``scan_en`` reaches the two controllers through a tree of its own, built in
the clock tree step once the controllers' cells stand beside their pins.
The port buffer of ``scan_en`` drives two buffers and nothing else:

- a buf_16 root beside it for the SCE pins of the scan registers and the
  clock gates, whose net the repairs buffer as they need;
- a trunk of buf_8 repeaters along the north strip to the controllers'
  column, where it forks into one branch for each controller, north to
  ``u_core_clock`` and down the centre channel to ``u_nand_clock``.

Repeaters stand at most 600 um apart, and each branch ends on its
controller's shift select AND and the first stage of its ``scan_en``
synchronizer. The port net, the trunk and the branches are held from every
repair. Repair buffers a net by its fanout and length, and on the one
shared net it had put ``u_core_clock`` behind a chain of buffers that also
served the scan registers (r43). At ss on the routed layout, the part of the test
protocol's 10 ns lead that is left at the shift selects is the same in
shift and capture. The buffers are counted from the pin to the AND, port
buffer included:

================  ==========  ==========  ==========  ==========
controller        r45         r45 lead    r50         r50 lead
================  ==========  ==========  ==========  ==========
``u_core_clock``  18 buffers  0.42 ns     3 buffers   10.23 ns
``u_nand_clock``  15 buffers  3.39 ns     7 buffers   8.77 ns
================  ==========  ==========  ==========  ==========

The lead at ``u_core_clock`` exceeds 10 ns because ``scan_en`` reaches its
shift select about 0.2 ns before ``clk_shift`` reaches the copies.

Structure
---------

Below the controller, every register path has these cells:

- the DFI output registers: the root of their subtree beside the
  controller, the delay cells that set its arrival, two or three levels of
  clkbuf_16 along the north strip, the clock gate (or, for the ungated
  sequencer registers, a buffer in its place) and the leaf;
- the DFI input registers: the same without the gate;
- every other sink: a run's root buffer beside the controller, the run's
  repeaters, a trunk buffer and a leaf (with the clock gate ahead of the
  leaf where the registers are gated).

Each DFI subtree serves only its own registers, at most 12 within 100 um
to a leaf, and is cut in halves along the strip, a buffer at the centre of
each half, until a trunk holds at most six leaves: the output subtree has
22 leaves under six buffers over 1 mm west of the controller, and the
input subtree 17 leaves east of it.

A run serves one spine's trunks (at most six within 600 um) in the north
half, or far items more than 1.25 mm below the root: one trunk, or at most
three macro clock pins on 300 um of fork wire, which hang on the fork
itself (design review, F2). The fork wire is the half perimeter of the
pins, which is the Steiner wire of three points (design review, H1). Far
items were grouped within 400 um up to release 3.1 and within a 300 um
box in releases 4.0 and 4.1. On release 4.0's placement the 400 um rule
put two trunks 434 um apart on one fork, whose repeater then took 0.42 ns,
and the near trunk held the latest sink at 3.35 ns (r39). With the box,
the seven latest runs of release 4.1 each served three far items (three
trunks, or two and a macro pin) on a short fork (150 to 280 um of wire),
so their sinks passed a fork repeater and a trunk buffer (0.37 and 0.31 ns on the global routes) that a run of
their own does without (r47). ``clk_nand`` and ``clk_ctl`` keep the
300 um box. It is a root buffer that drives a wide wire towards
the item nearest the controller through repeaters at most 1.2 mm apart,
the last at the fork; a run within 500 um of the controller forks at the
root itself. The repeaters follow the straight line from the root towards
the item, its x held inside the centre channel, 20 um clear of the macro
columns, and then go across to it. Stacked at the root's x, the runs'
wide wires detoured by up to 330 um and 60 % of their length around each
other (r37b to r37d). The repeater at the fork drives the run's trunks itself, and
where the run serves a single trunk it is that trunk, since a buffer at
the same place would only add a stage. A run's last repeater is left out
only where the one ahead can stand within 150 um of the fork, the
repeaters then a full segment apart, and never ahead of a macro clock pin
(design review, X1). A trunk serves at most ten leaves within 400 um, and a
leaf at most 16 registers within 120 um: a leaf buffer (clkbuf_16 for more
than eight registers, clkbuf_8 for five to eight, clkbuf_4 for fewer, and
the next size where the pins' half perimeter exceeds 120 um, within a
cluster whose longer side is 120 um at most) behind the clock gate,
copied with the same enable inputs for each further group, or straight on
the trunk for registers without a gate. A gate that drove its registers
itself put 0.21 ns of slew on the clock pins at tt, against sign-off's
0.15 ns, and a clkbuf_8 over eight registers 0.157 ns (r32). The
directory's read registers load on an enable rather than behind a gate,
since they stand at the far end of the tree.

The root, repeater and spine wires and the DFI subtrees take a wide rule
on met3 and met4 (0.6 um width and spacing, twice the minimum). The
global routes put 96 to 98 % of the root and repeater wire on those
layers. Trunks, leaves and gate outputs take the default rule. The wide
rule on clk_core's trunks put 53 % of their wire on met1 and met2 (37 %
without it), lengthened the runs around them and delayed the latest sink
by 0.03 ns on the global routes. Twice the width on the far runs adds
capacitance faster than it cuts resistance (0.15 ns at the latest sink
on the same routes). Neither is used (r47). All tree cells are clkbuf_16
except the
leaves. Every clock path is held to 0.5 ns of transition at every corner,
set in each mode's constraints as a clock-path limit and measured by the
clock report on the extraction of the final layout at every pin of the
trees. Repeaters 1.35 mm apart routed to 1.65 mm of wire and 0.56 ns (run
r23b). At 1.2 mm the worst was 0.43 ns in r25, but one segment of 1.17 mm
routed to 1.48 mm and 0.52 ns in r32, and runs stacked at the root's x
routed up to 1.86 mm on segments placed at 1.2 mm (r37c). The ECO stage
moves the repeaters of a run over 0.49 ns back, or splits the net
(Closure after routing).

Stage budget
------------

The stage delays at the slow corner on the placed trees of release 3.0
(r31, r32) are: the pin and its buffer 0.40 to 0.45 ns, a copy of the
AND-OR with five loads 0.44 to 0.46 ns, a root or repeater that drives 0.6
to 1.2 mm of run 0.40 to 0.55 ns, the fork's repeater 0.37 to 0.43 ns, a
trunk 0.30 to 0.36 ns, a clock gate ahead of its leaf 0.31 to 0.35 ns and a
leaf 0.25 to 0.31 ns, with 0.00 to 0.03 ns of wire between stages. Each
class's latest sink on the placed tree before the balance (``make
clock-estimate``, stage by stage with the wire ahead of each) and the
routed arrivals after the balance and the re-balance (clock report) are
given in the run records; their summary at ss for release 3.1 (r37h, and
r38, which repeats it):

============================  ======  ==============  ==============  ==============
sinks                         count   placed, before  placed, after   routed
============================  ======  ==============  ==============  ==============
DFI output registers          172     2.36 to 2.51    2.70 to 2.74    2.84 to 2.89
DFI input registers           145     2.12 to 2.16    2.63 to 2.69    2.76 to 2.84
registers of the north half   6,457   1.92 to 3.04    2.67 to 3.04    2.74 to 3.14
framer SRAM clock pins        8       1.84 to 2.33    2.68 to 2.81    2.76 to 2.93
tracker and walker            359     2.40 to 3.11    2.66 to 3.11    2.83 to 3.28
directory read registers      128     2.37 to 2.83    2.76 to 2.89    2.91 to 3.04
directory SRAM clock pins     8       2.27 to 2.60    2.69 to 2.87    2.87 to 3.07
``clk_nand``                  968     1.68 to 2.17    1.71 to 2.17    1.75 to 2.22
============================  ======  ==============  ==============  ==============

The latest sink is a walker register at 3.28 ns routed, 1.6 mm of run
from the root: pin and port buffer 0.41, AND-OR copy 0.47, run root 0.46,
repeater 0.48, the fork's repeater 0.46, trunk 0.37, clock gate 0.35 and
leaf 0.28 ns. The fork's repeater drives three trunks over 400 um, and
each trunk six gates and leaves over 230 um, so the trunk stage cannot go
without a fork load of about 18 gates over 600 um of wire. It stays, and
the clock gate stays with every gated leaf.

Release 4.0's first layout on release 3.1's flow (r39, repeated by r40)
drew the placement and the clustering again around the changed netlist,
and one leaf became the latest sink at 3.35 ns: 16 registers of channel
2's outbound FIFO, whose trunk lies 1.44 mm below the root and so shared a
far run with a second far trunk 434 um away. The fork's repeater drove
both (0.42 ns), and the trunk six leaves over 317 um, while every other
sink lay at 3.28 ns or earlier. With far items grouped within 300 um (run
above) the latest sink is a tracker register at 3.19 ns, behind a far run
of three trunks that the change left as it was (3.22 ns in r39), and the
window at ss is 2.72 to 3.19 ns (0.47 ns, r41).

Release 4.1 keeps this flow. Its netlist placed that run's fork 157 um
further west, and the run's second wide segment was routed 160 um longer
than its placed distance, so the same tracker register is the latest sink
at 3.22 ns and the window at ss is 2.70 to 3.22 ns (0.52 ns, r43 and r45).

Release 5.0 gives each far trunk of ``clk_core`` a run of its own (run
above), so the tree has 82 runs and needs 219 delay cells for its balance
in place of 697. The latest sink is a directory read register at the end of
a run of three repeaters (2.8 mm of wide wire), at 3.17 ns routed:
pin and port buffer 0.46, AND-OR copy 0.48, run root 0.51, repeaters 0.53,
0.50 and 0.34 (the last drives the leaves) and leaf 0.27 ns. The window at
ss is 2.62 to 3.17 ns (0.55 ns, r47). The 3.0 ns target stays missed:
a far sink still passes the controller (about 0.95 ns), two or three run
stages of 0.45 to 0.53 ns, the repeater that drives its leaves and the
leaf.

Balance and window
------------------

Delay cells balance the early branches up to 0.30 ns below the latest
sink on the estimates, ahead of the leaves and at the far macros' clock
pins, and never sit on the path of the latest sink. A clkbuf_1 ahead of a
macro clock pin put 0.1505 ns on it at tt (r23c), so the cell next to a
macro pin is at least a clkbuf_4. No delay cell adds less than about
0.25 ns ahead of a leaf at ss, so the balance on the estimates reaches its
floor only to within that step.

The DFI subtrees are balanced each as one structure, and no leaf of them
is padded. In the output subtree each ungated leaf takes the buffer in
place of a gate (clkbuf_1 to clkdlybuf4s18_2) that brings it nearest the
gated leaves' mean. Each leaf of either subtree then takes the size,
clkbuf_4 to clkbuf_16, that brings it nearest its subtree's median with
at most 0.12 ns of clock transition at its registers. Delay cells ahead of
each subtree's root then set its arrival, to within 0.04 ns of 2.72 ns on
the estimates, the last cell overshooting by up to 0.03 ns.
The subtrees gained 0.12 to 0.20 ns in routing (r37a to r37h), so they
land at about 2.9 ns, within the DFI output paths' limit of about 2.98 ns
(DFI output path) and within 0.55 ns of the latest sink.

The gate before routing, on the estimates at ss (``make clock-estimate``):
a DFI output spread of 0.10 ns at most, the output band's top at 2.78 ns
at most, and both DFI bands no more than 0.47 ns below the latest sink, so
that routing gains of 0.12 ns at the DFI registers and 0.25 ns at the
latest sink leave them inside the 0.6 ns window (design review, D1). The
routed bands are judged by the clock report's skew and DFI rows. Figures
at ss in func:

==========================  ======  ===============  ==============
sinks                       count   placed (r37h)    routed (r37h)
==========================  ======  ===============  ==============
DFI output registers        172     2.702 to 2.742   2.842 to 2.887
DFI input registers         145     2.634 to 2.687   2.756 to 2.835
latest sink                         3.112            3.277
==========================  ======  ===============  ==============

Routing spreads the other placed arrivals by 0.17 to 0.25 ns at the latest
sink (r32, r34, r37h). So the ECO stage begins with a round that mends the
slew of long tree nets and two re-balance rounds on the extraction at ss
(Closure after routing): a leaf or macro pin outside the DFI subtrees
whose latest sink lies 0.55 ns or more below the latest sink is padded to
0.35 ns below it. A pad takes a shortfall of 0.2 ns or more, and a leaf is
judged by its latest register, so an earlier register of the same leaf can
stay lower: in r37e, at a floor 0.4 ns below the latest sink, the earliest
north register stayed 0.603 ns below it. The clock report judges every
register.

The DFI read data is registered about 2.85 ns after the edge at the pin
and changes 1.5 ns after it, so each of the 145 read inputs passes three
delay cells (dlygate4sd3, dlygate4sd2 and dlygate4sd1, about 1.85 ns at
the slow corner and 0.65 ns at the fast one) placed beside its register
in the north strip at placement. The check at the slow corner needs 1.5 +
0.95 d >= 1.05 x 2.9 + 0.05 plus the register's hold time (about
0.07 ns), so d of about 1.75 ns. With d of 1.85 ns the input registers can
take about 2.99 ns at ss; routed they lie at 2.76 to 2.84 ns (r37h), and
at 0.97 to 1.17 ns at ff, where the cells give about 0.65 ns. Hold is
repaired at both corners: the ECO rounds repair it on each corner's
extraction.

``clk_nand`` starts at the south centre with the same cells (``clk_nand``
below). ``clk_ctl`` is built by the same
script and delayed ahead of its mux towards the mean latency of
``clk_core``. In shift mode ``clk_shift`` uses the same trees below the
controllers' AND-ORs. ``clk_shift`` reaches each controller (all copies of
its AND-OR, or clk_ctl's mux) through a root buffer beside its port buffer,
with repeaters at most 1.2 mm apart on wide wire, and is padded to one
arrival there, the clk_nand controller later again by as much as its tree
is shallower than clk_core's: the difference of the two trees' mean depth
below their AND-ORs on the estimates. Routed at ss (r37h), clk_ctl lies at
2.60 to 3.02 ns in func (skew 0.43 ns), and in shift the three trees at
4.29 to 4.83 (clk_core), 4.17 to 4.65 (clk_nand) and 4.18 to 4.61 ns
(clk_ctl). The controllers' own synchronizers, pulse
count and pulse enable run on the free functional clock ahead of the
AND-OR. They feed the enable latch, whose checks and the data checks at
the copies time them, and the clock report leaves them out of the window
and the skew figure.

``make clock-estimate`` reports the arrivals of each class at the slow
corner on the placed tree, before and after the balance, in func and
capture, with each class's latest stage table and the slowest and longest
far fork. ``make clock-estimate-route`` reports the same on the global
routes of the balanced tree, where the detours of the runs show. ``make clock-report``
measures insertion, skew and clock-pin slew at every corner and mode on
the final extraction, and the arrival of ``scan_en`` at every copy's shift
select against the 10 ns lead that the test protocol gives, in shift and
in capture.

``clk_nand``
------------

Most ``clk_nand`` sinks lie in the south strip: each channel's nand half
with its output buffer, beat registers and inbound FIFO, and the clk_nand
controller at the centre beside the pin. Their runs go along the strip
from root buffers beside the controller's AND-OR, as for ``clk_core``.

The outbound read stages (208 registers at four channels) lie at the
bottom of gap 2-3, about 1.2 mm above the pin (Regions). They take a trunk
of their own. The tree script holds their clock pins off the root net while
the strip's tree is built, then gives them a root buffer beside the
AND-OR, 1.2 mm of wide wire up the centre channel to one repeater, two
trunk buffers and 16 plain leaf buffers, with no clock gate on the way.
At ``clk_core``'s routed stage delays a sink 1.5 mm from the root arrives
at about 3.2 to 3.3 ns and each further run stage adds about 0.5 ns, so
the read stages must lie within 1.5 mm of route from the pin and hang on
plain leaves to keep the 3.5 ns limit (design review, T3). The balance
pads the early branches of both towards 0.30 ns below the latest sink, as
for ``clk_core``.

The latest read-stage sink on the placed tree at ss, before the balance
(r51, ``make clock-estimate``):

========================  ========  ========  ==========
cell                      delay ns  slew ns   drives um
========================  ========  ========  ==========
pin to the AND-OR         0.13
AND-OR (a22o_4)           0.42      0.22      26
read root (clkbuf_16)     0.43      0.26      1,209
repeater (clkbuf_16)      0.37      0.14      259
trunk (clkbuf_16)         0.36      0.20      231
leaf (clkbuf_16)          0.33      0.12      58
register clock pin        2.08
========================  ========  ========  ==========

The strip's latest sink, an output buffer entry behind its clock gate,
arrives at 2.43 ns, so the read stages fall inside the strip's window and
the trunk adds nothing to the domain's insertion. Arrivals at ss:

========================  ======  ==============  ==============  ==============
sinks                     count   placed, before  placed, after   routed
========================  ======  ==============  ==============  ==============
south strip               1,288   1.77 to 2.43    1.97 to 2.42    1.99 to 2.48
outbound read stages      208     2.07 to 2.08    2.07 to 2.10    2.12 to 2.15
========================  ======  ==============  ==============  ==============

Routed, ``clk_nand`` spans 1.99 to 2.48 ns at ss (skew 0.49 ns), 0.73 to
0.89 ns at ff and 1.10 to 1.34 ns at tt, with 0.29 ns of clock-path slew
at most (at the read trunk's repeater), and 4.12 to 4.61 ns in shift at ss
(r51, ``make clock-report``). Release 4.1 had 1.84 to 2.31 ns (skew
0.47 ns). One tree serves both grades, since the grade changes the period
and not the tree.

Repair margins
--------------

The repairs before routing judge slew, load and hold on wire estimates,
which miss the routed extraction by more on longer nets. Their margins are
the 99th percentile of that gap, measured on release 1.0's layout (run
r16). Run r26 measured it again on release 2.0's layout. There the hold
margins on a fixed netlist and the global-route margins of nets over
100 um still cover it, while short nets at global route (11.4 % of slew,
12.8 % of load), the placement slew of short and medium nets and hold
measured from the step databases (p99 0.105 to 0.144 ns) exceed their
margins, so the ECO rounds repair more. Slew and load are repaired in one
pass per class of net length, longest first with the shorter nets held,
since the constraints take one transition limit for the whole design.

Data nets are held to the kit's own limit at the slow corner, 1.5 ns,
which sign-off and the ECO read. Every step up to routing (synthesis,
placement, the repair after the tree, global route) repairs to half of it,
0.75 ns, below these margins, so that the estimates' misses stay covered.
The ECO then gives back the cells that the extraction shows in excess.
Clock paths keep 0.5 ns.

The SRAM's address and mask pins carry a 0.04 ns limit in its Liberty that
no cell meets and its tables do not go beyond. Sign-off waives that limit,
and these pins are held to 0.6 ns at ss on the final extraction in every
mode instead, which ``make sram-pin-slew`` checks. The layout's copy of the
Liberty sets 0.5 ns on them, so that every repair step, the ECO's slew
rounds and the recovery's guard included, aims below that. The read setup
at these pins is still timed on tables read beyond their last index, so it
is an estimate.

=============  ===============  ==================  ==================
net span (um)  placement slew   global-route slew   global-route load
=============  ===============  ==================  ==================
under 100      5 %              10 %                10 %
100 to 500     12 %             20 %                25 %
over 500       16 %             25 %                30 %
=============  ===============  ==================  ==================

At global route the margins are the p99 gap between the global-route
estimates and the extraction. At placement they cover only the gap
between placement and global-route estimates, since the repair at global
route follows: the ratio of the two p99 slew gaps is 1.00, 1.12 and 1.19
by class. Every repair estimates wires by the slow corner's extraction
rules, on which the gap was measured; on the layer values alone the
placement repair saw long nets 20 to 30 % faster, and the repair after
the tree found 859 slew misses again (run r19). Loads at placement keep
10 %, since they bind on a handful of nets. The repair after the tree keeps the limits alone and mends what the
tree's gate copies and moves broke. Hold is repaired to these
margins at the fast corner:

==============================  ======  =====================
repair                          margin  measured gap (p99)
==============================  ======  =====================
func, after the tree            0.10    0.099
shift, after the tree           0.12    0.120
capture, after the tree         0.10    0.092
func, at global route           0.08    0.072
==============================  ======  =====================

The ECO rounds on the routed database repair what lies beyond these
margins, on the extraction itself.

Closure after routing
---------------------

The routed database goes through an ECO stage before the final one, in
eleven rounds, each on the previous round's result. The first ten each work
on a fresh extraction of it:

- clock slew: a clk_core tree net over 0.49 ns of slew at ss that ends in
  a run of single repeaters has them all, the fork's repeater included,
  moved back towards its driver by a third of its placed length, as long
  as the fork's own net then spans 1,150 um at most (placed, half
  perimeter), which adds no stage. The moved nets are extracted again by
  the rounds after, and the clock report measures slew at every pin of
  every tree on the final extraction. Any other such net is split halfway with a
  clkbuf_16. A split added 0.45 ns to a run and made its padded branches
  the latest sinks (r37b), and moving repeaters in the round that also
  re-balanced left the re-balance reading stale wires and 4.22 ns at the
  latest sink (r37d);
- clock, twice: the re-balance of clk_core at ss (Balance and window).
  These and the round before are the only ones that change the tree, and
  they route its changed nets again;

- func: from each corner's extraction of the routed layout, the driver of
  every pin over 1.2 ns of slew (80 % of the limit) or over its load at the
  slow corner takes a stronger size. The slew is read in func and again in shift mode, since
  the layout tool gives no slew to buffers of scan wires in func (sign-off
  read 1.21 ns on such a chain that the functional reading had passed).
  The remaining long nets get buffers at a 25 % margin, and setup and hold
  are repaired in func. The test pins are freed from case analysis for the
  slew figures, since the mode holds them constant and hides their nets;
- slew, twice: the slew repair again, for the wires that the earlier
  rounds added or moved, the first in shift mode, where the scan wires are
  timed. One such round left 8 pins over the limit on wires that it had
  added itself, so the second only upsizes;
- shift and capture: hold alone, with that mode's constraints, for the
  paths that only those modes time and for those that the larger drivers
  of the slew rounds made faster (a scan input missed by 0.031 ns when the
  slew rounds came last);
- recovery: every cell that repair or synthesis sized above the smallest
  size, and every hold delay cell, is tried one size smaller (a delay cell
  as a ``clkbuf_1``), largest gain first, and keeps the change where it
  keeps its guards. The round times each change in grade 2's func mode at
  ss and ff on the extraction. Grade 1's func and both grades' shift and
  capture are read from tables of slack by cell, which sessions of their
  own write on the same extraction, and a cell whose slack there lies below
  func's takes the difference on its guard. The guards are 0.5 ns of
  setup, 0.05 ns of hold and 1.2 ns of slew (0.5 ns on nets to the SRAMs).
  The clock trees, held cells, port buffers, spares, the DFI delays, the
  scan_en tree, antenna cells and every cell below the reset pins keep
  their sizes. The buffers below the test pins step down by slew alone,
  with the test pins freed, since no mode times them. The round follows
  the hold rounds, so that it times their buffers and none of them lands
  later on a path that it has narrowed (r57);
- slew, once more: upsizing only, for the antenna buffers that the hold
  rounds add and the wires that the recovery moved;
- late func, late shift and late capture: the functional, shift and
  capture rounds again, on the open extractor's reading of the layout,
  which is the one that sign-off makes. The rounds before them read the
  layout tool's own extraction, which gives 5 % more wire capacitance than
  the open extractor's at the median but up to 32 % less on some nets
  (r60). The figures after the stage are read the same way;
- contacts: router contacts against the cells' own contacts (below). It
  times nothing and reads no extraction.

Hold is repaired on the extraction itself with a margin of 0.025 ns. This
extraction reads hold slack at ff 0.017 to 0.025 ns (p99) higher than
sign-off's (r36): release 3.0's worst shift end read +0.025 ns on it and
+0.002 ns at sign-off, and the earlier margin of -0.0001 ns did not cover
that gap. The margin adds about 200 hold buffers (r37g). It covers the
99th percentile, not the worst end, and the last slew round, which only
upsizes, comes after the hold rounds: sign-off's hold check at every
corner and mode judges what remains (design review, D4).

Each round legalizes only the new and changed cells and routes their nets
again with antenna repair and fill, and a round that leaves routing
violations is not written. After the clock rounds the clock nets and every
cell on them are held.
The repair after global routing works from global-route estimates, which
miss the detailed router's detours.

Router contacts on cell contacts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reaches a cell's li1 pin through an mcon contact of its own
(``L1M1_PR``, 0.17 um square) and keeps it off the cell contacts that the
cell's LEF lists, as pin shapes or obstructions. The LEF lacks a few. Of
the 4,233 contacts of the 213 masters placed in release 5.0, 8 lie in the
GDS alone: the ``RESET_B`` contact of ``sdfrtp_1``, ``_2`` and ``_4``, the
``SET_B`` contact of ``sdfstp_1``, ``_2`` and ``_4``, and two inner
contacts of ``xor2_2``, which together have 9,327 instances. A router
contact can overlap such a contact, and the deck then sees one merged
cut. Outside the memory core the kit's KLayout deck wants every mcon
shape to be a rectangle (ct.1), with no edge longer than 0.17 um (ct.1_b),
and 0.19 um from the next one (ct.2). A router contact that coincides with
a cell contact breaks none of them. In r52 a router contact overlapped the
``SET_B`` contact of ``u_sequencer.gap_write[1]`` (``sdfstp_1``) by
0.045 um, and the deck saw a cut 0.295 um long (ct.1_b).

The last ECO round finds every such case by query on the routed database,
with no cell named in advance:

- the masters placed, less the macros, are read from the kit's cell GDS
  at run time. Each master's contacts are taken in its own frame, which
  must match the LEF (met1 rails from 0 to the LEF width, and every
  contact that the LEF lists present in the GDS). A master that is missing
  or cannot be read stops the round. The contacts in the GDS alone are
  listed by master;
- the mcon cut of every via in the routed wires of every net other than
  the supplies is placed against the contacts of each cell near it, with
  the cell's orientation (R0, MX, MY and R180 occur), and each pair is
  judged by the three rules above;
- no router contact may lie over a macro or within 0.19 um of one, since
  a macro's contacts are not read, or the round stops;
- each pair found is reported with the cell, its master and orientation,
  the pin whose LEF shapes hold the cell contact, the router contact's net
  and the overlap or distance;
- each cell contact found gets an obstruction on the mcon layer, which the
  router keeps its contacts off by the contact spacing, and the router
  contact's net and the cell's other nets except its clock are routed
  again;
- the query runs again on the routed result, and the round stops on any
  pair left or any routing violation, because the round's input still holds
  the pairs that it repairs. A round that finds nothing passes its input on
  unchanged.

``make contact-query`` runs the same query on any routed database
(``CONTACT_DB``, the final one by default) and fails on each pair found.

Reset nets against their neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net from an asynchronous set or reset pin back through buffers and
inverters to the first other driver is judged on the final layout, at ss
and ff, from an extraction that keeps the couplings (``make reset-noise``).
The victim is held by its driver's output resistance R across its total
capacitance C, so tau = R C. A neighbour with coupling Cc and edge time t
lifts it by (Cc / C) (tau / t) (1 - exp(-t / tau)) of the supply, and the
figure of a net adds this over all its neighbours, as if they switched
together. The limit is 0.30 of the supply: the receiving input switches
near half the supply, and 0.20 of it is kept as noise margin.

Release 1.0 (run r15) has 366 such nets ahead of 3,069 pins. The net that
the repair after the clock tree warned about (net13896, 0.74 of the supply
on estimates) is a 6 um stub on the routed layout at 0.011. Four nets are
over the limit at ff on the sign-off extraction, the worst net32872 at
0.394, so the check fails on that release.

Since then every such net is routed at three times the minimum spacing,
by a non-default rule set before global and detailed routing, and the
driver of each one longer than 200 um takes the largest size of its kind
before global routing. Spacing keeps neighbours off the same layer only,
and a lower driver resistance lets less of the coupled charge through.
On the layout of run r20 the worst net is at 0.264 of the supply at ff,
and none is over the limit.

Power grid
==========

The grid has met1 followpins, met4 vertical straps over the standard-cell
areas and met5 horizontal straps over the whole core, with block pins on the
met5 straps at the west and east edges. Each macro has met4 ``vccd1`` and
``vssd1`` straps down its sides. To cross each of them at least four times
over the macro's 416.54 um height, the met5 straps of each net are at most
104 um apart.

The limit is a static drop of 3% of 1.60 V, 48 mV, on each rail at the slow
corner, counting 8 mW (5 mA) per SRAM, 40 mA for the eight. We size met5 for
twice that current. A 1.6 um met5 strap (0.0285 ohm/sq) across the 2,108 um
core has 37.6 ohm, and fed from both edges with an even load its drop is
one eighth of its current times that. At 100 um per net over the 2,739 um
core, 27 straps of each net carry 80 mA with 13.9 mV of drop, which leaves
the rest of the budget to met4, the followpins and the vias. The drop is measured in sign-off with the
workload's power.

The chip top's own drop to the block pins adds to the block's, so the chip's
budget must take the block's 3% as the block's share.

Scan
====

The block has full scan in 16 chains of at most 600 flops, stitched by
location after a first global placement. Where the domains allow it, every
chain keeps to one clock domain and each domain takes whole chains, which
holds while ``ceil(flops / 600)`` summed over ``clk_core``, ``clk_nand`` and
``clk_ctl`` is at most 16. Only where that sum is over 16 may a chain cross
from one domain into another, through a lockup latch at the boundary, and
the total must then fit 16 chains of 600 (9,600 flops). No chain, and no
segment ahead of a lockup latch, ends on the first stage of a synchronizer.

The planned flops at ``NUM_CHANNELS`` = 4 were about 8,300: DFI 340,
staging banks 2,048, channel FIFOs 1,900, framers 1,000 plus 640 for the
restore header and CRC, datapath 700, control and registers 1,700. Release
5.0's channel ports add the outbound read stages, output buffers and sent
counts on ``clk_nand`` and the inbound word registers and sent-count
synchronizers on ``clk_core``. Counted from the grade 2 netlist:

==========  =====================  ======================  ===========
domain      flops (release 4.1)    flops (release 5.0)     chains
==========  =====================  ======================  ===========
clk_core    7,261                  7,447                   13 alone
clk_nand    968                    1,504                   3 alone
clk_ctl     475                    475                     1
total       8,704                  9,426                   16 (17 alone)
==========  =====================  ======================  ===========

By domain alone release 5.0 needs 13 + 3 + 1 = 17 chains, so the scan
step joins clk_core and clk_nand into 15 chains, one of them across the
join, and clk_ctl keeps one. The 9,426 flops leave 174 of the 9,600
places. The receive FIFOs stay four words deep, since eight would add 528
clk_nand flops and no longer fit.

The counts that bind are the flow's. The scan step counts the flops of each
domain and gives each ``ceil(flops / 600)`` chains. If they need more than
16, it joins domains end to end, with the fewest joins that fit and, among
those, the order that leaves the most chains spare, and cuts each joined
group into chains of equal length. It stops only if no join fits. The spare
chains go one at a time to the domain or group with the longest chains.
The number of channels was set at 4 under the per-domain rule, which at
``NUM_CHANNELS`` = 5 needs about 18 chains.

At 25 MHz a full load of 600 flops takes 24 us.

Chains across domains
---------------------

A chain that crosses a join shifts through its segments in order, one
segment a domain, with a lockup latch between each segment and the next.
We use ``sky130_fd_sc_hd__dlxtn_1``, placed beside the last register of the
launching segment and clocked from that register's own clock net. The latch
is transparent while that clock is low, so it takes the new bit half a
cycle after the launching edge and holds it through the next rising edge.
The first register of the next domain then captures the held bit whatever
the skew between the two shift trees, up to half the shift period (20 ns).
In shift mode the launching register to the latch is timed as a full
cycle, and the latch to the next register as half a cycle from the falling
edge.

- The latch adds no shift cycle, so a chain's length is its flop count.
- A segment behind a latch holds no falling-edge register, because such a
  register captures on the same falling edge on which the latch opens. The
  scan step moves a receiving domain's falling-edge registers to its far
  end, out of the shared chain, and stops if one is left.
- The first domain of a group runs toward the second, and each later domain
  starts from the end of its order nearer to the last register before it,
  so that the latch and its hop stay short.
- The chain file gives a crossing chain the domains in order as its clock
  (``clk_core,clk_nand``), a ``segment`` line with the domain and flop count
  ahead of each segment, and a ``lockup`` line with the latch's name between
  segments.
- In functional and capture modes the latch output reaches only a scan data
  pin, which ``scan_en`` deselects.

The chains are ordered again once the clock tree stands, before any timing
repair, because almost every hop from one register's output to the next
one's scan input is a hold path across the spread of the tree. Scan data
moves from ``scan_in`` to ``scan_out``, so a hop is safe for hold when the
capturing register is clocked no later than the launching one. The
reorder works as follows:

- Each domain keeps its chains and their ports. Its leaf groups (the
  registers of one leaf, a gate or a plain leaf buffer) are cut into
  compact parts by repeated halving along the longer side of their spread,
  in proportion to the chains on each side, and each part takes the ports
  of the chain it shares most registers with, one part to one chain,
  largest overlap first.
- Within a chain the groups go from the latest clock arrival at ss on the
  placement estimates to the earliest. Arrivals are taken in bins of
  0.1 ns, within which location decides, so inversions stay below the bin.
- Falling-edge registers still lead, and the DFI port registers, clocked
  1.0 to 1.5 ns earlier than the rest of ``clk_core``, close their chains.
  No chain ends on the first stage of a synchronizer.
- A chain across domains keeps its segments, their registers and its
  latches. Each segment is ordered as a chain of its own, and each latch
  moves onto the clock net of its segment's new last register and beside
  it.
- A leaf group is cut between two chains only where no cut between whole
  groups keeps every chain within the bound, which happens when the chains
  are filled to within a few flops of it.
- Every scan input takes its new predecessor's output net. The repeaters
  between each port and its chain end stay, and the first and last
  registers join that path at its point nearest to them with even
  polarity. Repeaters left driving nothing, hold buffers of old hops among
  them, are removed.

The placed order is kept for the floorplan and scan check, and the order
after the tree is what the hand-off, the chain trace and the scan
simulations read. On the release tree of run r15 the reorder gave:

==========================================  ===========  =============
figure (shift mode, estimates)              as placed    reordered
==========================================  ===========  =============
hops to a later clock, worst                1.889 ns     0.097 ns
scan wire, Manhattan                        281.5 mm     279.2 mm
hold endpoints below 0 ns                   240          233
hold endpoints below 0.3 ns                 8,388        7,406
of which scan inputs                        6,625        5,676
hold buffers for a 0.1 ns margin            830          791
repeaters removed                           \-           938
==========================================  ===========  =============

Most scan hops stay below a 0.3 ns margin at the fast corner even when
both registers share a leaf, so the reorder removes the large misses but
not the count that a 0.3 ns repair pads. The shift repair therefore takes
the measured margin of 0.12 ns (see Repair margins).

Size and channels
=================

The plan was about 36,000 cells at ``NUM_CHANNELS`` = 4, of which about 8,800
flops, in about 0.42 mm2. The first full synthesis (run r01) gave 31,008
standard cells, of which 9,245 flops and 196 clock gates, in 0.344 mm2, so
the planned size is 31,000 cells. Every cell serves the function: no logic
is added to reach a size.

After the first synthesis ``NUM_CHANNELS`` is set, within 3 to 6 and within
the scan capacity rule, to the value whose cell count is nearest 36,000. By
the scan rule only 3 and 4 qualify. Any value other than 4 changes the number
of SRAMs and reopens the floorplan.

Throughput
==========

A channel drains 16 bits per ``clk_nand`` cycle, 200 MB/s. A page of 1,034
beats takes 10.34 us and carries 2,048 data bytes, so a channel with no idle
beat carries 198.07 MB/s of data, and four carry 792.3 MB/s. With ``k`` idle
beats between pages the steady rate is ``2048 / ((1034 + k) * 10 ns)``:

====  ==============
k     MB/s
====  ==============
0     198.07
1     197.87
2     197.68
3     197.49
====  ==============

The goal is 197.5 MB/s per channel, which allows 1,036.96 beats per page,
so at most two idle beats. The design sends none while ready is high. The
bench's figure runs from the
first to the last data beat over 16 pages or more, which leaves out the last
page's trailer and CRC and favours the figure slightly. The difference in
start between channels works the other way.

The rest of the path is faster:

- DRAM reads: one 64-byte line every four cycles is 1,200 MB/s. Where the
  rotation puts two reads in one bank group, one read every five cycles
  still gives 960 MB/s. Refresh takes about 35 of every 585 cycles, 6%, so
  even the slower rotation carries about 900 MB/s against the 792 MB/s that
  the channels take.
- Staging banks: each takes a line every 16 cycles, 300 MB/s per framer, so
  the sequencer's rotation over four framers matches one line every four
  cycles.
- Transmit FIFO: the core side writes a word per ``clk_core`` cycle, and
  the nand side reads one every two ``clk_nand`` cycles (20 ns, 15 ns at
  grade 2). The read side stands beside the storage and frees a word as it
  enters the read register, so the pointer round trip through both
  synchronizers, the framer's issue stages and the FIFO write takes about
  90 ns, six words at grade 2's rate, and eight words keep the stream
  busy. The output buffer's own round trip is covered by its depth
  (Channel ports). The workload run measures 197.9 MB/s per channel at
  grade 1 and 263.9 MB/s at grade 2.

The DRAM side is the faster, so the rings fill and the line reads wait on
the credits. The framer prepares the next page's header while the current
page's CRC leaves, and the next page's first lines are already in the ring,
so the first beat of a page follows the last beat of the one before with no
idle beat.

The rings are empty when a vault's reads start, and during the first page
the DRAM side gains only about two cycles per line on each stream at grade
2 (a line every 16 cycles against one every 18). A refresh there holds the
reads for about 35 cycles and stalls every stream inside its first page,
by up to 0.9 MB/s per channel. The sequencer therefore refreshes early
while it waits for the first region (DFI sequencer). With four dirty
regions, every ``ch_tx_ready`` high and PHY latency 12, we measure 263.91
to 263.93 MB/s per channel at grade 2 with the first region at each of
193 words from word 1 to word 2035.

Restore has no throughput target. Each framer takes one page at a time and
holds its channel while it writes that page to the DRAM, and the four-word
receive FIFO does not cover the pointer round trip. We expect about
250 MB/s over the four channels.

Metal-only change (release 2.1)
-------------------------------

Release 2.1 added IRQ_STATUS.VAULT_TRUNCATED, its enable and ID version 2
(see the interface, Registers, Vault truncated) to release 2.0's routed
database, on spare cells and three cells added on fill sites, with every
cell of release 2.0 in its place. The change was a patch to a copy of the
RTL, the reference model and the testbench, and a scripted stage on the
final database. Release 3.0 has the change in the RTL, so its layout keeps
the full set of spare cells (Spare cells). Release 2.1's logic, spare map
and routing are in its commit, f07d9b7, and its run record (r27, r28).
