r43: release 4.1's RTL on release 4.0's flow
=============================================

The RTL of commit be6fb9a (the DDR4 counts at the standard's minimums, MR0
at CL 10, ID 0x5645_0404) laid out with release 4.0's floorplan,
constraints and flow, unchanged, at eight threads: ``make clock-report``
(which builds ``final``), then ``make clock-estimate`` on the same build,
then sign-off's slack, electrical and clock checks alone (``signoff run
--only slack,electrical,clocks``, all passed). The layout took 7 minutes.
DRC, LVS and the rest were left to the release run.

Synthesis gave 30,069 cells, one fewer than release 4.0, and 116 um2
more: the wider write counters' compares against 15 and 17 and the
four-activate window against 20 are a few gates, and the rest is the
synthesis result moving around them.

Placed gate
-----------

``make clock-estimate`` after the balance, func at ss::

  dfi_output            172    2.653    2.688    0.035
  dfi_input             145    2.825    2.836    0.011
  north_registers      6459    2.645    3.080    0.435
  latest clk_core sink g_channel[3].u_channel.u_tx_fifo.g_word[0].word_data[5] at 3.080 ns

=================================================  =========  ============  =========
figure                                             gate       r41 (4.0)     r43
=================================================  =========  ============  =========
DFI output spread                                  <= 0.10    0.040         0.035
DFI output band's top                              <= 2.78    2.682         2.688
DFI output band below the latest sink              <= 0.47    0.424         0.427
DFI input band below the latest sink               <= 0.47    0.415         0.255
latest sink                                                   3.097         3.080
=================================================  =========  ============  =========

Every gate passes.

Routed figures against release 4.0
----------------------------------

=====================================  =================  =================
figure                                 r42 (4.0)          r43
=====================================  =================  =================
clk_core at ss                         2.715 to 3.185 ns  2.701 to 3.221 ns
clk_core skew, ss / tt / ff            0.471 / 0.260 /    0.521 / 0.286 /
                                       0.172 ns           0.190 ns
DFI output registers at ss             2.846 to 2.892 ns  2.806 to 2.853 ns
shift skew core / nand / ctl           0.470 / 0.451 /    0.523 / 0.471 /
                                       0.526 ns           0.520 ns
clk_nand at ss, skew                   1.686 to 2.137,    1.843 to 2.314,
                                       0.451 ns           0.471 ns
worst clock-path slew                  402 ps             488 ps
scan_en lead left at u_core_clock      3.97 ns            0.42 ns
setup func (sign-off, worst corner)    +0.124 ns          +0.220 ns
hold, every mode (ff)                  +0.115 ns          +0.102 ns
hold buffers                           764                794
first global route, tracks over        3,799              3,410
adjusted capacity
=====================================  =================  =================

Every specification clock figure that release 4.0 meets is met. Three
figures of the release's targets are worse than r42's:

- **Insertion, 3.221 ns against 3.185 ns.** The latest sink is the one of
  r42, ``u_tracker.mark1_region[14]``, behind the same far run of three
  trunks. Its run forks 157 um further west than in r42 (x = 843 um
  against 1,000 um), since the tracker's trunks were placed there, so the
  run's root drives 768 um of wire against 685 um. The second segment's
  wide wire was routed 945 um long for a placed distance of 786 um,
  passing 74 um west of the fork's repeater and back, so the first
  repeater drives 209 fF against 156 fF: 0.510 ns against 0.447 ns, and a
  0.329 ns edge into the fork's repeater against 0.257 ns. The placed
  estimate, which sees no detour, put this sink at 3.07 ns. Stage table
  routed at ss::

    port_buffer100342  clkbuf_16  0.345  0.196  112.3 fF  0.439
    u_cell_copy3       a22o_4     0.463  0.259   55.7 fF  0.921
    clk_core_root_16   clkbuf_16  0.450  0.256  154.7 fF  1.374
    repeater_16_1      clkbuf_16  0.510  0.329  208.8 fF  1.902
    repeater_16_2      clkbuf_16  0.380  0.115   54.4 fF  2.299
    clk_core_trunk_34  clkbuf_16  0.308  0.144   76.3 fF  2.608
    u_mark_gate        sdlclkp_4  0.332  0.086    8.5 fF  2.946
    clk_core_leaf_161  clkbuf_16  0.272  0.113   54.3 fF  3.219

- **Clock-path slew, 488 ps against 402 ps**, within 500 ps, at the input
  of ``clk_core_repeater_29_1``: a run that the new placement made
  1,178 um long, just under the 1.2 mm that takes a second repeater.
- **Standard-cell area**, 333 um2 more than r42 counted the same way
  (cells without taps, fill and decaps on the final database), against
  the change's 116 um2: repair buffers +837 um2 (186 more), hold buffers
  +290 um2 (30 more), and smaller logic and port cells -794 um2.

Two figures within their limits moved further than the rest:

- ``scan_en`` reaches the last AND-OR copy of ``u_core_clock`` at
  11.62 ns at ss, leaving 0.42 ns of the 10 ns lead, against 3.97 ns in
  r42. Repair buffers ``scan_en`` as a chain: the path to that copy passes
  20 slew buffers across the die before the shift select's AND.
- The skews grew by 0.02 to 0.05 ns, still within 0.6 ns.
- The DFI input registers lie at 2.99 to 3.06 ns routed, 0.17 to 0.22 ns
  later than placed (r42: 2.79 to 2.86 ns), near the window's late end but
  inside it, and their setup and hold pass.

No flow change was made: the insertion and area targets are the issue's,
not the specification's, and a fix for the detour or the run length would
change the tree for every placement. The ``scan_en`` chain is listed as a
weakness for the next layout change, which should build ``scan_en`` as a
tree of its own.
