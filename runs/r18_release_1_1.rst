r18: release 1.1, make signoff from a clean clone
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit ba18544, with an empty build folder. The layout came out equal to
the last layout of r17 (r17l), cell for cell: 553,921.3 um2 of logic,
the same clock report and the same reset-noise figures, since the flow's
inputs were the same and the thread count was pinned. The run took 38
minutes; DRC alone took 19 of them, beside the other checks.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv``, since every layout figure moved
from r15.

===============================  ==============================  ==============================
item                             r15 (release 1.0)               r18 (release 1.1)
===============================  ==============================  ==============================
sign-off verdict                 OPEN, 28 passed                 OPEN, 28 passed
worst setup / hold               +0.100 / +0.142 ns              +0.225 / +0.016 ns
slew misses at ss                0                               0
standard-cell area               595,701 um2                     553,921 um2
hold buffers                     9,477                           1,559
clk_core at ss, func             2.44 to 4.68 ns, skew 2.25      2.38 to 4.76 ns, skew 2.37
clk_nand at ss, func             2.97 to 3.42 ns                 2.62 to 3.21 ns
DFI output registers at ss       2.47 to 2.82 ns                 2.39 to 2.70 ns
clock-path slew at ss            0.594 ns (no limit set)         0.472 ns (limit 0.5)
power (SRAMs apart)              139.1 mW (97.4; 41.7 logic)     141.4 mW (97.4; 44.0 logic)
reset nets over 0.30 at ff       4 (worst 0.394)                 2 (worst 0.333)
mutants (main bench)             22 of 30                        22 of 30 (23 with the extra bench)
===============================  ==============================  ==============================

The project's own checks in the run: the floorplan check (85 and 115
checks, none failed), the spare check (294 of 294 spare cells, largest
move 26.5 um since placement, no fault), the four-state reset bench, the
scan shift through all 16 reordered chains of the routed netlist, the
capture-pulse bench on the RTL and on the routed netlist with SDF delays at
ss and ff, the abstract check and the hand-off views all passed. The clock
report failed on ten rows (clk_core insertion and skew at ss in func and
capture, its skew at ff and tt, the shift-mode skew over the clk_core
registers, and the DFI window) and the reset-noise check on three rows;
both stay open in the pending list.

Cells by source
---------------

Written by ``make cell-sources`` (``scripts/cell_sources.py`` over the
dumps of ``scripts/cell_sources.tcl``) in this run, not edited:

==========================================  ============================  =======  =========  ===========  ====================
step (database)                             cause                           cells  inverters   area (um2)  added, removed later
==========================================  ============================  =======  =========  ===========  ====================
synthesized netlist (1_synth)               standard cells                 29,384               323,376.4
floorplan (2_1_floorplan)                   synthesized cells removed         -80                  -380.4
floorplan (2_1_floorplan)                   synthesized cells, resized      1,130                 1,197.4
floorplan (2_1_floorplan)                   ties                               68                   255.2                    20
floorplan (2_1_floorplan)                   timing repair, rebuffering        201        178      1,405.1                    87
taps, scan swap, power grid (2_floorplan)   synthesized cells, scan swap    8,653                54,372.1
taps, scan swap, power grid (2_floorplan)   synthesized cells, resized         48                   300.3
taps, scan swap, power grid (2_floorplan)   taps                           44,942                56,231.4
global placement (3_3_place_gp)             synthesized cells removed         -35                  -131.4
global placement (3_3_place_gp)             spares                            294         84      2,627.5
global placement (3_3_place_gp)             port buffers, placer              595                 4,926.0
placement repair (3_4_place_resized)        synthesized cells, resized        985                   -96.3
placement repair (3_4_place_resized)        repair for slew                 6,801                58,267.1                    57
placement repair (3_4_place_resized)        repair for load                   204                 1,904.3
detailed placement (3_5_place_dp)           DFI read delays                   290                 2,722.6
clock tree and repair on it (4_1_cts)       synthesized cells, resized        595                   945.9
clock tree and repair on it (4_1_cts)       hold buffers                      239                 1,996.9
clock tree and repair on it (4_1_cts)       port buffers, own                  21                   568.0
clock tree and repair on it (4_1_cts)       tree buffers                    1,291                24,931.4
clock tree and repair on it (4_1_cts)       tree balance delays             1,085                 7,780.0
clock tree and repair on it (4_1_cts)       clock gate copies                 473                 9,519.1
clock tree and repair on it (4_1_cts)       repair for slew                 2,882                22,701.8
clock tree and repair on it (4_1_cts)       repair for load                     2                    10.0
hold session, shift (4_2_hold_shift)        hold buffers                      730                 5,889.4
hold session, capture (4_3_hold_capture)    hold buffers                      101                   865.8
global route and its repair (5_1_grt)       synthesized cells, resized        374                  -690.7
global route and its repair (5_1_grt)       antenna diodes                     11                    27.5
global route and its repair (5_1_grt)       antenna repeaters                  22                   170.2
global route and its repair (5_1_grt)       hold buffers                      488                 2,152.1
global route and its repair (5_1_grt)       repair for slew                 1,993                18,009.8
global route and its repair (5_1_grt)       repair for load                     6                    23.8
detailed route (5_2_route)                  antenna diodes                    413                 1,033.5
detailed route (5_2_route)                  antenna repeaters                  68                   503.0
detailed route (5_2_route)                  antenna loads                      21                    78.8
ECO round, func (5_4_eco_func)              synthesized cells, resized        386                 1,148.6
ECO round, func (5_4_eco_func)              antenna diodes                    127                   317.8
ECO round, func (5_4_eco_func)              antenna repeaters                   4                    28.8
ECO round, func (5_4_eco_func)              antenna loads                      18                    67.6
ECO round, func (5_4_eco_func)              repair for slew                   567                 3,841.2
ECO round, slew (5_4_eco_slew)              synthesized cells, resized         45                    38.8
ECO round, slew (5_4_eco_slew)              antenna diodes                     25                    62.6
ECO round, slew (5_4_eco_slew)              antenna loads                       1                     3.8
ECO round, slew (5_4_eco_slew)              repair for slew                   111                 1,124.8
ECO round, slew again (5_4_eco_slew_again)  antenna diodes                      4                    10.0
ECO round, slew again (5_4_eco_slew_again)  antenna repeaters                   1                    11.3
ECO round, shift (5_4_eco_shift)            hold buffers                        1                     3.8
all steps                                   logic without taps             48,427               553,921.3
all steps                                   logic and taps                 93,369               610,152.7
fill (5_3_fillcell)                         fill                          352,230             2,678,909.3                 9,396
ECO round, func (5_4_eco_func)              fill                            7,229                41,990.3                   203
ECO round, slew (5_4_eco_slew)              fill                              551                 3,040.4                    32
ECO round, slew again (5_4_eco_slew_again)  fill                               40                   235.2
ECO round, shift (5_4_eco_shift)            fill                                7                    56.3                     7
ECO round, slew last (5_4_eco_slew_last)    fill                               13                    92.6
all steps                                   decap                               0                     0.0
all steps                                   final standard cells          453,439             3,334,476.8
==========================================  ============================  =======  =========  ===========  ====================

Clock report
------------

From ``make clock-report`` in this run, slow corner (tt and ff in
``build/vault_engine/clock_report/clock_report.txt``)::

  ss_100C_1v60  func     core  clk_core     7277     2.383    4.755    2.372       233       472  FAIL skew,insertion
  ss_100C_1v60  func     nand  clk_nand      968     2.615    3.214    0.599       173       354  pass
  ss_100C_1v60  func     ctl   clk_ctl       472     3.843    4.339    0.495       237       443  pass
  ss_100C_1v60  func     dfi_out -             172     2.388    2.703    0.315         0         0  FAIL window
  ss_100C_1v60  shift    core  clk_shift    7277     3.934    6.306    2.372       233       472  FAIL skew
  ss_100C_1v60  shift    nand  clk_shift     968     5.353    5.952    0.599       173       354  pass
  ss_100C_1v60  shift    ctl   clk_shift     472     4.665    5.160    0.495       237       443  pass
  ss_100C_1v60  shift    dfi_out -             172     3.939    4.254    0.315         0         0  pass
  ss_100C_1v60  capture  core  clk_core     7277     2.383    4.755    2.372       233       472  FAIL skew,insertion
  ss_100C_1v60  capture  nand  clk_nand      968     2.615    3.214    0.599       173       354  pass
  ss_100C_1v60  capture  ctl   clk_shift     472     4.665    5.160    0.495       237       443  pass
  ss_100C_1v60  capture  dfi_out -             172     2.388    2.703    0.315         0         0  pass

Stage table of the latest clk_core sink at ss in func
(``g_channel[1].u_channel.u_tx_fifo.g_word[4].word_data[1]``, 4.755 ns):

=====================================  ============  ========  ========  =======  =======  ======  ========
cell                                   master        delay ns  slew ns   load fF  wire um  fanout  out ns
=====================================  ============  ========  ========  =======  =======  ======  ========
``u_core_clock.u_pulse_gate.u_cell``   sdlclkp_4     0.338     0.096     11.3     27       1       0.433
``u_core_clock.u_shift_mux.u_cell``    mux2_8        0.570     0.410     153.9    117      17      1.003
``clk_core_root_1``                    clkbuf_16     0.506     0.242     144.6    954      1       1.520
``clk_core_repeater_1_1``              clkbuf_16     0.404     0.279     169.2    963      1       1.937
``clk_core_repeater_1_2``              clkbuf_16     0.567     0.367     234.9    1,012    1       2.601
``clk_core_repeater_1_3``              clkbuf_16     0.566     0.354     225.0    808      3       3.186
``clk_core_spine_4``                   clkbuf_16     0.477     0.233     138.1    440      5       3.688
``clk_core_trunk_17``                  clkbuf_16     0.383     0.169     94.4     283      6       4.082
``u_word_gate.u_cell`` (a clock gate)  sdlclkp_4     0.357     0.101     12.5     21       1       4.441
``clk_core_leaf_82``                   clkbuf_16     0.304     0.149     79.6     256      16      4.746
=====================================  ============  ========  ========  =======  =======  ======  ========

The port (0.13 ns of slew from the driving cell) reaches the pulse gate
directly; the controller's own registers hang on the pin's buffer. The
run to the farthest spines is 3.2 mm of route in four segments. The best
routed figure of the trials was 4.31 ns (r17e), with gates that drove their
registers themselves, which broke sign-off's clock-pin slew at tt.

Reset nets
----------

``make reset-noise`` in this run: 790 nets ahead of 3,069 set or reset
pins at each corner. Over the limit of 0.30 of the supply:

========  =========  ======  ========  ==================================
corner    net        figure  driver    note
========  =========  ======  ========  ==================================
ss        net93742   0.301   buf_8     424 pins behind it, 60 % coupled
ff        net93742   0.333   buf_8
ff        net98601   0.300   buf_4     733 pins behind it, 62 % coupled
========  =========  ======  ========  ==================================

Release 1.0's four nets over the limit (worst 0.394) are gone with the
triple spacing and the larger drivers; these two are new nets of the new
layout and stay open.
