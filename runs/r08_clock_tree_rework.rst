r08: clock tree rework
======================

Partial sign-off runs (``signoff run --only slack,clocks,electrical``) on
routed layouts of the working tree after commit aa9439b, while the clock
trees and the test-mode constraints were rebuilt. Each row of the table is
one such run on one layout.

Cause
-----

In r06 the clk_core tree went from the controller's mux through a spine
buffer, a rib buffer, a tap buffer, two levels of the tree builder and the
clock gate, with delay cells ahead of the taps to balance them: 3.06 to
4.47 ns at ss. The spine carried 0.50 pF with a 0.76 ns slew, which also
slowed every rib after it. An H-tree from the tree builder alone (tried on
the placed block, not routed) gave 3.22 to 3.78 ns in seven to nine stages.

At the slow corner a clkbuf_16 costs 0.3 to 0.4 ns before any load, while a
2.2 mm met3/met4 wire adds only 0.45 pF and about 0.08 ns of its own RC. So
the new tree has few stages and long wires: root buffers beside the mux,
one trunk buffer per branch with its own wire, a branch buffer amid up to
eight leaves, a leaf buffer amid its clock gates, and a copy of each clock
gate for every ten registers. Leaves of ungated registers and near
branches get delay cells, and the DFI port registers have branches of their
own. clk_nand uses the same script.

Other fixes in the same round, each from a failing path:

- ``u_datapath.mask_bit`` drove all 18 ``dfi_wrdata_mask`` pins through 0.7
  ns of buffers (-0.44 ns in r06); the mask is now tied low like
  ``dfi_odt``;
- the DFI output registers sat up to 800 um from their pins; they now move
  under their pins before the tree. Sizing them up to the _4 drive as well
  overflowed global routing over the west directory RAM's top edge (174 to
  204 % near (560, 2190) um, two layouts), so they keep the size that
  synthesis and repair give them;
- hold repair in shift and in capture, each in a session of its own after
  the functional repair;
- in shift and capture the DFI outputs, which only the tester reads there,
  take the scan ports' budget; in capture the DFI inputs count from the
  pin as in func;
- the shift clock's tree was built on the net ahead of its port buffer, so
  the net after it, to the three muxes, had no buffer at all (2.7 ns slew at
  the ctl and nand muxes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (ss unless noted)
     - r06
     - first tree
     - DFI registers moved
     - test-mode hold
   * - clk_core port registers from the mean
     - 1.04 ns
     - 0.65 ns
     - 0.62 ns
     - 0.56 ns
   * - DFI output setup, func
     - -0.44 ns
     - -0.62 ns
     - -0.19 ns
     - -0.25 ns
   * - worst hold, shift
     - -0.98 ns
     - -1.05 ns
     - -0.24 ns
     - -0.04 ns (ff)
   * - setup, capture (``dfi_rddata``)
     - -3.55 ns
     - -1.41 ns
     - -1.56 ns
     - passes
   * - clock-pin slew over 150 ps at tt
     - 11 pins
     - 889 pins
     - 857 pins
     - 101 pins
   * - pins over the slew limit
     - 917
     - not read
     - 396
     - 351

The middle runs still had gate shares of 16 registers, which raised the
clock-pin slew, and the capture hold repair in the last run still padded
the DFI outputs against the old capture budget. A layout with leaves of 20
ungated registers and the DFI registers at _4 stopped in global routing, as
above; the same without the _4 sizing passed global routing (143 % at the
worst gcell, no overflow reported) and became r09.
