r20: release 1.1 again, make signoff from a clean clone
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit ee11e90, with an empty build folder, in 17 minutes (DRC took 11 of
them beside the other checks). The layout came out equal to r19e, the
last layout of ``r19_area_recovery.rst``, to the same slacks. It carries
the three changes of r19 against r18: the ECO reads slew in shift mode
as well and no longer upsizes every driver of a long net, the placement
repair estimates wires by the extraction rules, and a clkbuf_4 leaf over
120 um takes size 8.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv``, since the layout figures moved from
r18.

===============================  ==============================  ==============================
item                             r18                             r20
===============================  ==============================  ==============================
sign-off verdict                 OPEN, 28 passed                 OPEN, 28 passed
worst setup / hold               +0.225 / +0.016 ns              +0.016 / +0.025 ns
slew misses at ss                0                               0
standard-cell area               553,921 um2                     533,821 um2
hold buffers                     1,559                           1,226
clk_core at ss, func             2.38 to 4.76 ns, skew 2.37      2.42 to 4.64 ns, skew 2.22
clk_nand at ss, func             2.62 to 3.21 ns                 2.56 to 3.13 ns
DFI output registers at ss       2.39 to 2.70 ns                 2.42 to 2.70 ns
clock-pin slew at tt             139 ps                          129 ps
clock-path slew at ss            0.472 ns                        0.458 ns
power (SRAMs apart)              141.4 mW (97.4; 44.0 logic)     139.7 mW (97.4; 42.3 logic)
routed wire                      5.16 m                          5.11 m
reset nets over 0.30 at ff       2 (worst 0.333)                 none (worst 0.264)
mutants (main bench)             22 of 30                        22 of 30 (23 with the extra bench)
===============================  ==============================  ==============================

The worst setup path is the ECO's to close: the layout left -0.058 ns at
its first reading in func and +0.004 ns after its setup repair, which
sign-off reads as +0.016 ns.

The project's own checks in the run: the floorplan check (85 and 115
checks, none failed), the spare check, the four-state reset bench, the
scan shift through all 16 chains of the routed netlist, the capture-pulse
bench on the RTL and on the routed netlist with SDF delays at ss and ff,
the abstract check, the hand-off views and the reset-noise check all
passed. The clock report failed on ten rows, as in r18: clk_core
insertion and skew at ss in func and capture, its skew at ff and tt, the
shift-mode skew over the clk_core registers, and the DFI window.

Cells by source
---------------

Written by ``make cell-sources`` in this run, grouped as in Release 1.1
of the release notes (the full table is ``cell_sources/cell_sources.txt``
of the build):

==============================================  =========  ==========  =========  ==========
cause                                           r18 cells  r18 um2     r20 cells  r20 um2
==============================================  =========  ==========  =========  ==========
synthesized cells, with scan swap and resizing  41,485     380,081     40,995     380,256
placement repair and timing-driven placement    7,206      61,576      8,906      67,661
repair after the tree                           2,884      22,712      1,226      9,281
global-route repair                             1,999      18,034      1,082      9,672
ECO rounds (slew, load, setup)                  678        4,966       672        5,042
hold buffers, every step                        1,559      10,908      1,226      8,633
clock tree buffers                              1,291      24,931      1,284      24,925
clock tree balance delays                       1,085      7,780       804        5,687
clock gate copies                               473        9,519       473        9,530
port buffers                                    616        5,494       616        5,819
DFI read delays                                 290        2,723       290        2,706
antenna cells                                   715        2,315       522        1,724
ties                                            68         255         68         255
spares                                          294        2,628       294        2,628
standard cells in all (taps and fill apart)     48,427     553,921     46,732     533,821
==============================================  =========  ==========  =========  ==========

The ECO's upsizing does not show in its own row: resized cells count in
the row of the step that added them. Between the routed and the final
database of r18 it resized 3,281 cells for 16,300 um2; in r20 it resized
1,085 cells for 1,700 um2 and added 5,100 um2 of new cells.

Clock report
------------

From ``make clock-report`` in this run, slow corner::

  ss_100C_1v60  func     core  clk_core     7277     2.419    4.643    2.224       220       458  FAIL skew,insertion
  ss_100C_1v60  func     nand  clk_nand      968     2.558    3.125    0.568       172       332  pass
  ss_100C_1v60  func     ctl   clk_ctl       472     3.792    4.325    0.533       183       427  pass
  ss_100C_1v60  func     dfi_out -             172     2.419    2.695    0.275         0         0  FAIL window
  ss_100C_1v60  shift    core  clk_shift    7277     4.020    6.244    2.224       220       458  FAIL skew

Stage table of the latest clk_core sink at ss in func
(``g_channel[2].u_channel.u_tx_fifo.g_word[7].word_data[10]``, 4.643 ns):

=====================================  ============  ========  ========  =======  =======  ======  ========
cell                                   master        delay ns  slew ns   load fF  wire um  fanout  out ns
=====================================  ============  ========  ========  =======  =======  ======  ========
``u_core_clock.u_pulse_gate.u_cell``   sdlclkp_4     0.350     0.105     13.5     41       1       0.450
``u_core_clock.u_shift_mux.u_cell``    mux2_8        0.577     0.420     157.8    134      17      1.027
``clk_core_root_5``                    clkbuf_16     0.518     0.251     151.2    838      1       1.559
``clk_core_repeater_5_1``              clkbuf_16     0.458     0.262     159.9    851      1       2.028
``clk_core_repeater_5_2``              clkbuf_16     0.498     0.308     194.3    812      1       2.538
``clk_core_repeater_5_3``              clkbuf_16     0.552     0.361     230.5    911      3       3.103
``clk_core_spine_12``                  clkbuf_16     0.476     0.227     134.5    481      5       3.595
``clk_core_trunk_52``                  clkbuf_16     0.374     0.162     89.6     328      6       3.973
``u_word_gate.u_cell`` (a clock gate)  sdlclkp_4     0.353     0.099     12.1     16       1       4.332
``clk_core_leaf_286``                  clkbuf_16     0.309     0.151     81.8     207      16      4.641
=====================================  ============  ========  ========  =======  =======  ======  ========

Reset nets
----------

``make reset-noise`` in this run: 757 nets ahead of 3,069 set or reset
pins at each corner, worst 0.225 of the supply at ss (``net98350``) and
0.264 at ff (``net95007``), against 0.30. No net is over the limit.

Global-route track use
----------------------

From ``make pictures`` in this run: 46 to 60 % in the gaps, 50 % in the
north strip, 58 % in the south strip and 68 % in the centre channel.
