r25: release 2.0, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit ad98f5a, with an empty build folder, in 27 minutes (DRC 14 of them
beside the other checks; the proofs of the surviving mutants ran beside
the sign-off command). It differs from r24 in the clk_core tree alone: far
items (trunks and macro clock pins more than 1.25 mm below the root) share
a run three at a time within 400 um instead of four within 700 um. The
layout came out equal to the working-tree layout of the same commit, to
the same ECO figures.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv``.

=========================================  ==============================  ==============================  ==============================
item                                       r20 (release 1.1)               r24 (candidate)                 r25 (release 2.0)
=========================================  ==============================  ==============================  ==============================
sign-off verdict                           OPEN, 28 passed                 OPEN, 28 passed                 OPEN, 28 passed
worst setup / hold                         +0.016 / +0.025 ns              +0.093 / +0.031 ns              +0.367 / +0.032 ns
slew misses at ss                          0                               0                               0
standard-cell area                         533,821 um2                     509,153 um2                     507,387 um2
hold buffers                               1,226                           980                             966
clk_core at ss, func and capture           2.42 to 4.64 ns, skew 2.22      2.41 to 3.90 ns, skew 1.49      2.43 to 3.67 ns, skew 1.25
DFI output registers at ss                 2.42 to 2.70 ns                 2.41 to 2.60 ns                 2.43 to 2.64 ns
clk_nand at ss                             2.56 to 3.13 ns                 2.01 to 2.48 ns                 2.01 to 2.47 ns
clk_ctl at ss (func)                       3.79 to 4.33 ns                 2.95 to 3.46 ns                 2.95 to 3.46 ns
shift-mode skew, clk_core registers        2.22 ns                         1.49 ns                         1.25 ns
clock-pin slew at tt                       129 ps                          130 ps                          129 ps
clock-path slew at ss                      0.458 ns                        0.422 ns                        0.429 ns
power (SRAMs apart)                        139.7 mW (97.4; 42.3 logic)     135.3 mW (97.4; 37.9 logic)     135.4 mW (97.3; 38.1 logic)
routed wire (router's total)               5.20 m                          4.22 m                          4.26 m
global-route overflow at the end           4,634 tracks, 337 edges short   3,937 tracks, none short        3,095 tracks, 60 edges short
reset nets, worst at ff                    0.264 of the supply             0.280 of the supply             0.243 of the supply
IR drop                                    0.08 %                          0.08 %                          0.08 %
mutants (main bench)                       22 of 30                        22 of 30                        22 of 30
=========================================  ==============================  ==============================  ==============================

The project's checks in the run: the floorplan check (89 and 133 checks,
none failed), the spare check, the four-state reset bench, the scan shift
through all 16 chains of the routed netlist, the capture-pulse bench on
the RTL and on the routed netlist with SDF delays at ss and ff, the
abstract check, the hand-off views, the reset-noise check and the eight
proofs of ``make mutant-survivors`` passed. The clock report failed on
seven rows, all listed in the pending file: clk_core insertion and skew at
ss in func and capture, the DFI window, the shift-mode skew at ss, and the
clk_core skew at tt in the three modes (0.69 ns). At ff every row passes.

Clock tree
----------

Arrivals per class on the routed layout at ss in func (the clock report's
extraction):

::

  class               sinks earliest   latest   spread
  dfi_port              317    2.425    2.637    0.211
  north_registers      6457    3.021    3.600    0.578
  framer_macros           8    3.102    3.239    0.137
  tracker_walker        359    3.081    3.488    0.407
  directory_read        128    3.224    3.670    0.446
  directory_macros        8    3.146    3.381    0.235
  ctl                   472    2.948    3.457    0.509
  nand                  968    2.013    2.472    0.459

Stage table of the latest sink at ss::

  sink u_tracker.g_read[3].read_hold[8]/CLK                     3.669
  u_core_clock.u_pulse_gate.u_cell   sdlclkp_4   0.352
  u_core_clock.u_shift_mux.u_cell    mux2_8      0.400  (6 loads)
  clk_core_branch_3                  clkbuf_16   0.346
  clk_core_root_29                   clkbuf_16   0.464  (1,086 um)
  clk_core_repeater_29_1             clkbuf_16   0.579  (1,072 um)
  clk_core_repeater_29_2             clkbuf_16   0.535  (869 um)
  clk_core_repeater_29_3             clkbuf_16   0.307  (11 um, fork)
  clk_core_trunk_105                 clkbuf_16   0.225
  clk_core_leaf_572                  clkbuf_16   0.267

The north half's registers reach 3.60 ns and the directory read registers
3.67 ns, so the next latest sinks are within 0.1 ns of the latest: no
single path is left to shorten, and 3.0 ns needs a level less in the
whole tree. Release 2.0 beats release 1.1 in every clock figure and keeps
every other check at least as good, so it is the current release. The
insertion target, the window and the shift skew stay open.

Not run: the timing models' comparison with the block (the integration
notes keep release 1.0's), and the estimate-gap measurement of r16 on the
new layout.
