r10: shared trunks, DFI registers on the mux, routed ECO
========================================================

Layouts of the working tree after commit da53bd9, each taken through the
flow to GDS and through ``signoff run --only`` the timing, clock,
electrical, constraint and structure checks.

Cause
-----

In r09 every branch had a trunk wire of its own from the root, 85 wires
down the centre channel, a fifth of its met4 tracks. Global routing passed
only just (overflow total 51,225 before its last rounds), and two variants
with small changes stopped on congestion. The router also took some trunks
round the channel on met2. In the new tree neighbouring branches share a
trunk (18 on clk_core): a root buffer beside the mux drives one wire to a
trunk buffer amid its branches. The same layout also had:

- the DFI output registers on a trunk of their own on the mux, held at
  2.45 ns on the estimates, and listed as clocked apart for pin timing;
- clk_ctl built by the same script, in place of the tree builder's gate
  trees that had left 1.25 ns of slew;
- port buffers kept from the repair after the tree, which had removed one
  (``ch_rx_valid[0]`` then met logic with no buffer);
- the ECO stage on the routed database (repair with each corner's
  extraction, incremental route, antennas, fill).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (ss unless noted)
     - r09
     - shared trunks
   * - global route overflow total, last round
     - 51,225
     - 49,582
   * - pins over the slew limit
     - 329
     - 57
   * - DFI output setup, func
     - -0.43 ns
     - -0.11 ns
   * - worst hold, func / shift
     - -0.24 / -0.24 ns
     - passes / -0.06 ns (``ctl_wstrb``)
   * - setup, capture (``dfi_rddata``)
     - passes
     - -3.70 ns
   * - sign-off checks clocks, sdc, structure
     - fail, fail, fail
     - pass, pass, pass

The ECO stage measured 30 slew misses and -0.062 ns setup at ss before it
and 29 and -0.072 ns after, with hold at ff from +0.081 to +0.137 ns: its
slew repair still works from estimates and changed little.

The capture miss came back because the DFI input registers had left the
early group: at the clk_core mean (3.9 ns) the read data needed 2.5 ns of
hold delay against the pin at ss, more than the capture budget, which
counts from the mean, leaves. The next layout puts them back on the DFI
trunk (2.3 ns on the estimates) and lists them as clocked apart too. Its
port buffers are buf_6, since a buf_2 on ``scan_in[3]`` left 1.1 ns of
slew on the long wire to its chain's first register.
