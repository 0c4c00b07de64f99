==========================
Vault engine: integration
==========================

``vault_engine`` goes to the controller's top level as one hard block in
sky130hd, 2,158.78 x 2,749.92 um, with eight SRAM macros inside. The top
places it with its north edge towards the DRAM PHY at the connector edge of
the die, its south edge towards the flash channel sequencers and its west
edge towards the AXI4-Lite interconnect, the command-bus monitor and the
power-fail detector. Test pins are on the east edge. The ports and registers
are specified in the interface specification.

Figures that change with each layout run name the run that made them.
These notes describe release 5.2, whose figures come from run r61 (commit
41dfecf). Release 5.1 (d878362, r58), release 5.0 (2259146, r53), release 4.1 (f1aa418, r45), release 4.0 (433e154, r42), 3.1 (bd6013c,
r38), 3.0 (4bf042c, r34), 2.0 and 2.1 are built from their own commits (r25, ad98f5a, and r28,
f07d9b7), and their notes are in those commits. None is signed off (see
Known weaknesses).

Release 5.2
===========

Release 5.2 repairs the function where resets meet traffic, and keeps
release 5.1's pins, outline, registers, ID (0x5645_0404) and constraints.
It is laid out again from synthesis. For the top and for software:

- A ``rst_nand_n`` pulse during a vault always sends the vault back to the
  oldest group not sent whole, and during restore every accepted page is
  expected and written again, at every step (interface, A clk_nand reset
  during a vault, and Restore).
- A mark registered just before a CLEAR command now stops the clear
  (interface, Directory clear), and STATUS.CORE_IN_RESET reads 0 in the
  first read after a clk_ctl reset.
- A vault refreshes the DRAM early while it waits for its first page, so
  the first refresh never falls inside the first page at grade 2.
- ``rst_nand_n`` reaches the clk_core logic through one synchronizer, and
  ``rst_core_n`` and ``rst_ctl_n`` reach the directory's write port and the
  register file's view of the core at clock edges. The reset minimums of the
  interface are unchanged.
- The SRAM address and mask pins are held to 0.6 ns at ss (0.370 ns at
  worst), and the last ECO rounds judge the layout on the same extraction
  as sign-off.

Release 5.1
===========

Release 5.1 has release 5.0's pins, outline, registers, ID, constraints
and layout up to routing, and takes 26,643 um2 of cells and about 1 mW
back after routing. For the top:

- Data nets inside the block reach up to about 1.2 ns of slew at ss
  against the kit's 1.5 ns, which the constraints now state for data (5.0
  held them to 0.75 ns). Clock paths keep 0.5 ns, and the nets to the SRAMs
  stay under 0.6 ns. Port timing is as the models and the figures below
  give it.
- Setup and hold keep less in hand than in 5.0: +0.232 ns and +0.029 ns
  at sign-off.
- The channel and AXI4-Lite outputs leave later than in 5.0 (Port timing),
  within their budgets.

Release 5.0
===========

Release 5.0 adds speed grade 2, ``clk_nand`` at 7.5 ns (133 MHz), and
signs one layout off at both grades. Its pins, outline, registers and ID
(0x5645_0404) are release 4.1's. For the top, the flash side and test:

- Grade 1 runs ``clk_nand`` at 10 ns, grade 2 at 7.5 ns. Every other clock
  and budget is the same at both grades.
- The ``ch_*`` budgets are 40% of the ``clk_nand`` period in and out: 4.0
  ns at grade 1 and 3.0 ns at grade 2, counted from the mean arrival of
  ``clk_nand`` at the port registers (Port timing). The crossing bound is
  the shorter period, 10 ns or 7.5 ns, inside the block only.
- A channel's outbound stream starts two ``clk_nand`` cycles later after
  a word enters its FIFO (the read register and the output buffer by the
  pins), and an inbound word reaches the framer one ``clk_core`` cycle
  later. The interface leaves both latencies open, and the vault's rate is
  unchanged: 197.9 MB/s per channel at grade 1 and 263.9 MB/s at grade 2.
- ``ch_rx_ready`` stays low until the channel's core half has left reset,
  at the third ``clk_nand`` edge after the channel reset falls,
  whatever the ratio of the two periods. Grade 2 meets the interface's
  reset rule in every bench run.
- Each grade has its own constraints and timing models (Hand-off views).
  The GDS, abstract, netlists and SPEF are one set.
- One scan chain crosses from ``clk_core`` into ``clk_nand`` through a
  lockup latch, since the flops no longer fit 16 chains of one domain each
  (9,426 flops). The chain description names its segments and latch.
- ``scan_en`` reaches the two clock controllers through a buffer tree of
  its own, so the lead left at their shift selects is no longer thin.

Release 4.1
===========

Release 4.1 has release 4.0's ports, floorplan, constraints and flow, and
sets every DDR4 spacing of the sequencer at the standard's minimum for the
part that the interface names (Timing). For the DRAM, the PHY and software:

- The DRAM is 8 Gb DDR4 of width x8 or x4 and speed bin DDR4-2400U or
  faster, in DLL-off mode at a case temperature of 0 to 85 C. A denser part
  needs a longer tRFC and tXS than the block gives.
- PREA comes 4 cycles or more after a READ (tRTP, was 2), CKE rises 4
  cycles or more after SRE (tCKESR, was 2), a fifth ACT 20 cycles or more
  after the first of four (tFAW, was 16), and PRE 15 cycles or more after a
  WRITE (tWR from the burst's end, was 9). Releases 1.0 to 4.0 broke the
  first, second and fourth in operation (design review, S3).
- MR0 is written with opcode 0x0004, CAS latency 10, the one latency that
  DLL-off mode must support (was 0x0014, CL 12). The PHY's read path must
  be set for CL 10 and CWL 9. The DFI timing of the read and write enables
  is unchanged.
- The block writes MR1, MR0 and MR2 only. The DRAM must enter the
  self-refresh that the block takes over with its DLL already off, as the
  standard's switch from DLL on to DLL off requires, and MR3 to MR6 must
  hold the settings that the interface's values table gives. The block
  never stops the DRAM clock, so the PHY meets tCKSRE and tCKSRX if it
  stops it.
- A second vault that follows a first opens its manifest 2 cycles later,
  95 to 96 clk_core cycles after the first VAULT_DONE edge. At each
  refresh and row change a vault waits up to 2 cycles more and a restore up
  to 6. The vault's rate is unchanged.
- ID reads 0x5645_0404 (version 4). Nothing else in the register map
  changes.
- Pins, the outline, the port budgets and the test protocol are release
  4.0's. The clock latencies move by the layout's own figures (Clocks).
- The hand-off views are written from 4.1's database.

Release 4.0
===========

Release 4.0 has release 3.1's ports, floorplan, constraints and flow, and
one change in the function. For software and the top:

- IRQ_STATUS.VAULT_TRUNCATED is set exactly when a truncated vault sets
  VAULT_DONE. The vault's outcome now travels with its done event, so the
  two cases of releases 2.1 to 3.1 in which a complete vault set the bit
  are gone (interface, Vault truncated).
- A ``rst_core_n`` that falls in the two or three ``clk_core`` cycles
  before the ``clk_ctl`` edge that takes a core event's report drops that
  event or counter increment: no IRQ_STATUS bit is set, no counter moves
  and CONTROL.ARM is not cleared (interface, Reports from the core).
  Software that resets the core domain should read STATUS and the counters
  afterwards rather than wait for an interrupt from just before the reset.
- ID reads 0x5645_0304 (version 3). Nothing else in the register map
  changes.
- Pins, the outline, the port budgets and the test protocol are release
  3.1's. The clock latencies move by the layout's own figures (Clocks).
- The hand-off views (GDS, LEF, a Liberty file for each mode and corner,
  netlist, SPEF, SDC, scan description) are written from 4.0's database.

Pins
====

Every signal pin is a single shape on the edge given below. The supply pins
are described under Power.

=====  =====  =====  ==================================================================
edge   layer  pins   ports
=====  =====  =====  ==================================================================
north  met2   338    ``clk_core``, ``rst_core_n``, ``dfi_*`` (read data, commands,
                     write data, enables, ``dfi_reset_n``, ``dfi_cke``)
south  met2   154    ``clk_nand``, ``rst_nand_n``, ``ch_tx_*`` and ``ch_rx_*`` of the
                     four channels
west   met3   127    ``clk_ctl``, ``rst_ctl_n``, ``ctl_*``, ``mark_region``,
                     ``mark_valid``, ``power_fail``
east   met3   37     ``clk_shift``, ``test_mode``, ``scan_en``, ``capture_core``,
                     ``capture_nand``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====  =====  =====  ==================================================================

Pin positions
-------------

The DFI pins run along the north edge in port order, commands and write
data west of ``clk_core``, read data east of it. The channel pins lie in
four stretches on the south edge, channels 0 and 1 under the west column
and 2 and 3 under the east. On the west edge the control port and
``power_fail`` enter in the north strip beside the register file, and the
region marks between rows 2 and 3 beside the tracker.

.. BEGIN PIN POSITIONS

Written by ``scripts/pin_table.py`` from the final DEF of run r61, commit 41dfecf. Positions run
west to east on the north and south edges and south to north on the west
and east edges, measured from the die's lower left corner.

=====  ================  ====  =========  =======
edge   port              pins  from (um)  to (um)
=====  ================  ====  =========  =======
east   scan_out          16    19.38      1286.90
east   scan_in           16    1314.78    2589.78
east   capture_nand      1     2618.34    2618.34
east   capture_core      1     2646.22    2646.22
east   scan_en           1     2674.10    2674.10
east   test_mode         1     2702.66    2702.66
east   clk_shift         1     2730.54    2730.54
north  dfi_address       18    32.89      125.81
north  dfi_bank          2     131.33     136.85
north  dfi_bg            2     142.37     147.89
north  dfi_act_n         1     153.41     153.41
north  dfi_cs_n          1     158.93     158.93
north  dfi_cke           1     164.45     164.45
north  dfi_odt           1     169.51     169.51
north  dfi_reset_n       1     175.03     175.03
north  dfi_wrdata        144   180.55     962.55
north  dfi_wrdata_en     1     967.61     967.61
north  dfi_wrdata_mask   18    973.13     1066.05
north  dfi_rddata_en     1     1071.57    1071.57
north  clk_core          1     1077.09    1077.09
north  rst_core_n        1     1081.69    1081.69
north  dfi_rddata        144   1088.13    2117.61
north  dfi_rddata_valid  1     2124.97    2124.97
south  ch_tx_data        64    34.73      1932.23
south  ch_tx_valid       4     174.11     1940.97
south  ch_tx_last        4     182.85     1949.71
south  ch_tx_ready       4     191.59     1958.45
south  ch_rx_data        64    200.33     2097.83
south  ch_rx_valid       4     340.17     2106.57
south  ch_rx_last        4     348.91     2115.31
south  ch_rx_ready       4     357.65     2124.05
south  clk_nand          1     1077.09    1077.09
south  rst_nand_n        1     1081.69    1081.69
west   mark_valid        1     1192.38    1192.38
west   mark_region       16    1202.58    1352.86
west   power_fail        1     2492.54    2492.54
west   ctl_irq           1     2495.26    2495.26
west   ctl_rready        1     2497.30    2497.30
west   ctl_rvalid        1     2500.02    2500.02
west   ctl_rresp         2     2502.06    2504.10
west   ctl_rdata         32    2506.82    2577.54
west   ctl_arready       1     2580.26    2580.26
west   ctl_arvalid       1     2582.30    2582.30
west   ctl_araddr        12    2585.02    2610.18
west   ctl_bready        1     2612.22    2612.22
west   ctl_bvalid        1     2614.94    2614.94
west   ctl_bresp         2     2616.98    2619.02
west   ctl_wready        1     2621.74    2621.74
west   ctl_wvalid        1     2623.78    2623.78
west   ctl_wstrb         4     2625.82    2633.30
west   ctl_wdata         32    2635.34    2706.74
west   ctl_awready       1     2708.78    2708.78
west   ctl_awvalid       1     2710.82    2710.82
west   ctl_awaddr        12    2713.54    2738.70
west   rst_ctl_n         1     2740.74    2740.74
west   clk_ctl           1     2743.46    2743.46
=====  ================  ====  =========  =======

.. END PIN POSITIONS

Clocks
======

==============  =========  ===========================================================
pin             frequency  what the top provides
==============  =========  ===========================================================
``clk_core``    75 MHz     controller PLL
``clk_ctl``     37.5 MHz   same PLL, divided by two, its rising edges arriving at the
                           block pin together with every second ``clk_core`` edge
``clk_nand``    100 MHz    flash PLL, no phase relation to the others
``clk_shift``   25 MHz     test pin, low in functional mode
==============  =========  ===========================================================

The block is timed with ``clk_core`` and ``clk_ctl`` edge-aligned at its
pins, and every path between them inside is timed, so any skew between the
two pins at the top must be added to the top's uncertainty on those clocks.
``clk_nand`` is asynchronous to both, and every crossing inside goes through
a synchronizer or an asynchronous FIFO. In test mode ``clk_core`` and
``clk_nand`` must keep running at their functional frequencies, because the
capture clock controllers run on them.

Insertion delay from the clock pin to the registers, from the clock report
of r53 (release 5.0). The DFI output and input registers each hang on a
subtree of their own, the output subtree clocked early within the window so
that the DFI outputs meet their budget at the pin; the controllers' own flops, on the
free clock ahead of their AND-ORs, are left out. The figures are the same
at both speed grades, since the tree is one.

====================  =======  =============  =============
domain                mode     ss (ns)        ff (ns)
====================  =======  =============  =============
clk_core              func     2.70 to 3.29   0.97 to 1.18
clk_core              capture  2.70 to 3.29   0.97 to 1.18
clk_core (shift)      shift    4.31 to 4.89   1.55 to 1.75
DFI output registers  func     2.70 to 2.74   0.97 to 0.99
clk_nand              func     2.08 to 2.55   0.75 to 0.91
clk_nand              capture  2.08 to 2.55   0.75 to 0.91
clk_nand (shift)      shift    4.21 to 4.68   1.55 to 1.71
clk_ctl               func     2.63 to 3.11   0.95 to 1.13
clk_ctl (shift)       shift    4.47 to 4.95   1.62 to 1.80
====================  =======  =============  =============

The functional clock passes each controller's AND-OR in func and capture,
so the two modes have one latency. The targets are 3.0 ns on ``clk_core``
and 3.5 ns on ``clk_nand`` with 0.6 ns of skew at ss; ``clk_nand`` meets
them, and ``clk_core`` meets its skew (0.53 ns in r61) but not its
insertion (see Known weaknesses). In shift every domain takes ``clk_shift``
through its controller's AND-OR or mux, and ``scan_en`` reaches the two
controllers through a buffer tree of its own, with 9.98 ns (clk_core) and
8.66 ns (clk_nand) of the protocol's 10 ns lead left at their shift selects
at ss (r61).

Port timing
===========

DFI is timed against the clock at the block's ``clk_core`` pin, so the
block's own clock latency is already inside these figures:

- Outputs are valid 8.7 ns before the next ``clk_core`` edge at the block
  pin and held 0.3 ns after it. The top's wires to the PHY and the PHY's
  setup must fit in those 8.7 ns.
- ``dfi_rddata`` and ``dfi_rddata_valid`` must arrive at the block pins
  1.5 ns to 8.7 ns after the ``clk_core`` edge at the block pin.

The other budgets are counted from the mean arrival of the clock at the
block's port registers. An input figure is the latest arrival after the
edge, and an output figure is the time that the top needs after the block
pin before the next edge.

==================  =========  ============  ========  ======  =======
ports               clock      in (ns)       out (ns)  driver  load
==================  =========  ============  ========  ======  =======
``dfi_*``           clk_core   above         above     buf_2   20 fF
``ch_*``, grade 1   clk_nand   4.0           4.0       buf_2   10 fF
``ch_*``, grade 2   clk_nand   3.0           3.0       buf_2   10 fF
``mark_*``          clk_core   6.0                     buf_2
``ctl_*``           clk_ctl    13.0          13.0      buf_2   10 fF
``power_fail``      none       asynchronous            buf_2
resets              none       asynchronous            buf_2
``scan_*``          clk_shift  10.0          10.0      buf_2   10 fF
other test pins     none       static                  buf_2
==================  =========  ============  ========  ======  =======

Every output comes straight from a flop, and no input reaches an output
without a flop between them. ``dfi_odt`` and ``dfi_wrdata_mask`` are tied
low, and ``ctl_awaddr[1:0]`` and ``ctl_araddr[1:0]`` are not read. In shift
and capture the DFI outputs are not timed: the PHY must be idle and the
tester does not strobe them.

Timing models against the block
--------------------------------

The func models were compared with the block's own timing on the routed
database with each corner's extracted parasitics. Both sides use the same
libraries, loads and 5% OCV and no input drivers, and the block's figures
are taken against the clock at its pin with zero port delay and no
uncertainty.

.. BEGIN PORT FIGURES

Figures of run r61 (commit 41dfecf) in ns, written by ``scripts/model_table.py``
(``make port-figures``) from the func models and from the block's own timing
with that corner's parasitics. Each row gives the worst port of its group.

==============================  ======  =============  ========  =====  =====  ========  =====  =====
ports                           corner  timed          figure    model  block  figure    model  block
==============================  ======  =============  ========  =====  =====  ========  =====  =====
DFI read data (in)              ss      145            setup     0.796  0.796  hold      0.695  0.695
DFI commands, write data (out)  ss      172 (19 tied)  latest    3.756  3.947  earliest  3.601  3.430
Channel 0 stream (in)           ss      19             setup     1.707  1.707  hold      0.936  0.936
Channel 0 stream (out)          ss      19             latest    3.794  3.997  earliest  3.229  3.198
AXI4-Lite (in)                  ss      61 (4 tied)    setup     7.911  7.912  hold      1.336  1.336
AXI4-Lite (out)                 ss      42             latest    6.180  6.987  earliest  3.528  3.398
clk_core insertion              ss                     earliest  0.310  2.682  latest    3.094  3.210
clk_nand insertion              ss                     earliest  0.000  2.104  latest    2.424  2.593
clk_ctl insertion               ss                     earliest  2.369  2.489  latest    3.059  2.919
DFI read data (in)              ff      145            setup     0.086  0.086  hold      0.307  0.307
DFI commands, write data (out)  ff      172 (19 tied)  latest    1.358  1.429  earliest  1.270  1.209
Channel 0 stream (in)           ff      19             setup     0.424  0.424  hold      0.388  0.388
Channel 0 stream (out)          ff      19             latest    1.294  1.411  earliest  1.122  1.101
AXI4-Lite (in)                  ff      61 (4 tied)    setup     2.229  2.229  hold      0.527  0.527
AXI4-Lite (out)                 ff      42             latest    2.064  2.366  earliest  1.235  1.187
clk_core insertion              ff                     earliest  0.121  0.955  latest    1.122  1.148
clk_nand insertion              ff                     earliest  0.000  0.744  latest    0.872  0.929
clk_ctl insertion               ff                     earliest  0.874  0.918  latest    1.108  1.064
==============================  ======  =============  ========  =====  =====  ========  =====  =====

.. END PORT FIGURES

What the comparison shows:

- Setup and hold at every input agree within 1 ps.
- The block's latest clock-to-output is 5 to 10 % later than the model's
  at ss (up to 0.59 ns, on the AXI4-Lite outputs) and 5 to 11 % later at
  ff. Its earliest is up to 5 % earlier (0.17 ns at ss, on the DFI
  outputs). About 5 % each way is the block's OCV, which the models'
  output arcs do not carry. The rest, on the channel and AXI4-Lite
  outputs, was not traced. The top must add that margin to the models'
  output arcs (11 % late, 5 % early) or time the block flat.
- The models' earliest clock tree path on ``clk_core`` (0.28 ns at ss) is
  the controller's own flops behind the port buffer, and on ``clk_nand``
  (0 ns) the controller's flops on the pin, which the clock report leaves
  out. The latest paths, and the earliest on ``clk_ctl``, agree with the
  clock report within 0.16 ns.

Resets and power fail
=====================

``rst_core_n``, ``rst_ctl_n`` and ``rst_nand_n`` are low active and
asynchronous at assertion. Each is released through a synchronizer in its
own domain, so the top needs no synchronizer of its own. Each pin must be
held low for at least 8 ``clk_core`` periods (106.7 ns), and the pins can be
asserted and released in any order. In test mode the synchronizers are
bypassed and the tester holds all three high through shift and capture.

A ``clk_core`` reset during a vault or restore drops CKE without a
self-refresh entry and drives ``dfi_reset_n`` low, so the top must not reset
that domain while the block owns the DRAM.

``power_fail`` is asynchronous and level-sensitive. The block ignores pulses
shorter than 15 ``clk_core`` periods, so the detector output needs no
filter, but it must stay high for at least 17 periods to be sure of
starting a vault.

DRAM ownership
==============

The block drives the DRAM only during a vault or a restore. It expects the
DRAM in self-refresh, with CKE low, when either starts, and leaves it in
self-refresh when either ends. The PHY must therefore hand the DFI to the
block only after the host's memory controller has put the DRAM into
self-refresh, and the host controller must take it back only after the
block has lowered ``dfi_cke``. While the host controller owns the DRAM, the
PHY must ignore the block's ``dfi_reset_n`` and ``dfi_cke``. The PHY returns
each line 2 to 12 ``clk_core`` cycles after its first ``dfi_rddata_en``
cycle, in the order of the READs.

During restore the block takes one page at a time on each channel and holds
``ch_rx_ready`` low while it writes that page to the DRAM, so a channel
sequencer must not expect a continuous stream.

Test
====

The tester sets ``test_mode`` high for shift and capture, and keeps it low
with ``scan_en`` low in functional mode. It changes ``test_mode`` only with
the three resets asserted and ``scan_en`` low, and moves ``scan_en`` at
least 10 ns from either edge of ``clk_shift`` (interface, Test mode). There are 16 chains from
``scan_in[i]`` to ``scan_out[i]``, each of at most 600 flops and of one clock
domain while the domains fit (13 on ``clk_core``, 2 on ``clk_nand``, 1 on ``clk_ctl`` up to r45),
shifted on ``clk_shift`` with ``scan_en`` high. The chain description gives
each chain's domain, length and order. A layout whose domains need more
than 16 whole chains has a chain that crosses from one domain into the next
through a lockup latch, which adds no shift cycle. Its description then
lists the domains in order as its clock, a ``segment`` line ahead of each
domain's flops and a ``lockup`` line with the latch's cell and name.

A capture follows the protocol of the interface specification, Test mode:

1. During shift, select one fast domain with ``capture_core`` or
   ``capture_nand``, at least three of its periods before ``scan_en``
   falls, or neither for a clk_ctl capture. Never set both.
2. Stop ``clk_shift`` low, then drop ``scan_en``.
3. For a fast domain, wait while its controller issues exactly two pulses
   at the functional period, on the fourth and fifth edges of its clock
   after the fall. For clk_ctl, apply one ``clk_shift`` pulse.
4. Raise ``scan_en`` no earlier than 8 periods of the selected clock after
   the fall, with ``clk_shift`` still low, and resume shift.

The tester must hold ``dfi_rddata`` and ``dfi_rddata_valid`` steady from the
fall of ``scan_en`` until after the second pulse. The read-data paths carry
about 1 ns of planned hold delay, set against the PHY's window at the
functional clock pin, and they are not timed in capture, so an input that
changes near a pulse could be caught in either cycle. The other functional
inputs must also be held steady through the capture, as in any scan test.

Power
=====

- The supply pins ``VDD`` and ``VSS`` are the block's met5 straps, 1.6 um
  wide, 84 of ``VDD`` and 85 of ``VSS`` alternating at a 13.6 um pitch, each
  running across the block from the west edge to the east edge. The top
  joins them at those edges.
- Signal pins are on met2 and met3. The abstract blocks met1 to met4 over
  the whole block and met5 between the straps, so the top routes nothing
  over the block.
- The static drop limit of 3% per rail is shared between the block and the
  top, since their drops add. The block's own drop, measured from its pins
  at the slow corner with 8 mW per SRAM, is 0.075% (1.2 mV) in r25, r28,
  r34, r38, r40, r42, r45 and r53, which leaves the top 2.92% (46.8 mV at 1.60 V).

SRAM views
==========

The eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros have a typical
Liberty view only, which serves every corner. Every timing figure that
includes an SRAM path, and the power and IR figures, are therefore
estimates, and so are the timing models at ss and ff for those paths.

Hand-off views
==============

``make handoff`` writes the views below into ``handoff/`` of the build
folder from the final layout as it stands, so ``make final`` must come first
after a change. Each timing model and SPEF is written in a layout session of
its own with one corner loaded, and the models are written without the
constraints' input drivers. None of the views is committed.

The GDS, abstract, netlists, SPEF and chain description serve both speed
grades. Each grade has its own constraints and timing models, named after
its sign-off configuration: ``vault_engine`` for grade 1 (``clk_nand`` at
10 ns) and ``vault_engine_sg2`` for grade 2 (7.5 ns). They differ in the
``clk_nand`` period and setup uncertainty, the channel stream budgets and
the crossing bound.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - files
     - made by
   * - ``gds/vault_engine.gds``
     - ``make final`` (merged GDS with the pin shapes copied to the
       drawing datatype), copied by ``make handoff``
   * - ``lef/vault_engine.lef``
     - ``make handoff``, ``scripts/handoff_views.tcl`` step ``abstract``
   * - ``netlist/vault_engine.v``, ``netlist/vault_engine_power.v``
     - the same step; the second has supply pins and every physical cell,
       for LVS
   * - ``scan/vault_engine_scan_chains.txt``
     - ``make handoff``, ``scripts/scan_chains.py`` (every chain traced in
       the netlist)
   * - ``sdc/vault_engine_{func,shift,capture}.sdc``,
       ``sdc/vault_engine_sg2_{func,shift,capture}.sdc``
     - ``make handoff``, step ``sdc``, one session per grade and mode
   * - ``spef/vault_engine_{ss_100C_1v60,ff_n40C_1v95,tt_025C_1v80}.spef``
     - ``make handoff``, step ``extract``, one session per corner, with the
       PDK's maximum, minimum and nominal RC rules
   * - ``lib/vault_engine_MODE_CORNER.lib``,
       ``lib/vault_engine_sg2_MODE_CORNER.lib`` (18 files)
     - ``make handoff``, step ``model``, one session per grade, mode and
       corner

The chain description gives each chain on one line, followed by one line
per flop in shift order (position, cell, instance). Position 0 takes
``scan_in`` first and the last flop drives ``scan_out``:

.. code-block:: text

   chain 13 scan_in scan_in[13] scan_out scan_out[13] clock clk_ctl length 472
     0 sky130_fd_sc_hd__sdfrtp_1 u_ctl_regs.mark_count[19]$_DFF_PN0_

Checks on the views and the netlist
-----------------------------------

``make signoff`` runs ``check-lef`` and ``sim-capture-netlist`` after the
views. In r53:

- ``make check-lef`` reads the abstract back in a fresh layout session with
  the technology LEF alone and compares every pin's shapes, layer and edge
  with the final DEF: 658 pins equal. ``make test-check-lef`` moves one
  pin of a copy by 1 um and must fail, which it does on that pin.
- ``make port-figures`` writes the table above from the models and the
  block's own timing at ss and ff. It fails when a port has an arc on one
  side only.
- ``make sim-capture-netlist`` runs shift, clk_core capture, shift,
  clk_nand capture and shift on the routed netlist, with the kit's cell
  models and the SRAM model, at ss and at ff with delays from an SDF that
  the layout tool writes after reading that corner's SPEF. The expected
  ``scan_out`` stream comes from a zero-delay run of the same netlist in
  which each AND-OR copy's output is replaced by the shift clock and two
  ideal functional pulses. The bench checks two pulses one functional
  period apart at an ungated register of the selected domain, none at the
  other two domains' registers, every ``scan_out`` bit of both unloads
  against the reference, that only the captured domain's chains change,
  and that every copy's latched enable changes only while its clock is
  low. Both corners pass with no timing-check violation. The bench enters
  test mode as the interface requires; its old entry, with ``test_mode``
  and ``scan_en`` raised together and the clocks starting before the pins
  had settled, gave release 2.1's 581 violations at ss (run r30). ``make
  test-sim-capture-netlist`` gives the clk_core controller one pulse, then
  three, then an enable latch open while the clock is high, and must fail
  on each.

Spare cells
===========

The block carries spare cells for metal-only changes, about 1% of the
synthesized netlist's cells, in groups of 14 spread over the logic regions
of the floorplan. Every region that holds logic has a group, and the
remaining groups go to the regions with the most cell area per group, so
most of them stand in the southern section of the centre channel. A group
contains:

- four inverters (``inv_2``), three NAND2 (``nand2_2``), three NOR2
  (``nor2_2``) and one mux2 (``mux2_2``)
- one scan flop without reset (``sdfxtp_1``) and one with reset
  (``sdfrtp_1``), the two kinds that the scan swap gives most
- one tie cell (``conb_1``)

Every input of a group is tied to the low output of its tie cell, the
flops' ``CLK``, ``RESET_B``, ``SCD`` and ``SCE`` included, and no spare
output is connected. The spare flops therefore have no clock and belong to
no clock tree and no scan chain. Cells are named ``spare_gNN_KIND_N`` (such
as ``spare_g07_nand2_0``), the tie cells ``spare_gNN_tie`` and their nets
``spare_gNN_tie_lo``.

The groups are added after global placement and scan stitching, each
packed around its site, and detailed placement gives them legal positions.
The gates, the tie cells and the tie nets are marked dont_touch. The flops
are not, because a dont_touch flop stops the clock tree builder. The
placement checks accept the spare flops, and no other register, as
unclocked, and the scan chain checks leave them out by name. ``make
check-spares`` compares the final DEF with the placed one and fails unless
every spare cell is still there with its master and every pin on the net it
had. ``make test-check-spares`` changes one master and deletes one cell of a
copy, and must fail on both.

To use a spare, a metal-only change takes its inputs off the tie net and
connects them and its output to the new logic. A spare flop also needs its
``CLK`` on a leaf net of its domain's tree near the group, and it stays out
of the scan chains unless the change rewires one.

.. BEGIN SPARE CELLS

Written by ``scripts/spare_table.tcl`` (``make spare-table``) from the placed database of run r61, commit 41dfecf:
294 spare cells in 21 groups, 2627.5 um2 (21 conb_1, 84 inv_2, 21 mux2_2, 63 nand2_2, 63 nor2_2, 21 sdfrtp_1, 21 sdfxtp_1).

=========  =====================  ==============  ===========  =====
group      region                 site x, y (um)  extent (um)  cells
=========  =====================  ==============  ===========  =====
spare_g00  north strip            1079.6, 2624.8  17.5 x 10.9  14
spare_g01  centre channel, north  850.3, 2332.4   14.3 x 13.6  14
spare_g02  centre channel, north  1074.8, 2335.1  21.6 x 13.6  14
spare_g03  centre channel, north  1301.1, 2331.0  28.1 x 16.3  14
spare_g04  centre channel, north  849.9, 2037.3   20.7 x 10.9  14
spare_g05  centre channel, north  1078.5, 2035.9  24.4 x 13.6  14
spare_g06  centre channel, north  1303.6, 2035.9  20.2 x 13.6  14
spare_g07  gap 1-2, west          368.5, 1925.8   19.3 x 10.9  14
spare_g08  gap 1-2, east          1785.0, 1925.8  13.3 x 10.9  14
spare_g09  centre channel, north  845.9, 1739.4   21.2 x 13.6  14
spare_g10  centre channel, north  1077.8, 1738.1  24.8 x 10.9  14
spare_g11  centre channel, north  1305.2, 1742.2  13.3 x 19.0  14
spare_g12  centre channel, north  847.8, 1440.2   28.5 x 13.6  14
spare_g13  centre channel, north  1076.6, 1441.6  21.6 x 10.9  14
spare_g14  centre channel, north  1302.3, 1440.2  33.1 x 13.6  14
spare_g15  gap 2-3, west          368.7, 1273.0   17.0 x 10.9  14
spare_g16  gap 2-3, east          1786.9, 1273.0  17.0 x 10.9  14
spare_g17  centre channel, south  1077.8, 743.9   16.6 x 13.6  14
spare_g18  gap 3-4, west          368.0, 707.2    20.2 x 10.9  14
spare_g19  gap 3-4, east          1786.2, 707.2   17.5 x 10.9  14
spare_g20  south strip            1078.0, 111.5   18.9 x 10.9  14
=========  =====================  ==============  ===========  =====

.. END SPARE CELLS

Known weaknesses
================

The block is not signed off. The release run of 5.2, r61 (``make signoff``
of commit 41dfecf), ended SIGNOFF OPEN with the mutant check open at both
speed grades. Setup and hold pass in every mode at ss, tt and ff on
sign-off's extraction at both grades, so the top sees no timing miss
inside the block. It must take the clock latencies below as they are. The
open items, each with its figure from r61:

- ``clk_core`` insertion is 2.68 to 3.21 ns at ss in func and capture,
  against the target of 3.0 ns. The skew, 0.53, 0.28 and 0.19 ns at ss, tt
  and ff, meets the 0.6 ns target, and so do the DFI output registers
  (2.84 to 2.93 ns, the earliest 0.37 ns below the latest sink, inside
  2.98 ns), the shift-mode skew of each domain, ``clk_nand`` (2.10 to
  2.59 ns, 0.49 ns of skew) and ``clk_ctl`` (2.49 to 2.92 ns).
- The design's bench catches 23 of 30 mutants and both benches 24 of 30,
  against 26, and 20 of 20 control mutants, which passes, at both grades.
  Three of the survivors are proved to leave the ports unchanged under the
  interface's input rules, reset lengths and clock periods, the proof of a
  fourth did not finish in r61, and one
  changes only the order of writes between channels, which the interface
  leaves free. The sixth (stage 1 of channel 0's nand-side reset
  synchronizer never reset) makes ``ch_rx_ready`` rise one ``clk_nand``
  cycle early after some clk_nand resets. Its proof fails, no bench run
  catches it, and the verification notes describe each one.
- The standard-cell area (logic without taps) is 527,183 um2 against the
  goal of 520,000 um2.

Found by probes in releases 5.1 and 5.2:

- The Liberty models' latest output arrival lies below the block's own
  timing at ss by 0.20 ns on the channel 0 stream (3.794 against
  3.997 ns) and 0.81 ns on AXI4-Lite (6.180 against 6.987 ns) (Port
  figures). A top timed on the models alone sees these outputs too early,
  by that much.
- Setup keeps +0.057 ns at grade 2 on the ``ch_rx_valid`` inputs, and
  reset noise reads 0.274 of the supply at ff against 0.30.
- The crossing bench forces split edges only on the nets that it names
  and on ``rewind_load`` in vault control, and on the RTL alone.

Weaknesses found by reasoning or review and not tested:

- A core event or counter increment is lost when ``rst_core_n`` falls in
  the two or three ``clk_core`` cycles before its report is taken, as the
  interface states. The benches sweep the reset over that window for every
  event and count.
- ``test_mode`` is timed against no clock. A change under the resets is
  what the interface allows, and no bench changes it inside a latch's
  window; memory contents are not kept across it.
- The test-mode bench's ``capture_live`` run (r34's ``capture`` run)
  enters test mode with the resets released, against the interface's rule.
  The RTL cannot cut a pulse there. The ``capture`` run now follows the
  rule and counts the pulses from the reset state, and the benches on the
  routed netlist follow it too.
- The controllers' pulse counts and latches are outside the scan chains.
  The chain test and the capture simulation cover them.
- No step moves a DFI subtree after routing if its band leaves the
  window, and a split of a long tree net near the latest sink would be
  caught only by the clock report (design review, D1 and D3).
- The DRAM model cannot see tCKSRE, tCKSRX or MR3 to MR6. No run puts
  five ACTs within tFAW or a READ after a WRITE (design review, S3), so the
  sequencer's counts for those two are proved at its DFI ports instead
  (verification, DRAM spacings by proof). The block relies on the DRAM
  entering the self-refresh it takes over with its DLL off.
- The sign-off clock-pin slew at tt is 139 ps against 150 ps (r61).
- The spare flops have no clock until a metal change gives them one (see
  Spare cells).

Weaknesses of the flow:

- The layout tool gives no slew to buffers of scan wires in func, so the
  ECO reads slew in shift mode as well (specification, Closure after
  routing).
- Release 4.0's first layout on release 3.1's tree was routed although its
  DFI bands lay 0.500 and 0.485 ns below the placed latest sink, against
  the gate's 0.47 ns (r39).
- The ECO's contact round keeps the router off the cell contacts that it
  lists. A new overlap of a router contact with a cell's own contact is
  found only by the deck (r52).

``clk_core`` and ``clk_nand`` arrivals by class of sink at ss in func, on
the clock report's extraction of r53:

===========================  =====  =============  ===========
sinks                        count  earliest (ns)  latest (ns)
===========================  =====  =============  ===========
DFI output registers         172    2.70           2.74
DFI input registers          145    2.78           2.81
registers of the north half  6,644  2.76           3.29
framer SRAM clock pins       8      2.83           2.92
tracker and walker           359    2.80           3.17
directory read registers     128    2.96           3.17
directory SRAM clock pins    8      2.79           3.22
clk_nand, south strip        1,296  2.08           2.55
clk_nand, read stages        208    2.22           2.25
===========================  =====  =============  ===========

The latest sink is an inbound word register of channel 2
(``rx_word_held``), at the south end of the north half beside the read mux
of its FIFO's storage.

Every figure on a path through an SRAM rests on the typical-only SRAM view
and is an estimate (see SRAM views), and so are the power (142.2 mW at grade 1 and 147.0 mW at grade 2 in r53) and the
IR drop (0.075 %). The timing models' output arcs carry no OCV (see Timing
models against the block).

Capture mode assumes that the tester holds the DFI read data steady (see
Test). Marks that arrive while the walker scans a vault's directory are
dropped and only counted in MARK_COUNT, as the interface states.

Not checked
-----------

- The test-mode bench runs ``clk_nand`` at 10 ns in both configurations.
  Only the capture benches give grade 2's pulses.
- The views were not read into a top, and the models were not compared
  with flat timing of a top.
- In the capture simulation the SRAM model's read timing is its own fixed
  3 ns after the falling edge, not the SDF's.
- The estimate gap of the repair margins (``make estimate-gap``) was not
  measured again on release 3.0's layout.
