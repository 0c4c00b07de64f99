=======================
Vault engine: review
=======================

Before any design work, the architecture plan was reviewed against the
requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding below has
the case that fails, the fix now in the specification, and the test or run
that covers it. R1 to R13 are the findings on the plan. C1 to C6 were found
afterwards, when the plan was turned into the exact specification. M1 to M4
are counterexamples of the protocol models that changed the specification
(see Protocol models).

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All 32 lines of a page go to one framer, one every 4 cycles, but its
       staging bank needs 16 cycles per line, so the streams idle 62% of
       the time (about 300 MB/s).
     - serious
     - Four pages are open at once, one per framer, and the sequencer reads
       line ``j`` of each in turn, so each bank gets a line every 16 cycles.
       The budget check covers the group.
     - The bench's workload figure against 197.5 MB/s per channel. An RTL
       assertion that no staging bank is written while it drains.
   * - R2
     - Energy 300, reserve 50, line cost 1, program cost 100: after the
       first page the 32-bit check 168 - 132 - 100 wraps to 4,294,967,232,
       pages keep starting and no manifest is written. 32 times the line cost can also pass
       2^32.
     - serious
     - The cost sum is formed with its carries, compared before any
       subtraction, and each charge stops at zero.
     - Bench budget run: reserve below one page, maximum cost registers,
       energy exactly at the threshold, manifest checked each time.
   * - R3
     - A restored page is 517 words, but the ring has 512 and must hold the
       whole page until its CRC is known, so ready stays low and restore
       hangs with no status.
     - serious
     - Header, trailer and CRC words go to flops and only the 512 data
       words to the ring.
     - Bench restore run, including a restore at the full stream rate.
   * - R4
     - Both controllers fire on the fall of ``scan_en``, so clk_nand also
       gets two pulses, and a glitch-free mux held by ``clk_shift`` cannot
       switch while ``clk_shift`` is stopped.
     - serious
     - Static ``capture_core`` and ``capture_nand`` pins. The select and
       the pulse count live on the free-running functional clock while the
       tester holds ``clk_shift`` low.
     - Shift-capture-shift simulation per fast domain (two pulses at the
       functional period there, none in the other), on RTL and the final
       netlist. Capture mode sign-off with propagated clocks.
   * - R5
     - A 5 ns glitch on ``power_fail`` starts a vault that drops every later
       mark, so host writes after it are missing at the real power fail.
     - serious
     - Marks are never dropped (the tracker comes before the walker on port
       1 in every state) and ``power_fail`` must pass a 16-cycle filter.
     - Bench marks run: a glitch shorter than the filter, a mark in the
       cycle before ``power_fail``, marks throughout a vault. The Murphi
       message model.
   * - R6
     - ``rst_core_n`` alone clears a channel FIFO's write pointer while the
       nand side keeps 9, and the nand side then sends seven stale words
       inside a page with no ``ch_tx_last``.
     - serious
     - Either reset clears both halves of every FIFO. The page in flight is
       dropped and the stream restarts at a page boundary.
     - Bench resets run: each reset alone in mid-page, in each cycle of a
       transfer between clocks, and an access in the first cycle after it.
   * - R7
     - The centre channel beside the framer rows holds 3,048 flops and the
       bank muxes in 150 x 893 um, 72% full before CRC, relays, taps, tree
       and repair, and it is the only north-south path for two 128-bit
       buses.
     - serious
     - Corridors cut to 15 um of routing only, centre channel widened to
       about 210 um of rows, staging banks moved under their macros'
       port-0 pins.
     - CI floorplan check of density per region (65% at most) and the
       global-route congestion map.
   * - R8
     - The far framer ring's ``clk1`` pin is 2.3 mm of route from the root
       and arrives at 2.0 ns, gated flops at 2.5 to 2.8 ns, against DFI
       flops at 1.2 ns: 0.6 ns of skew cannot be met.
     - serious
     - One latency target of about 2.5 ns for every clk_core sink, with the
       DFI flops between the latest sink less 0.6 ns and the latency that
       the DFI output budget allows.
     - The project's insertion and skew script at every corner and mode,
       and sign-off's port budgets.
   * - R9
     - The DFI budget of 4.23 ns is derated, and the plan spent it as if it
       were not.
     - minor
     - The latency, clock to output, buffer and wire, before derating, must
       fit in 4.03 ns.
     - Sign-off slack on the DFI outputs.
   * - R10
     - A crossing bound of one destination period (13.333 ns) lets a Gray
       pointer from clk_nand be overtaken by its next value, and was not
       written in a form that static timing takes.
     - minor
     - A maximum delay of 10.0 ns without clock latency, and no hold check,
       on every path between clk_core and clk_nand in both directions.
     - Sign-off's constrained and crossings checks.
   * - R11
     - At five channels the per-domain rounding needs about 18 chains of
       600, over the 16 available.
     - minor
     - Capacity rule: ``ceil(flops / 600)`` summed per domain at most 16.
       Any channel count other than 4 reopens the floorplan.
     - CI scan check.
   * - R12
     - A goal of 760 MB/s lets the channels idle 4%.
     - minor
     - Goal of 197.5 MB/s of data per channel over at least 16 pages per
       channel, against 198.07 at zero idle.
     - The bench's workload figure.
   * - R13
     - Only an arriving page can raise a restore error, so a missing page
       stops restore for good with no status.
     - minor
     - A restore timeout set over AXI4-Lite, with cause "missing" and the
       page number in status.
     - Bench restore run with a page withheld.

.. list-table:: Findings on the specification
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Charging each line as it is read leaves the cost of a group in
       flight out of the next group's check, so two checks can both pass
       and the vault runs into the reserve before its manifest.
     - serious
     - The whole cost of a group is taken when its check passes.
     - Bench budget run: energy left after each group and at the close.
   * - C2
     - An uncorrectable DRAM word is dumped without a mark, and restore
       writes it back with fresh check bits, so the error becomes silent.
     - serious
     - A trailer word marks the lines with an uncorrectable word, and
       restore writes those lines with check bits that read back as
       uncorrectable.
     - Bench ecc and restore runs: double-bit errors, trailer mask,
       poisoned lines read back as uncorrectable.
   * - C3
     - A mark during a directory clear on a word that the sweep has not yet
       reached is erased when the sweep gets there, so that host write is
       missed at the next power fail.
     - serious
     - The clear stops and reports it. A stopped clear leaves a superset of
       the marks. Software repeats a clear only while the host is not
       writing, because a repeat erases the mark that stopped the first.
     - Bench clear run: a mark on a word not yet cleared stops the clear,
       one on a word already cleared does not. The Murphi pipeline model.
   * - C4
     - The walker reads a word on port 1 in the cycle in which port 0
       writes it, gets the old contents, and misses a region marked
       before the vault.
     - serious
     - The walker also waits in any cycle in which port 0 writes the word
       that it is about to read.
     - Bench marks run: a new bit in a word with an old bit, written while
       the walker reaches it. The Murphi pipeline model.
   * - C5
     - A clk_nand reset during a vault drops the pages in flight. Their
       sequence numbers are then missing on flash, and restore stops.
     - serious
     - The vault goes back to the oldest group not wholly sent and sends
       it again with the same sequence numbers, charging it again.
       Restore discards a page below the expected number.
     - Bench resets run (``rst_nand_n`` during a vault, then a restore of
       every page), restore run with a duplicate page. The Murphi message
       model.
   * - C6
     - With every cost register near 2^32 the group need is about 134 x
       2^32, which overflows a 38-bit sum, and the check passes.
     - minor
     - The budget sum is 40 bits wide.
     - Bench budget run with maximum cost registers.

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The walker started once no mark was in the tracker pipeline. Marks
       at the filter edge and three cycles later keep the pipeline busy on
       every edge, so any mark stream with at most three idle cycles between
       marks holds the walker, and the vault, off for as long as it lasts.
       Starting without the drain instead reads word 0 before the write of
       a mark registered at the filter edge, and that region is lost.
     - serious
     - The walker's first read comes at the fourth edge after the filter
       edge, whatever marks arrive. A mark registered at the filter edge
       counts as before the power fail. A later mark is dumped only if its
       write comes before the walker's read of its word.
     - Pipeline model cases 1 and 6, message model case 4. Bench run
       ``marks``, scenarios ``vault_marks_stream``, ``mark_at_power_fail``
       and ``vault_mark_on_walker_word``.
   * - M2
     - A clear command and a mark on directory word 0 in one cycle. The
       sweep's zero write of word 0 meets the mark's read of word 0, and
       the merge, which bypassed only mark writes, uses the undefined read
       data.
     - serious
     - The two bypass registers hold the last two port-0 writes of any
       source, a sweep write as zero. The clear-abort comparison is made in
       the cycle in which the mark's write is on port 0.
     - Pipeline model cases 2 and 5. Bench runs ``clear``
       (``clear_mark_collision``, ``clear_abort``) and ``marks``
       (``mark_same_word``).
   * - M3
     - Energy for exactly two groups and the manifest, two dirty regions,
       and a clk_nand reset before any page has left. The rewind charges
       the first group again without a check, which leaves less than the
       manifest's cost above the reserve.
     - serious
     - A group sent again after a clk_nand reset passes the budget check
       again like a new group. If it fails, the vault closes there with a
       truncated manifest that counts only the groups before it.
     - Message model case 1. Bench run ``nand_resets``, scenario
       ``nand_reset_budget``.
   * - M4
     - One dirty region. The manifest starts as soon as its group is issued
       and reaches the flash, then a clk_nand reset drops a page of that
       group before it is reported sent. The group sent again fails its
       check, a second manifest with no pages follows, and the flash holds
       two manifests that disagree.
     - serious
     - The manifest starts only after every data page has been reported
       sent, and VAULT_DONE follows the manifest's own report, which comes
       after its last beat has moved. A manifest sent again after a reset
       is charged again, stopping at zero.
     - Message model cases 2 and 5. Bench runs ``nand_resets``
       (``nand_reset_manifest``) and ``budget`` (``vault_done_last_beat``).
   * - F1
     - The planned floorplan did not route. The SRAM abstracts obstruct met1 to
       met4 over each macro and met5 carries the grid, so all signals share
       the 224 um channel, the 60/80 um gaps and the 15 um corridors; global
       routing overflowed on 43 to 47 % of the die (run r03).
     - serious
     - Channel 450 um, gaps 122/149 um, corridors 25.3 um. Routing is then
       clean (run r04), but the starting utilization is 21.6 % against the
       45 % target, which stays open; the floorplan needs another review.
     - The floorplan check (open rows), runs r03 and r04.

Floorplan change
================

The layout departs from the plan's floorplan (F1), so the change was
reviewed in the same way, against the requirements and the plan only. The
findings below are computed from the layout's sizes (run r06 and the
floorplan script). V1 to V3 keep the utilization and outline rows of the
pending list open; the others changed the clock plan and the checks.

.. list-table:: Findings on the floorplan change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - 379,933 um2 of cells in 1,759,550 um2 of free core is 21.6 %. At 45 %
       the free core may be only 844,296 um2, and the two macro columns
       alone hold 769,286 um2 of it, so the channel would shrink to 53 um.
     - serious
     - None by resizing: open in the pending list with its cause.
     - The floorplan check.
   * - V2
     - The die is 1.238:1 against about 1.3:1.
     - minor
     - Only with a narrower channel (362 um at this height), not yet tried
       on the router.
     - The floorplan check.
   * - V3
     - 45 % and 1.3:1 together need a 197.5 um channel and 421.5 um of
       gaps and strips, tighter than the plan that overflowed. Widening
       the channel (320 um, then 450 um) is one approach, not three.
     - serious
     - Only fewer wires can help: the best candidate stages lines in the
       north strip and feeds each framer 32 bits, which cuts the wires in a
       gap by about 73 %. It changes the datapath and has not been tried.
     - A trial global route of that datapath, then the density check.
   * - V4
     - Capture adds 0.63 ns at ss through the pulse gate and the shift
       mux, so a 2.5 ns functional latency gives 3.13 ns in capture
       against the 3.0 ns limit, which the clock report applies there too.
     - serious
     - None without a faster controller: open with its figure.
     - The clock report, capture rows.
   * - V5
     - The farthest clk_core sinks (the clk_core halves of channel ports 0
       and 3) are 3.21 mm of route from the clock pin. At the plan's own
       rate they arrive at 2.8 ns in func and 3.4 ns in capture.
     - serious
     - A tree with four stages below the root mux and a balance to the
       latest sink. The insertion target stays open with its figure.
     - The clock report.
   * - V6
     - (13.333 - 8.7 - 0.4) / 1.05 - 0.70 - 0.35 = 2.98 ns, not 2.99 ns.
     - minor
     - The DFI window tops out at 2.98 ns.
     - The clock report, ``dfi_out`` rows.
   * - V7
     - The plan's DFI window ignores the sign-off rule that port registers
       stay within 0.5 ns of the mean, so a tree from 2.40 to 3.00 ns
       with a 2.45 ns mean and DFI registers at 2.98 ns passes the window
       and fails sign-off.
     - minor
     - The DFI output registers are clocked apart for pin timing, at
       about 2.55 ns, and listed so in the sign-off configuration; the
       plan's window stays open with the insertion target.
     - Sign-off ``clocks`` check.
   * - V8
     - The specification still gave the planned outline and grid.
     - minor
     - The floorplan section gives the built sizes.
     - This document and the specification.


Outline and clock change
========================

The first layouts showed the plan's outline and clock sections wrong, so
both were changed and reviewed again against the requirements and the plan
only. L1 to L6 are the findings on the plan's change; L7 to L13 those on
the sizes and tree that we built from it (the specification, Floorplan and
Clock tree and DFI budget). Runs are named in the run table.

.. list-table:: Findings on the outline and clock change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan counted starting utilization over the core outside the
       macros, halos and corridors. The floorplan step and sign-off count
       every instance, SRAMs included, over the whole core, and by their
       count the r12 core started at 62 %.
     - serious
     - Utilization is the floorplan step's figure. 2,599,600 um2 at 45 %
       gives a core of 2,108 x 2,739 um (1.30:1), and the limits hold the
       die area between 5.70 and 6.30 mm2.
     - The floorplan check (45 % within one point, 1.30 within 0.03; it
       fails on r12's outline at 62.2 % and 1.267), sign-off's goal, r14.
   * - L2
     - The PHY changes the read data 1.5 ns after the pin's edge and it
       reaches the register at about 1.7 ns, while a register clocked at
       2.3 to 2.98 ns must hold it until 2.47 to 3.18 ns.
     - serious
     - Two delay cells per read input (1.4 ns at ss, 0.5 ns at ff), placed
       beside the registers in the north strip at placement.
     - Sign-off hold at ss, tt and ff, the density check, r14.
   * - L3
     - The farthest clk_core sink lands near 3.27 ns with the plan's own
       stage figures.
     - serious
     - A shallower tree (five cells below the mux, gates as high as their
       fan-out allows, a repeater on long spines, no balance on the latest
       path). It reaches 4.68 ns routed (r15; 5.09 ns in r12): the stages cost
       0.4 to 0.6 ns each at ss, not 0.3, and the target stays open.
     - The clock report at ss, func and capture; pending row.
   * - L4
     - clk_ctl's own small tree put its registers about 1.35 ns, and the
       clk_core registers 2.3 to 2.9 ns, after the edge, so about 200
       configuration bits failed hold by 0.5 to 1.1 ns.
     - serious
     - clk_ctl is built by the same script and delayed after its mux to
       clk_core's mean latency.
     - The clock report (clk_ctl against clk_core rows), sign-off hold.
   * - L5
     - The pulse gate and the shift mux sat only on the capture path, so
       clk_nand took 3.97 ns in capture against 3.04 to 3.38 ns in func.
     - serious
     - The functional clock passes the same gate (held open) and mux in
       every mode (RTL), and clk_nand has its own tree in the south strip.
     - The clock report: clk_nand 2.74 to 3.27 ns in func and capture
       (r14); the capture-pulse simulations.
   * - L6
     - The controllers' select and pulse-count registers on the free clock
       at the root, near 0.3 ns, counted in the skew figure.
     - minor
     - They are named in the clock report, with their loads, and left out
       of the window and skew.
     - The clock report's excluded lines.
   * - L7
     - The farthest path costs at least 1.0 + 4 x 0.4 + 0.5 + 0.37 =
       3.47 ns with the plan's own per-cell figures, so the insertion and
       window targets are missed by design, and the DFI registers clocked
       apart (2.5 against 4.1 to 4.4 ns) make the skew about 1.9 ns.
     - serious
     - None found within the requirements: a tree without leaf buffers
       breaks the clock-pin slew limit, and without the pin buffer the
       controllers' registers have no tree. The misses stay open with
       three attempts recorded (r12, r14 and the trials of the run table).
     - The clock report; pending rows.
   * - L8
     - In restore each staging bank sends its line back through the write
       bus, so gap 3-4 and the south strip carry about 160 more wires than
       the table counts (333 and 374 wires, 98 % and 88 % of their
       tracks).
     - serious
     - Counted at global route instead: gap 3-4 uses 56.5 % and the south
       strip 55.4 % of their met2 to met4 tracks, with 18 and 27 gcells
       over, and detailed routing is clean (r15).
       Staging banks in the channel beside the din0 corner are untried.
     - The congestion map of r14.
   * - L9
     - The DFI window (up to 2.98 ns) does not bound the read registers,
       which fail hold at ss above about 2.65 ns with the planned delay.
     - minor
     - The read registers share the DFI roots and are held at the window's
       early end (2.5 to 2.7 ns at ss); hold repair tops up.
     - Sign-off hold at ss and ff.
   * - L10
     - clk_ctl and clk_core enter at different pins, so 5 % OCV leaves no
       common path, and a register crossing at 4.2 against 4.4 ns needs
       about 0.68 ns of hold margin; "no hold buffers" does not hold.
     - minor
     - Claim dropped; hold repair covers these paths.
     - Sign-off hold.
   * - L11
     - In capture clk_shift (40 ns) and clk_core meet 1 ps apart every
       three cycles.
     - minor
     - Already in the capture constraints: clk_shift takes 26.666 ns,
       edge-aligned with clk_core, since it clocks only clk_ctl's
       registers there. The specification now says so.
     - Sign-off slack in capture.
   * - L12
     - The strips and gaps add to 1,065 um against 1,072.9 um, and the
       channel's needed width leaves out its halos (173 um, not 153 um).
     - minor
     - The north strip takes the rest (225.2 um as built); the table is
       corrected.
     - The floorplan check.
   * - L13
     - The power grid section still used the old core width and strap
       count.
     - minor
     - Recomputed for the new core.
     - Sign-off IR drop.


Clock, scan order, margins and spares (release 1.1)
===================================================

For release 1.1 the clock tree structure, the scan order, the repair
margins and the spare cells changed, and the changed sections of the
specification (Spare cells, Clock tree and DFI budget, Repair margins,
Closure after routing, Scan) were reviewed again against the requirements
and the plan only. N1 to N10 are its findings.

.. list-table:: Findings on the release 1.1 change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The section's own stage figures put the farthest clk_core sink at
       3.25 ns or more (controller 1.2, root, repeater and spine 0.4 each,
       trunk 0.3, gate 0.55), and the DFI registers at 2.4 to 2.6 ns, so
       the 3.0 ns insertion and the 0.6 ns window are missed by design.
     - serious
     - The pulse gate now takes its clock from the pin, ahead of the pin's
       buffer, which keeps only the controller's own registers. The mux
       keeps its 17 roots, since a level of root buffers below it costs a
       cell. The miss stays open with the stage table in the pending row.
     - The clock report's stage table at ss in func and capture; pending
       row.
   * - N2
     - The 0.5 ns clock-path limit has no margin: a run of 1.45 mm ends in
       a fork of up to three spines, about 2.2 mm of wire on one driver,
       and the 25 to 35 % gap between estimates and extraction on long
       nets takes a 0.38 ns estimate to the limit. The DFI trunks drive up
       to 1.2 mm of minimum-width wire.
     - serious
     - The limit is checked on the routed extraction at every corner and
       mode, on every pin of the trees. The first routed trees reached 0.65
       and 0.56 ns, so a forking run now ends in a repeater of its own,
       repeaters stand at most 1.2 mm apart and spines span 600 um: 0.472 ns
       in r18. The DFI trunk wires stay at the default width.
     - The clock report's slew column and sign-off electrical.
   * - N3
     - The 42 spare flops have no clock and join no chain, so an
       unclocked-register or chain check would report them, and each tie
       cell drives 28 held inputs.
     - serious
     - Unclocked and unchained by intent, since a spare must not toggle.
       The placement check allows exactly the spare flops as unclocked
       registers (and was seen to fail on one other), and the floorplan
       and scan checks leave them out by name. The tie nets carry no
       transition.
     - The placement check, the floorplan check, sign-off structure and
       LVS.
   * - N4
     - No step uses the spares, and 294 cells are 0.8 % of the planned
       36,000.
     - minor
     - They serve a later metal-only change, which the integration notes
       describe. 294 is 1.0 % of the 29,384 synthesized cells, which is
       the count the section names.
     - The integration notes.
   * - N5
     - DFI read-data hold binds at ss, but the hold repairs were taken to
       run at ff only.
     - minor
     - Every repair session loads the slow and the fast corner and repairs
       hold at both.
     - Sign-off hold at ss, tt and ff.
   * - N6
     - Margins equal to the p99 gap leave about one end in a hundred for
       the ECO, the gaps were measured on the old tree, and the last ECO
       round (slew) is followed by no timing check.
     - serious
     - The ECO rounds repair hold on the extraction itself, each round on a
       fresh extraction, and the hold rounds now follow the slew rounds,
       which had broken a scan-input hold by 0.031 ns (r17). Sign-off
       times every mode and corner after the last round.
     - Sign-off slack in every mode and corner.
   * - N7
     - The reset-noise check fails on release 1.0 (four nets over 0.30 of
       the supply at ff) and no closure step acts on it.
     - serious
     - Reset nets are routed at triple spacing and their drivers sized up
       by length and fan-out; release 1.0's four nets fell below the limit,
       and two new ones (0.30 and 0.33 at ff, r18) were listed as open;
       on r20's layout none is over the limit (worst 0.264).
     - ``make reset-noise`` on the final extraction.
   * - N8
     - Two parts could take the ports of the same chain.
     - minor
     - The reorder already assigns parts to chains one to one, largest
       overlap first; the text now says so.
     - The chain trace (16 distinct port pairs), the shift simulation.
   * - N9
     - The DFI output registers that close the chains drive the next scan
       input and the scan-out path from the Q that drives the pin.
     - minor
     - The scan load is timed in every port budget at sign-off.
     - Sign-off port budgets at ss.
   * - N10
     - The scan section puts the DFI registers 1.5 ns ahead of the domain
       where the clock section gives 0.7 to 1.1 ns; "the same four cells"
       leaves out the DFI branch; the clk_ctl hold claim differs from the
       plan.
     - minor
     - The figures and exceptions are aligned in the specification.
     - This document and the specification.


Floorplan for release 2
=======================

Release 2 puts the framer rings in the north rows and the directory in the
south rows, to bring the register mass of the block next to the DFI edge
and the ``clk_core`` root. The plan for it was reviewed by working the
clock estimate, the gap and channel tracks, region density, the DFI and
port budgets, the crossings and the pin counts with release 1.1's measured
figures (F1 to F4). The changed sections of the specification (Floorplan,
Clock tree and DFI budget) were then given to one reviewer with the
requirements and the specification only (P1 onwards).

.. list-table:: Findings on the release 2 floorplan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The stage estimate left out the 0.17 ns of pin and wire that r20's
       latest path carried beyond its stage delays, so the tracker's row
       came to 3.17 ns against 3.0.
     - serious
     - The pin to the gate is budgeted on its own line, and the
       controller alone was tried first: 0.68 to 0.70 ns with three or
       four loads on the mux, plus the 0.17 ns from the pin.
     - ``make controller-trial``; ``make clock-estimate`` on the placed
       tree (r25: 3.42 ns at the latest sink); the clock report on the
       routed layout (r24 and r25).
   * - F2
     - Row 4's outer ``clk1`` is about 3.0 mm of route from the root, so
       through r20's controller and four run stages it lands near 3.4 ns,
       whichever macros stand there.
     - serious
     - The mux drives at most four loads; the far macros' clock pins and
       the directory read registers hang on their run's fork without a
       spine, gate or leaf, and the read registers load on an enable.
       The macro pins then arrive at 2.4 to 2.8 ns and are padded. The
       landscape outline was not estimated, since the far macros are not
       the latest sinks.
     - Clock report at ss (r25); the latest sink is a row 4 read
       register at 3.67 ns, the insertion target stays open.
   * - F3
     - With the staging banks under their framer macros' ``din0`` pins,
       each half-gap at the channel edge carries 340 to 360 wires against
       205 and 220 met3 tracks.
     - minor
     - The banks stand in the channel against their macro's inner lower
       corner, in the framer's half of the channel, and gap 1-2 is 300 um.
     - Global routing converged (r23d) and ``make pictures`` reports the
       track use per section (r25).
   * - F4
     - Port flops at 2.6 to 2.9 ns would need 1.3 to 1.65 ns of read-data
       hold delay at ss, not the planned 1 ns.
     - minor
     - The DFI port registers stayed at 2.43 to 2.64 ns routed, so the two
       planned delay cells (1.4 ns at ss) stay; hold repair tops up.
     - Sign-off hold at ss and ff on the DFI read inputs (r25).
   * - P1
     - The stage budget gave ``clk_nand`` 2.0 to 2.4 ns, which is the path
       below its controller; with the controller's 0.87 ns the stage sum
       is 2.9 to 3.5 ns, about 3.5 ns routed, at the 3.5 ns target.
     - serious
     - The table now gives stage sums with the pin and controller, beside
       the placed and routed arrivals. ``clk_nand`` has a single run along
       the south strip and measures 2.01 to 2.47 ns routed; its stream
       budgets pass.
     - Clock report at ss (r25); sign-off port budgets.
   * - P2
     - The DFI read hold delay was sized without derate and uncertainty:
       with the registers at 2.6 ns the slow corner needs about 1.35 ns,
       against 1.4 planned, and hold repair was said to act at ff only.
     - serious
     - The check is worked in the specification; the ECO rounds repair
       hold on both corners' extraction, and the registers stay at or
       below 2.64 ns routed.
     - Sign-off hold at ss and ff on the DFI read inputs (r25).
   * - P3
     - The stage table did not add up: the north-half class left out its
       repeater, row 2's staging banks and the framer rings' clock pins
       had no class, and "no class meets 2.7 ns" was false for the DFI
       registers and the macro pins.
     - minor
     - Stage sums per class, with those classes added and measured
       arrivals beside them; the sentence is corrected.
     - ``make clock-estimate`` and the clock report (r25).
   * - P4
     - "At most four loads on the mux" contradicts branches only above
       six runs: with six runs the mux drives seven loads.
     - minor
     - The text gives the rule as built (six loads in r25).
     - Stage table of the latest sink (r25: mux 0.40 ns, six loads).
   * - P5
     - The width table breaks its own rule: the corridors would need the
       halo, the channel has two halos (178 um), the south strip also
       carries row 4's ``din0`` (116 wires), and the north strip the
       register file's outputs.
     - minor
     - The halos end at the core edge, so the corridors carry none and
       keep 25.3 um, clean in every layout; the other counts are
       corrected and all fit the built heights.
     - Track use per section at global route and sign-off routing (r25).
   * - P6
     - The read address of each FIFO's storage mux also crosses the die,
       and the pointer round trip grows to about 90 ns, four and a half
       words.
     - minor
     - Both are listed: same-clock paths timed at the reader's period, and
       eight words still cover the round trip.
     - Sign-off slack (r25); the workload run, 197.9 MB/s per channel.
   * - P7
     - A DFI trunk beside the mux drives leaves up to 1.2 mm away on a
       plain wire, which no measured slew covers.
     - minor
     - Measured: every pin of the trees is read by the clock report, and
       the worst clock-path slew at ss is 0.43 ns; the DFI registers sit
       at 2.43 to 2.64 ns.
     - Clock report at every corner (r25).

Metal-only change (release 2.1)
===============================

The change of release 2.1 was reviewed by one reviewer, given only the
requirements, the specification and its spare map of the first layout.
The reviewer worked the set condition at a vault's end, complete and
truncated vaults, each reset alone, hold and shift timing, routing in the
crowded channel and antennas through the documents. E numbers continue the
table. Where the fix is a layout run, the run is r27 or r28.

.. list-table:: Findings on the metal-only change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A complete vault ends, and ``rst_core_n`` asserts between the edge
       that takes the report and the edge that sets VAULT_DONE. MANIFEST
       COMPLETE reads 0 in reset, so VAULT_TRUNCATED is set with VAULT_DONE.
     - serious
     - No metal-only cure: the complete flag would have to travel with the
       event in the report. Release 2.1 listed the case. Release 4.0
       carries the outcome as two one-hot bits (G3), and the case is gone.
     - Release 4.0's complete-vault sweep in the ``truncated_reset`` run,
       which fails on release 3.1's RTL with VAULT_TRUNCATED set for a
       fall 6.7 ns after the take edge.
   * - E2
     - If synthesis had folded bit 4 at 0x00C and 0x010, or bit 9 at 0x000,
       into the mux's zeroing input, the new terms would never show.
     - serious
     - The terms now enter the a221oi ahead of the zeroing a31oi, and the
       script stops unless the mux ends in that shape. The change's netlist
       is proved equal to the patched RTL.
     - Sign-off equiv on the change (r28).
   * - E3
     - Nothing forces the found W1C strobe to include ``ctl_wstrb[0]``; a
       write with only byte 1's strobe could clear bit 4.
     - minor
     - The proof covers it; the bench writes bit 4 without strobe 0 and
       expects it kept.
     - Sign-off equiv; ``truncated_irq`` run.
   * - E4
     - A vault armed during the previous one, whose first budget check fails
       at once, could open its manifest before the previous vault's VAULT
       DONE edge and so lend it its MANIFEST_COMPLETE.
     - minor
     - Not cured in metal. From release 4.0 the outcome travels with the
       event, so the case cannot arise. The margin that kept it out of
       reach was measured there: the second vault's manifest opens 93 to
       94 clk_core cycles after the first vault's VAULT_DONE edge, 84 of
       them the DRAM entry. Release 4.1's tCKESR of 4 cycles adds 2: 95 to
       96 cycles.
     - The ``truncated_irq`` run's next-vault case (releases 4.0 and 4.1).
   * - E5
     - Hold: no buffer can be added, the spare registers' scan hops and the
       re-routed leaf and data nets could push padded ends below 0.
     - serious
     - The change is timed in every mode at ss and ff on its own
       extraction; the register that hangs on a distant leaf takes a
       clkbuf_16, and its scan hop is timed in shift.
     - Sign-off slack, hold 0 or more in every mode and corner (r28).
   * - E6
     - A spare register 300 um from a clkbuf_4 leaf breaks the leaf rule;
       the re-routed reset net keeps no spacing rule and no upsized driver.
     - serious
     - The first layout failed the clock-pin slew (168 ps at tt). A leaf
       below size 8 is now taken only within 120 um, and each register
       takes the strongest copy of the reset, a buf_16. The reset-noise
       check runs on the change.
     - Sign-off clocks and electrical; ``make reset-noise`` on the change
       (r28).
   * - E7
     - The global route at unlimited capacity left the detour to the
       detailed router, and the text does not say what moved.
     - serious
     - The route runs at normal capacity. The record gives the routing
       result, the nets touched and the other nets that the routers moved.
     - ``make check-eco1-route`` (fails, listed), sign-off routing (r28).
   * - E8
     - A met4 antenna cannot be bridged, since met5 carries the grid.
     - minor
     - The route found no antenna violation, so no cure was needed.
     - Sign-off antenna on the change (r28).
   * - E9
     - The spare map's count of cells left and its source commit were
       wrong, and 300 um was not defined.
     - minor
     - The map counts cells without the tie cells, and is written again
       from the release commit; distances are Manhattan, cell to cell.
     - The spare map of r28.
   * - E10
     - Found while writing the change's bench: the interface let an AXI
       handshake complete at the third ``clk_ctl`` edge after
       ``rst_ctl_n`` rises, but the ready outputs are registered and rise
       only at that edge, so the first handshake completes at the fourth.
     - minor
     - The interface now states the fourth edge; the RTL of both releases
       is unchanged.
     - ``truncated_reset`` logs the edge of the first access after each
       reset (4 and 4 in every run).

Clock controller derivative (release 3.0)
=========================================

Release 3.0 replaces the pulse gate and mux of each fast controller by one
AND-OR with a latched enable, and balances the clk_core tree tighter. The
plan's own review found five serious faults, listed here as X1 to X5 (C is
taken in this file). The changed specification (Clocking and modes, Clock
controller) was then reviewed by one reviewer with only the requirements,
the specification, the interface's Test mode section, the RTL and the
constraints, who found K1 to K6. Runs r31 to r34 are in the run table.

.. list-table:: Findings of the plan review of the derivative
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The latest-sink estimate left out stages: 0.06 ns of wire between
       stages, a last repeater that the plan dropped although its item is
       880 um away, and the AND-OR driving five loads.
     - serious
     - The placed-tree report gives every stage of each class's latest
       sink with the wire ahead of it, and a run's last repeater is left
       out only where the one ahead stands within 150 um of the fork, never
       ahead of a macro clock pin.
     - ``make clock-estimate`` (r31, r34); the clock report at ss.
   * - X2
     - Copies of the AND-OR load the clk_core pin, which the limits'
       buf_2 drives, so the pin stage grows from 0.12 to about 0.4 ns.
     - serious
     - The controller trial counts the limits' driver, the copies' inputs
       and the latch, and chose the number of copies; the insertion target
       stays listed.
     - ``make controller-trial`` (r31); the clock report.
   * - X3
     - Release 2.0's balance to 0.35 ns on estimates left the routed window
       at 0.65 ns and more.
     - serious
     - Balance to 0.30 ns on estimates, DFI registers included, and two
       re-balance rounds on the extraction in the ECO stage.
     - The clock report at ss, tt and ff (r34).
   * - X4
     - In shift the timer passes no constant through the latch, so
       clk_core would reach the scan flops with clk_shift.
     - serious
     - Shift mode sets the case on the latch output (Clock controller).
     - Sign-off shift-mode slack and the constraint checks (r34).
   * - X5
     - No gating check would be inferred on an AND-OR, so the enable would
       go unchecked.
     - serious
     - Explicit data checks from each copy's functional clock pin to its
       enable pin in func and capture, with multicycle settings that put
       them on the right edges (Clock controller).
     - The checks' timing report in r34, and the enable check of the
       capture simulation on the routed netlist.

.. list-table:: Findings of the review of the specified controller
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - ``scan_en`` is a case constant in every mode, so its arrival at the
       copies' shift selects is never timed. On the placed database it took
       7 to 10 ns, through one AND shared by both controllers 2.65 mm
       apart. A late change could clip the first shift pulse, or let the
       clk_ctl capture pulse through to the fast domains.
     - serious
     - Each controller has its own AND, placed beside its copies. The
       interface now gives the lead: ``scan_en`` changes at least 10 ns
       from a ``clk_shift`` edge, and the clk_ctl pulse comes at least
       10 ns after its fall. The clock report checks that ``scan_en``
       reaches every copy within that lead at every corner. The case on
       ``scan_en`` is kept in shift, since timing it would also time the
       8,300 scan mux selects that the protocol holds.
     - The clock report's scan_en rows (r34); the test-mode bench case that
       moves ``scan_en`` at the protocol's limits.
   * - K2
     - The specification's Clock tree section still described the pulse
       gate and mux, their stage delays and the DFI window built on them.
     - serious
     - Rewritten for the AND-OR, its copies and the latch, with the trial's
       figures and the routed ones.
     - The clock report and ``make clock-estimate`` (r34).
   * - K3
     - Six copies with ten loads each left 0.45 ns of slew at the run
       roots on estimates, close to the 0.5 ns limit.
     - minor
     - Eight copies, at most eight loads each.
     - The clock report's clock-path slew at every corner (r34).
   * - K4
     - The layout tool's timer infers a gating check on the AND-OR and the
       sign-off timer does not; the constraints' loop over the copies
       could match nothing without a message.
     - minor
     - The constraints switch the inferred check off and keep the explicit
       ones, and stop when the latch is found but no copy. The layout
       tool's warning on the negative hold multiplier is expected.
     - Sign-off's exceptions and sdc checks (r34).
   * - K5
     - The pulse count has no reset. A count of 3 from power-up gave three
       pulses, and a capture after a short ``scan_en`` high gave none.
     - minor
     - The count stops at two, so an unknown count gives no pulse. The
       interface requires ``scan_en`` high for four ``clk_core`` periods
       before each fall.
     - The capture benches, which shift before every capture. A four-state
       run from an unknown count was not made.
   * - K6
     - The claim that the domain resets contain a runt at a ``test_mode``
       change left out the SRAMs and the clock gates, and no bench tried
       it; two RTL benches entered test mode against the rule.
     - minor
     - The interface states that memory contents are not kept across a
       ``test_mode`` change. The capture bench on the routed netlist enters
       test mode under the resets with ``scan_en`` low.
     - Listed: no bench changes ``test_mode`` inside a latch's window.

DFI subtrees (release 3.1)
==========================

Release 3.1 gives the DFI output and input registers subtrees of their
own, fixes the DFI output paths at their causes, lays the runs along a
line inside the centre channel, and adds a clock-slew round and a hold
margin to the ECO stage. The changed specification section (Clock tree and
DFI budget) was given, with the requirements and the unchanged Clocking
and modes section, to one reviewer who had no part in it, after the
layouts of r37 and before the release run. The reviewer found D1 to D12 (D
for the DFI subtrees). Runs r35 to r38 are in the run table.

.. list-table:: Findings of the review of the DFI subtrees
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The placed gate let the DFI output band lie 0.55 ns below the
       latest sink, and routing gains the latest sink up to 0.13 ns more
       than the subtrees, so the routed band could leave the window. The
       input band and the output band's top were not gated at all.
     - serious
     - The gate now holds the output top at 2.78 ns and both bands within
       0.47 ns of the latest sink on the estimates. On r37h the output
       band passes (0.41 ns, top 2.742 ns); the input band lies 0.478 ns
       below and misses the new bound by 0.008 ns. No step moves a
       subtree after routing.
     - The clock report's skew and DFI rows at ss (r38): input band
       0.52 ns and output band 0.44 ns below the latest sink. Listed: no
       correction after routing if a band leaves the window.
   * - D2
     - Nothing before routing bounds insertion against 3.354 ns: with a
       gain of 0.25 ns the placed latest sink of r37h (3.112 ns) would
       route to 3.362 ns. The stated gains (0.19 to 0.25 ns) did not
       include r37h's 0.165 ns.
     - serious
     - The gain range is corrected to 0.17 to 0.25 ns. Insertion is
       judged routed.
     - The clock report's insertion row (r38, 3.277 ns). Listed: no gate
       on insertion before routing.
   * - D3
     - A split in the clock-slew round adds about 0.45 ns to its run; on
       the latest run that would break insertion and the window. A move
       lengthens the fork's net, and the 1,150 um limit was not said to
       be placed.
     - serious
     - The text names the fork's repeater among those moved and the
       limit as placed half perimeter. The round changed nothing on
       r37h. A split is not prevented.
     - The clock report's insertion, skew, DFI and slew rows on the final
       extraction (r38). Listed: a split near the latest sink is caught
       only there.
   * - D4
     - The last slew round upsizes after the hold rounds, and a scan hold
       miss of 0.031 ns once came from such an order; the 0.025 ns margin
       is the 99th percentile of the gap, measured at ff only.
     - serious
     - Stated in the specification. No round was added.
     - Sign-off's hold check in every mode at ss, tt and ff (r37g: +0.119
       ns at ff in every mode; r38).
   * - D5
     - A clkbuf_8 over eight registers put 0.157 ns on the clock pins at
       tt in r32, and the rule that takes the next size when the pins span
       more than 120 um read as a contradiction of the 120 um cluster.
     - serious
     - The cluster's longer side is 120 um at most; the next size follows
       from the pins' half perimeter. Stated in the text.
     - The clock report's clock-pin slew at tt, every pin (r38, 118 ps
       worst against 150 ps) and sign-off's clocks check.
   * - D6
     - The re-balance judges a leaf by its latest register, so an earlier
       register of the same leaf can stay more than 0.6 ns below the
       latest sink; it runs at ss only.
     - serious
     - Stated in the text.
     - The clock report judges every register at ss, tt and ff in func,
       shift and capture (r38).
   * - D7
     - If repeater spacing were measured on the straight line, a diagonal
       run could route 1.7 mm between repeaters. Runs whose item lies
       beyond the channel are held at its edge, where they could stack
       again. The channel's width is not given.
     - serious
     - Spacing is the Manhattan length along the run, 1.2 mm at most, as
       before. The channel spans 728 to 1,430 um. Stacking at the edges is
       not prevented.
     - The clock report's tree slew (r38, 426 ps worst). Listed: runs
       held at a channel edge.
   * - D8
     - The clock-slew round mends clk_core alone, in func; clk_nand,
       clk_ctl and clk_shift's own runs are held without it. Its 0.49 ns
       threshold leaves 0.01 ns against the limit.
     - minor
     - None.
     - The clock report's tree slew of every tree in every mode at every
       corner (r38: clk_nand 311, clk_ctl 349 ps at ss).
   * - D9
     - The budget table gives the plan's 0.70 and 0.35 ns, not the chosen
       cells' figures at the pin's load, and the net between register and
       port buffer is not held, so a later buffer could land there.
     - minor
     - The DFI output path section gives the chosen cells' figures
       (0.728 and 0.303 ns, 3.000 ns at most); buffers between register
       and port buffer are removed before global route.
     - ``make dfi-paths`` on the final extraction (r37h, r38).
   * - D10
     - Figures disagreed: the subtree top against the placed band, and the
       hold-margin argument. Older margins (placement slew over 500 um,
       short nets at global route, the shift margin at its p99) sit at or
       under their measured gaps (r26).
     - minor
     - The top is stated to within 0.04 ns, and the argument uses
       release 3.0's two readings of its worst shift end. The older
       margins are unchanged.
     - The ECO rounds on the extraction and sign-off's checks (r38).
   * - D11
     - No clk_ctl or shift-domain figures were given, and the clk_nand
       shift offset was undefined.
     - minor
     - The offset is the difference of mean depth on the estimates;
       routed clk_ctl and shift figures are given.
     - The clock report's clk_ctl and shift rows (r38).
   * - D12
     - The read-data hold margin and its limits were not stated.
     - minor
     - The section gives the hold time, the latest input arrival that the
       delay cells cover at ss (2.99 ns) and the routed arrivals at ss and
       ff.
     - Sign-off's hold check (r38).

Functional change (release 4.0)
================================

Release 4.0 carries the vault's outcome with its done event, states what a
core reset does to every report in flight to clk_ctl, sets ID version 3 and
gives the design's own bench the port-level test-mode cases. The plan's
section was reviewed by one reviewer who had no part in it, given the
requirements, the plan, the interface's Restore, Vault truncated and
free-order sections, the specification's vault control, restore and
sequencer sections, the RTL of vault control, the sequencer, the control
registers and the framer's restore path, and the benches' run lists. The
plan's first draft also made restore write a later page last wherever two
pages on different channels name one DRAM page. G numbers continue the
table.

.. list-table:: Findings of the review of the functional change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Vault A (SEQ_BASE 0x100, one region) writes pages 0x100 to 0x10F
       and its manifest 0x110. Vault B starts at 0x111, so its pages of
       the same region move one channel over. A restore of 0x100 with a
       count of 0x21 meets A's manifest at 0x110 and stops with cause 2
       before any page of B, so the later-page-last rule cures no case
       that the block's own vaults make.
     - serious
     - The restore-order change was dropped. The interface's Restore
       section says why pages of two vaults never meet in one range and
       keeps "either page's data" for hand-built content.
     - The interface's text. No test, since the case cannot be made.
   * - G2
     - A truncated vault's done event at clk_core edge E, and
       ``rst_core_n`` at E+1, before the clk_ctl edge that takes the
       report: neither VAULT_DONE nor VAULT_TRUNCATED is set, though the
       manifest is on flash, while the interface said that core events
       are never lost while clk_ctl is out of reset.
     - serious
     - The interface gives each event's edge, the take edge and the window
       of two or three clk_core cycles in which a core reset drops it
       (Reports from the core). VAULT_TRUNCATED is set exactly when a
       truncated vault sets VAULT_DONE.
     - The sweeps of ``rst_core_n`` in mid-cycle from 5.5 clk_core
       periods before each take edge to 2.5 after it: a complete and a
       truncated vault (``truncated_reset`` run), RESTORE_DONE, CLEAR_DONE
       and MARK_COUNT on both clk_ctl phases (``regs`` run). Each gives
       five dropped and three kept.
   * - G3
     - The report holds done and a complete flag. ``rst_core_n`` falls
       just before the take edge, the reset tree clears the two flops at
       different times, and clk_ctl takes done without complete: a
       complete vault reads as truncated. Zero-delay simulation cannot
       show it.
     - serious
     - The outcome crosses as two one-hot bits, done complete and done
       truncated. A reset can drop the event but no single bit turns a
       complete vault into a truncated one.
     - The specification's Register file section gives the encoding and
       its reason. The reset sweep of G2.
   * - G4
     - Under the dropped restore-order rule, page s+1 half written when
       ``rst_nand_n`` pulses is sent again and fails its CRC, leaving a
       DRAM page of half of each of two pages.
     - serious, withdrawn with G1
     - None needed: the rule went with G1, and the interface's rule for a
       page dropped part-written stays.
     - Nothing new.
   * - G5
     - A shift-clock check in the design's bench cannot pass on the
       stitched netlists: gate simulation runs every run of that bench on
       the synthesized and final netlists, where ``clk_shift`` edges with
       ``scan_en`` high shift the chains.
     - serious
     - The design's bench takes only checks that hold in every view:
       entry and exit under the resets, capture pulses counted from a
       reset state with ``scan_en`` high and no ``clk_shift`` edge, and
       AXI accesses in test mode on ``clk_shift``. The shift check stays
       in the test-mode bench and the chain simulation.
     - The ``resets`` run (entry and exit under the resets, AXI on
       ``clk_shift``), the ``nand_resets`` run (clk_nand pulses counted
       through the receive FIFOs) and the ``stalls`` run (clk_core pulses
       through the power-fail filter), on the RTL and both netlists. Each
       fails on the one-pulse, three-pulse, open-latch and leaky-select
       controllers. A shift select that ignores ``test_mode`` passes them,
       since the bench never pulses ``clk_shift`` with ``scan_en`` high;
       only the test-mode bench catches it.

The minor notes were taken into the plan and the interface: clk_ctl
selects ``clk_shift`` on ``test_mode`` alone, so the rule that nothing
moves while either select is low holds only for clk_core and clk_nand, and
the design's bench makes its test-mode AXI accesses on ``clk_shift``.
E4's window cannot be reached, so the bench measures the margin instead of
expecting a failure (E4 above).

Far runs (release 4.0)
======================

Release 4.0 groups far items of the clk_core tree within 300 um in place
of 400 um, after r39 put the latest sink behind a far run's fork (r41).
The changed rule, the specification's clock-tree text and the records of
r39 and r41 were given to one reviewer who had no part in the change,
after r41 and while the release run r42 ran. H numbers are new.

.. list-table:: Findings of the review of the far-run rule
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The rule bounds the longer side of the items' box, not the fork's
       wire. Two far trunks 290 um apart in x and in y pass it and share
       a fork over about 580 um, more than r39's failing fork (454 um,
       114 fF, 0.42 ns). r41's placed gate passes by 0.046 ns, less than
       the 0.066 ns that one such fork cost r39, so another placement can
       fail the gate again.
     - serious
     - No fix in release 4.0, whose placement passes every gate with the
       rule (the latest far fork takes 0.38 ns routed). Release 5.0 puts
       far macro pins on one fork only within 300 um of fork wire, gives
       each far trunk a run of its own, and has the placed estimate
       report the slowest and longest far fork.
     - The placed gate in ``make clock-estimate`` and the clock report
       on every layout (r41, r42, r47).
   * - H2
     - The latest sink of r41 was said to hang on a spine run. It hangs on
       a far run of three trunks that the change left as it was (3.22 ns
       in r39).
     - minor
     - The specification, r41's record and the pending list say so.
     - The clock report's stage table (r41, r42).
   * - H3
     - The run count rose by two, but splitting the 434 um pair adds one.
       The other is r39's run 12, three trunks over 315 um, which the
       documents did not name.
     - minor
     - Both splits are named in the specification and r41's record.
     - The tree's own count in the layout log (r41, r42).
   * - H4
     - The specification's controller text gave 59 run roots and 61
       loads, which neither layout has. The copies take five loads each
       in order, so 64 runs would put six on eleven copies.
     - minor
     - The text gives 60 runs and the limit of 63.
     - The tree's own count in the layout log.
   * - H5
     - The congestion figures of r39 and r41 were read at different
       iterations of the global route, and the worse one was put on the
       new runs, whose wires do not reach the tightest spot.
     - minor
     - r41's record compares them at the same iteration (3,875 against
       3,650 tracks) and drops the cause.
     - Sign-off's routing check and the router's result (r42).

DDR4 timing and speed grade 2 (releases 4.1 and 5.0)
=====================================================

The plan for a second speed grade was reviewed by one reviewer, given the
requirements, the whole plan, both grades' limits, the interface's DRAM
timing, power-fail, reset and report sections, the specification's
throughput and sequencer sections, release 4.0's section of the release
notes and run record, the sequencer's timing constants, the bench's clock
generation, the DRAM model and the design description. The plan's first draft ran grade
2 at clk_core 90 MHz, clk_ctl 45 MHz and clk_nand 125 MHz, with every setup
budget scaled to the period. S numbers are new.

.. list-table:: Findings of the review of speed grade 2
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At 90 MHz a DFI output is required 11.111 - 7.25 - 0.333 = 3.528 ns
       after the pin's edge. Release 4.0's worst DFI output register leaves
       4.233 - 1.05 x 2.914 = 1.173 ns after its clock, so its latency must
       fall to 2.243 ns, against the draft's 2.7 ns, which left out the port
       buffer, the wire and the derate. Every clk_core sink would then have
       to arrive by 2.84 ns, against 3.19 ns in release 4.0.
     - serious
     - Grade 2 keeps clk_core, clk_ctl and every DFI budget of grade 1 and
       raises clk_nand alone, to 133 MHz (7.5 ns). The DRAM side at 75 MHz
       carries about 1,100 MB/s against the 1,054 MB/s that four channels
       then take.
     - Grade 2's workload run and its throughput goal of 263.5 MB/s per
       channel (``make grade2-bench``).
   * - S2
     - The sequencer's gap counters are 5 bits. At 90 MHz tRFC and tXS need
       32 and 33 cycles, ``5'(32)`` is 0, and an ACT could follow REF after
       one cycle.
     - serious, withdrawn with S1
     - clk_core's period stays, so tRFC and tXS stay at 27 and 28 cycles.
       Every count that release 4.1 raises fits its counter: WRITE to READ
       17 and WRITE to PRE 15 in the 5-bit write counter, tFAW 20 in the
       5-bit window counters, tRTP 4 in the 6-bit read counter and tCKESR 4
       in the 5-bit wait counter.
     - The DRAM model's checks in nCK and nanoseconds, on every run.
   * - S3
     - The DDR4 standard gives tRTP as the greater of 4 nCK and 7.5 ns, and
       tCKESR as tCKE + 1 nCK with tCKE the greater of 3 nCK and 5 ns, so
       both need 4 cycles. The sequencer used 2 for both, and so did the
       DRAM model, so every bench run passed. A vault put PREA two cycles
       after its last READ at every refresh and row change, and CKE rose two
       cycles after SRE when a second vault followed a first.
     - serious, a fault of releases 1.0 to 4.0
     - Release 4.1 sets every count to the standard's minimum for the part
       that the interface names (Timing), and the DRAM model checks each
       spacing as the greater of its two terms at the bench's period. The
       audit found four more faults of the same releases: tFAW 16 against
       20 cycles, WRITE to PRE 9 against 15 (tWR from the burst's end at
       CWL + 4), WRITE to READ 9 against 17 (tWTR_L), and MR0 at CL 12,
       where DLL-off mode need only support CL 10.
     - The model fails release 4.0's sequencer in all twelve runs. Each
       fault has a copy of the sequencer in ``make test-bench-cases``:
       tRTP 2 fails eleven runs, tCKESR 2 the ``truncated_irq`` run, WRITE
       to PRE 9 four runs and CL 12 all twelve. tFAW 16 and WRITE to READ
       9 pass every run, since no run puts five ACTs within 20 cycles and
       no run writes before it reads. Those two counts are proved at the
       sequencer's DFI ports for any inputs instead (``make
       prove-dram-spacing``), and the proof fails on both copies (``make
       test-dram-spacing``, in CI).
   * - S4
     - Capture declares clk_shift at 26.666 ns, twice clk_core, to time
       clk_ctl against clk_core 2:1. At clk_core 11.111 ns that relation
       breaks and every clk_ctl to clk_core path fails in capture. The
       common configuration also held ``ch_*`` at 4.0 ns and clk_nand's
       shift period at 10 ns in the test modes.
     - serious
     - With clk_core unchanged the capture relation stands. Each grade has
       its own modes and test-mode entries (``ch_*`` at 3.0 ns and clk_nand
       at 7.5 ns in shift for grade 2), and the constraints take the
       grade's clk_nand period, uncertainty, channel budget and crossing
       bound from one table.
     - Sign-off's constraint and timing checks on ``vault_engine_sg2``
       (``make grade2-timing``).
   * - S5
     - At 8 ns a page with three idle beats carries 246.87 MB/s, which
       passed the draft's goal of 246.8, while grade 1's 197.5 rejects
       three.
     - serious
     - At 7.5 ns the goal is 263.5 MB/s, which passes two idle beats
       (263.58) and fails three (263.32).
     - The locked goal, on grade 2's workload run.

The minor note, that the clock report's DFI top of 2.98 ns is a grade 1
figure, holds: a figure that a grade changes is taken from the grade's
configuration. Grade 2 keeps every clk_core figure, so the clock report is
the same at both grades.

Grade 2 structures (release 5.0)
================================

The structures that replace the four failing path classes of r46 were
reviewed by one reviewer, given the requirements, the whole plan with the
structures drawn from r46, grade 2's limits, r46's record, the crossing
constraints, the channel port and FIFO RTL of release 4.1 and the
specification's channel, reset, clock and scan sections. The reviewer
found the reset-status synchronizer, the inbound crossing, the Gray
pointers, the new ``ch_tx_ready`` path, the throughput figures and the FIFO
round trip sound. T numbers are new.

.. list-table:: Findings of the review of the grade 2 structures
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Each domain takes ``ceil(flops / 600)`` chains of its own. The
       outbound read stages and buffers and the inbound registers take
       clk_nand past 1,200 flops, so per-domain rounding needs 13 + 3 + 1
       = 17 chains and the scan step stops.
     - serious
     - The flops were counted from the grade 2 netlist before the RTL was
       final: 7,431 clk_core, 1,496 clk_nand and 475 clk_ctl, 9,402 in
       all against 16 chains of 600 (9,600). Where the rounding needs more
       than 16 chains, a chain crosses from one domain into the next
       through a lockup latch (specification, Scan).
     - The scan step's count, the CI scan check and its bad inputs
       (``make test-check-scan``), the scan shift simulation through every
       chain (``make sim-scan``), the crossing one included, and shift
       timing through the latch (r49, and the release run).
   * - T2
     - A ready flop loaded only from registered state stays high in the
       cycle after a page's last beat is taken, so a sender that holds
       valid has page P+1's first beat taken before the framer has
       written or dropped page P.
     - serious
     - Only the FIFO-level term is registered a cycle ahead. A taken last
       beat still clears the ready flop from the pins, one gate after the
       input (specification, Channel ports).
     - The locked bench's port rules at 7.5 ns (all twelve runs of
       ``vault_engine_sg2``), and grade 2's ``ch_*`` input timing.
   * - T3
     - At clk_core's routed stage delays a sink 1.6 mm from its root
       arrives at about 3.28 ns. Nothing held the outbound storage at the
       south end of its region, and its write side lies 2.0 to 2.6 mm of
       route from the south edge, so one or two more run stages put the
       read stages at 3.7 to 4.2 ns and the balance would pad all 968
       south sinks by more than 1 ns.
     - serious
     - The outbound storage and its read stage are held at the south end
       of the north half, within 1.5 mm of route from ``clk_nand``, on
       plain leaves without a clock gate, and the clk_nand trunk is built
       and balanced against the south strip.
     - The placed-tree estimate of clk_nand before routing, the clock
       report at both grades and the CI floorplan check.
   * - T4
     - With a registered credit an entry freed at one edge is refilled and
       usable four edges later, so a two-entry output buffer carries four
       beats in five cycles, 211 MB/s at 7.5 ns, against 263.5.
     - serious
     - The buffer holds the beats of one credit round trip and one more,
       three words (specification, Channel ports).
     - Grade 2's throughput goal: 1,055.7 MB/s, 263.9 MB/s per channel,
       in the ``workload`` run of ``vault_engine_sg2``.

The reviewer also noted, as no fault of the plan, that a FIFO that frees
a word at the north read stage lets a clk_nand reset drop words in the
south buffer that the core side already counts as sent. The block frees
the storage there but counts a word as sent only once its high half has
left the pins, so a page with words in the buffer is never reported sent
and the vault sends it again (specification, Channel ports).

Release 5.0 as built
====================

The channel port, framer and FIFO RTL of release 5.0, its specification
sections (Channel ports, Resets, Scan, the clock tree and the channel
floorplan), the crossing declarations and constraints were given to one
reviewer who had no part in them, with the requirements and the plan. The
reviewer ran a testbench of the channel port alone at both grades with
random arrivals and resets, and the timer on a routed database. U numbers
are new.

.. list-table:: Findings of the review of release 5.0 as built
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The page-sent report compared the synchronized sent count with its
       target for equality. At 7.5 ns each value stands for 15 ns against
       13.333 ns between ``clk_core`` samples, so bits that arrive more
       than 1.67 ns apart can hide a value, which the 7.5 ns crossing bound
       allows (bit 0 at 7.0 ns and bit 1 at 1.8 ns skip value 5). A
       manifest whose count is skipped is never reported, and the vault
       stays in CLOSING. The routed database of the time had 0.46 ns of
       spread, so it did not fail there.
     - serious, latent
     - The sent count and its target are five bits, and the report comes
       once the count has reached the target (at most 13 words are
       outstanding). The crossing constraints' comment says why no
       equality is used.
     - The twelve runs at both grades and the release run (all pages and
       manifests reported).
   * - U2
     - The specification put ``ch_rx_ready`` two ``clk_nand`` edges after
       the core half's reset flag falls. A trace at 7.5 ns shows it at the
       third, and a clk_nand reset alone adds no edge, since it also
       resets the core half.
     - minor
     - The latency table gives the third edge.
     - The reviewer's trace.
   * - U3
     - The specification's scan table still gave the first plan (clk_nand
       about 1,000 flops in two chains, 8,300 in all).
     - minor
     - The table gives release 4.1's and release 5.0's counts and the join.
     - The scan step's count in every layout log.

The reviewer checked the receive FIFO's level term (no overflow in 64
random runs at both grades), the page gate after a last beat, the output
buffer's credits and depth at one beat per cycle, the core-ready hold and
its test-mode path, the ``ch_rx_valid`` to ``ch_rx_ready`` input path and
the lockup latch's windows, and found them sound.
