==========================
Vault engine: integration
==========================

``vault_engine`` is delivered to the controller's top level as one hard
block in sky130hd with eight SRAM macros inside. Its first outline is about
1,640 x 2,140 um with the margin, and the outline is fixed at RTL freeze. The top places it with its north edge towards the DRAM
PHY at the connector edge of the die, its south edge towards the flash
channel sequencers and its west edge towards the AXI4-Lite interconnect, the
command-bus monitor and the power-fail detector. Test pins are on the east
edge. The ports and registers are specified in the interface specification.

Clocks
======

==============  =========  ======  ===========================================================
pin             frequency  edge    what the top provides
==============  =========  ======  ===========================================================
``clk_core``    75 MHz     north   controller PLL
``clk_ctl``     37.5 MHz   west    same PLL, divided by two, its rising edges arriving at the
                                   block pin together with every second ``clk_core`` edge
``clk_nand``    100 MHz    south   flash PLL, no phase relation to the others
``clk_shift``   25 MHz     east    test pin, low in functional mode
==============  =========  ======  ===========================================================

The block is timed with ``clk_core`` and ``clk_ctl`` edge-aligned at its
pins, and every path between them inside is timed. Any skew between the two
pins at the top must be added to the top's uncertainty on those clocks.
``clk_nand`` is asynchronous to both. Inside the block the insertion delay
is at most 3.0 ns on ``clk_core`` and 3.5 ns on ``clk_nand``, which the timing
models carry. In test mode ``clk_core`` and ``clk_nand`` must keep running at
their functional frequencies, because the capture clock controllers run on
them.

Resets and power fail
=====================

``rst_core_n``, ``rst_ctl_n`` and ``rst_nand_n`` are low active and asynchronous
at assertion. Each is released through a synchronizer in its own domain, so
the top needs no synchronizer of its own. Each pin must be held low for at
least 8 ``clk_core`` periods (106.7 ns). The pins can be driven in any order.
In test mode the synchronizers are bypassed and the tester holds all three
high through shift and capture.

A clk_core reset during a vault or restore drops CKE without a self-refresh
entry and drives ``dfi_reset_n`` low, so the top must not reset that domain
while the block owns the DRAM.

``power_fail`` is asynchronous and level-sensitive. The block synchronizes it
and ignores pulses shorter than 15 ``clk_core`` periods, so the detector
output needs no filter, but it must stay high for at least 17 periods to be
sure of starting a vault.

DRAM ownership
==============

The block drives the DRAM only during a vault or a restore. It expects the
DRAM in self-refresh, with CKE low, when either starts, and leaves it in
self-refresh when either ends. The PHY must therefore hand the DFI to the
block only after the host's memory controller has put the DRAM into
self-refresh, and the host controller must take it back only after the
block has lowered ``dfi_cke`` with its self-refresh entry. The block reports
VAULT_DONE, RESTORE_DONE or RESTORE_ERROR when that exit sequence starts,
and ``dfi_cke`` falls at most 40 ``clk_core`` cycles later. While the host
controller owns the DRAM, the PHY must ignore the block's ``dfi_reset_n``
and ``dfi_cke``.

The block runs the DRAM in DLL-off mode and sets CL 12 in MR0. The PHY must
absorb the DRAM's read latency and return each line 2 to 12 ``clk_core``
cycles after its first ``dfi_rddata_en`` cycle, in the order of the READs.
The latency may differ from one READ to the next.

Flash channels
==============

During restore the block takes one page
at a time on each channel and holds ``ch_rx_ready`` low while it writes that
page to the DRAM, so a channel sequencer must not expect a continuous
stream. Restore has no throughput target and runs at about 250 MB/s over the
four channels. Outside restore the block takes and discards what arrives on
``ch_rx``, so the sequencers should send restore pages only after restore
has started.

Port timing
===========

DFI is timed against the clock at the block's ``clk_core`` pin, so the
block's own clock latency is already inside these figures:

- Outputs are valid 8.7 ns before the next ``clk_core`` edge at the block pin
  and held 0.3 ns after it. The top's wires to the PHY and the PHY's setup
  must fit in those 8.7 ns.
- ``dfi_rddata`` and ``dfi_rddata_valid`` must arrive at the block pins 1.5 ns
  to 8.7 ns after the ``clk_core`` edge at the block pin.

The other budgets are counted from the mean arrival of the clock at the
block's port registers, and every port is driven and loaded as listed:

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 11 11

   * - ports
     - clock
     - in (ns)
     - out (ns)
     - driver
     - load
   * - ``dfi_*``
     - clk_core
     - as above
     - as above
     - buf_2
     - 20 fF
   * - ``ch_*``
     - clk_nand
     - 4.0
     - 4.0
     - buf_2
     - 10 fF
   * - ``mark_*``
     - clk_core
     - 6.0
     -
     - buf_2
     -
   * - ``ctl_*``
     - clk_ctl
     - 13.0
     - 13.0
     - buf_2
     - 10 fF
   * - ``power_fail``, resets
     - none
     - asynchronous
     -
     -
     -
   * - test pins
     - clk_shift
     - static, or timed on the shift clock
     -
     -
     -

An input figure is the latest arrival after the edge. An output figure is
the time that the top needs after the block pin before the next edge. Every
output comes straight from a flop, and no input reaches an output without a
flop between them, so the block adds no path from port to port.
``dfi_odt`` and ``dfi_wrdata_mask`` are tied low.

The DFI port registers are clocked about 1 ns ahead of the rest of
``clk_core`` (about 2.5 ns after the pin at the slow corner, against a
mean near 3.5 ns), which is what lets the outputs meet the PHY's budget
against the pin. A top that times the block flat must keep that offset.

In shift and capture the DFI outputs are not timed: the PHY must be idle
and the tester does not strobe them, since their registers are observed
through the scan chains. In capture the tester must hold ``dfi_rddata`` and
``dfi_rddata_valid`` steady from the fall of ``scan_en`` until after the
second pulse.

Physical
========

- Signal pins are on met1 to met4. The abstract blocks met1 to met4 over the
  whole block, so the top routes over it only on met5, between the block's
  straps.
- The supply pins ``VDD`` and ``VSS`` are the block's met5 straps, which run
  across it from the west edge to the east edge. The block's static drop is
  held to 3% per rail, measured from those pins, so the top's grid must keep
  its own drop to them within the chip's remaining share.
- Each SRAM is counted at 8 mW in the block's drop.

Test
====

The tester sets ``test_mode`` high for shift and capture, and keeps it low
with ``scan_en`` low in functional mode. There are 16 chains from
``scan_in[i]`` to ``scan_out[i]``, each of at most 600 flops and of one clock
domain, shifted on ``clk_shift`` with ``scan_en`` high. The chain description
gives each chain's domain, length and order.

A capture follows the protocol of the interface specification, Test mode.
In short:

1. Select one fast domain with ``capture_core`` or ``capture_nand`` during
   shift, or neither for a clk_ctl capture.
2. Stop ``clk_shift`` low, then drop ``scan_en``.
3. For a fast domain, wait while its controller issues exactly two pulses
   at the functional period. For clk_ctl, apply one ``clk_shift`` pulse.
4. Raise ``scan_en`` with ``clk_shift`` still low, and resume shift.

The tester never sets both selects at once, and never pulses ``clk_shift``
while ``scan_en`` changes.

Hand-off views
==============

``make handoff`` writes the views below into ``handoff/`` of the build
folder. It takes the final layout as it stands and runs no stage again, so
``make final`` must come first after any change. Only when a final result
is missing does it run the flow. Each timing model is written in a layout
session of its own, with only its corner's libraries and its corner's
extracted parasitics loaded, because a session with several corners gives
the fast model the slow clock-to-output times. The target fails when a
session fails, when a scan chain does not trace, or when a view is missing
or empty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content and use
   * - ``gds/vault_engine.gds``
     - The routed block merged with the standard cells and the SRAM macros,
       pins on the pin datatype as well as the drawing datatype.
   * - ``lef/vault_engine.lef``
     - Abstract: size, signal pins on met2 (north and south) and met3 (west
       and east), obstructions over li1 to met4 on the whole block, and the
       met5 straps as the ``VDD`` and ``VSS`` pins. met5 is free between
       the straps.
   * - ``lib/vault_engine_MODE_CORNER.lib``
     - One Liberty model for each mode (``func``, ``shift``, ``capture``) at
       each corner (``ss_100C_1v60``, ``ff_n40C_1v95``, ``tt_025C_1v80``):
       setup and hold at the inputs, clock to output, and the insertion delay
       of each clock.
   * - ``spef/vault_engine_CORNER.spef``
     - Parasitics of the routed block, extracted with the PDK's maximum,
       minimum and nominal RC rules for the slow, fast and typical corner.
   * - ``sdc/vault_engine_MODE.sdc``
     - The block's constraints for each mode, written out as read on the
       routed block, so that port delays name the register clock pins that
       they count from.
   * - ``netlist/vault_engine.v``
     - The routed netlist with scan, without supply pins, fill, tap or
       antenna cells, for simulation and timing.
   * - ``netlist/vault_engine_power.v``
     - The same with supply pins and every physical cell, for LVS.
   * - ``scan/vault_engine_scan_chains.txt``
     - The 16 scan chains, traced in the netlist above.

The models are written without the input driving cells of the
constraints, since the top drives the block's pins with its own cells. The
layout tool leaves path exceptions with ``-through`` or ``-to`` out of a
model, so a model can be tighter than the block's own timing.

Scan chain description
----------------------

Each chain starts with one line, followed by one line per flop in shift
order. The flop at position 0 takes ``scan_in`` first, and the last flop
drives ``scan_out``.

.. code-block:: text

   chain 13 scan_in scan_in[13] scan_out scan_out[13] clock clk_ctl length 472
     0 sky130_fd_sc_hd__sdfrtp_1 u_ctl_regs.mark_count[19]$_DFF_PN0_

==========  ==========================================================
field       meaning
==========  ==========================================================
``chain``   chain number, equal to the index of its scan ports
``clock``   functional clock of every flop in the chain
``length``  number of flops
position    place in the chain, counted from ``scan_in``
cell        library cell of the flop
instance    flop instance name in the netlists
==========  ==========================================================

The order comes from scan stitching after placement. Because repair can
add buffers and inverters to a chain afterwards, every chain is traced in
the final netlist from its ``scan_in`` port to its ``scan_out`` port,
through buffers and an even number of inverters between two flops. A chain
that reaches another flop, inverts, or ends elsewhere fails the target. ``make test-scan-trace``
swaps two flops in the stitch order and must fail.

Not checked
-----------

- The timing models were not compared with flat timing of the block, nor
  read into a top.
- The LEF was not read into a top, and its pins were not compared with the
  GDS.
- The chain's clock is the domain that stitching gave it, and it was not
  traced through the clock tree.
- The SRAM macros have a typical Liberty view only, which is used at every
  corner, so every timing figure and model that includes them is an
  estimate.
