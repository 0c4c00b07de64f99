r24: release 2.0 candidate, make signoff from a clean clone
===========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit c7f61b3, with an empty build folder. The flow took about 6 minutes
to the final database, the project's checks and the sign-off command about
20 more (DRC 14 minutes beside the other checks), and the proofs of the
surviving mutants ran beside them. The layout came out equal to r23d, to
the same ECO figures.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv``, since the layout figures moved from
r20.

=========================================  ==============================  ==============================
item                                       r20 (release 1.1)               r24 (release 2.0)
=========================================  ==============================  ==============================
sign-off verdict                           OPEN, 28 passed                 OPEN, 28 passed
worst setup / hold                         +0.016 / +0.025 ns              +0.093 / +0.031 ns
slew misses at ss                          0                               0
standard-cell area                         533,821 um2                     509,153 um2
hold buffers                               1,226                           980
clk_core at ss, func and capture           2.42 to 4.64 ns, skew 2.22      2.41 to 3.90 ns, skew 1.49
DFI output registers at ss                 2.42 to 2.70 ns                 2.41 to 2.60 ns
clk_nand at ss                             2.56 to 3.13 ns                 2.01 to 2.48 ns
clk_ctl at ss (func)                       3.79 to 4.33 ns                 2.95 to 3.46 ns
shift-mode skew, clk_core registers        2.22 ns                         1.49 ns
clock-pin slew at tt                       129 ps                          130 ps
clock-path slew at ss                      0.458 ns                        0.422 ns
power (SRAMs apart)                        139.7 mW (97.4; 42.3 logic)     135.3 mW (97.4; 37.9 logic)
routed wire (router's total)               5.20 m                          4.22 m
global-route overflow at the end           4,634 tracks, 337 edges short   3,937 tracks, none short
reset nets, worst at ff                    0.264 of the supply             0.280 of the supply
IR drop                                    0.08 %                          0.08 % (1.20 mV)
mutants (main bench)                       22 of 30                        22 of 30
=========================================  ==============================  ==============================

The project's checks in the run: the floorplan check (89 and 133 checks,
none failed), the spare check, the four-state reset bench, the scan shift
through all 16 chains of the routed netlist, the capture-pulse bench on
the RTL and on the routed netlist with SDF delays at ss and ff, the
abstract check, the hand-off views, the reset-noise check and the seven
mutant proofs passed. The clock report failed on seven rows, all listed in
the pending file: clk_core insertion and skew at ss in func and capture,
the DFI window, the shift-mode skew at ss, and the clk_core skew at tt in
the three modes (0.83 ns). At ff every row passes.

Clock tree
----------

Arrivals per class on the routed layout (``scripts/clock_estimate.tcl``
with the clock report's extraction at ss, func):

::

  class               sinks earliest   latest   spread
  dfi_port              317    2.405    2.619    0.213
  north_registers      6457    3.135    3.575    0.440
  framer_macros           8    3.119    3.367    0.248
  tracker_walker        359    3.219    3.563    0.344
  directory_read        128    3.321    3.895    0.574
  directory_macros        8    3.313    3.645    0.332
  ctl                   472    2.951    3.455    0.503
  nand                  968    2.006    2.475    0.469

Stage table of the latest sink at ss (the clock report's)::

  sink u_tracker.g_read[2].read_hold[19]/CLK                    3.895
  u_core_clock.u_pulse_gate.u_cell   sdlclkp_4   0.359  out 0.475
  u_core_clock.u_shift_mux.u_cell    mux2_8      0.387  out 0.862  (5 loads)
  clk_core_branch_0                  clkbuf_16   0.334  out 1.200
  clk_core_root_4                    clkbuf_16   0.444  out 1.646  (963 um)
  clk_core_repeater_4_1              clkbuf_16   0.555  out 2.222  (1,046 um)
  clk_core_repeater_4_2              clkbuf_16   0.527  out 2.768  (896 um)
  clk_core_repeater_4_3              clkbuf_16   0.513  out 3.294  (1,112 um)
  clk_core_trunk_18                  clkbuf_16   0.330  out 3.628
  clk_core_leaf_76                   clkbuf_16   0.264  out 3.893

The latest sink hung on 1.1 mm of fork wire, because far items shared
runs four at a time within 700 um. Splitting them three at a time within
400 um took 0.23 ns off the latest sink, so the release was built again
from that commit (run r25), and r24 stays as its first candidate.

Cells by source
---------------

Written by ``make cell-sources`` in this run (the full table is
``cell_sources/cell_sources.rst`` of the build); grouped as in Release 2.0
of the release notes.
Placement repair fell from 67,661 to 60,656 um2, and the repairs after
the tree, at global route and in the ECO from 23,995 to 10,091 um2.

Not run: the timing models' comparison with the block (the integration
notes keep release 1.0's), and the estimate-gap measurement of r16 on the
new layout.
