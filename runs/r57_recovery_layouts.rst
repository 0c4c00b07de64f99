r57: area and power recovery on release 5.0's layout
=====================================================

Release 5.0 (r53) carries 552,504 um2 of standard cells. The account of
r54 puts the growth over release 4.1 in synthesis and its scan swap
(+24,768 um2) and the clock trees (+6,529), while the repair buffers
together changed by only +159 um2. The repair buffers are still the
largest part of the layout after synthesis: 59,169 um2 from the placement
repair alone, 57,666 of it for slew, on a design limit of 0.75 ns at ss.
These layouts add a recovery round to the ECO stage and then move the data
limit, each judged on the ECO's extraction and, from c on, with
``signoff run --only slack,electrical,clocks,power`` at both grades in an
output folder of its own. Every layout here starts from 5.0's database up
to routing, except d and e.

Layouts
-------

a. A recovery round after the clock rounds (0.55 ns slew guard, before the
   functional round). On r53's routed database it takes 10,300 um2 in
   timing alone. In the flow the functional round then read 13,305 pins
   over 0.6 ns at ss, 2.8 to 4.2 ns on the scan enable pins: the buffers
   below the test pins are constant in every mode's tables, so no mode
   showed their slew. Stopped.
b. Those buffers held, and any net that no mode times. The functional round
   then took the reset's path from ``rst_nand_n`` to a far channel's bypass
   mux from +0.25 to -0.03 ns, 38 stages that the round had narrowed.
   Stopped.
c. Every cell below the reset pins held and the buffers below the test
   pins stepped down by slew alone with the test pins freed. 546,875 um2
   (-5,629), setup +0.201 ns on the ECO's extraction. The later rounds gave
   back part of the gain: the capture round put 848 um2 of hold buffers
   back where the recovery had turned delay cells into buffers, and the
   functional round upsized 473 drivers for pins that the rerouting had
   taken over 0.6 ns. Far from 542,252 um2, since the recovery is bound by
   slew: 4,928 of 7,509 candidates stayed for slew, at 0.6 ns against the
   flow's own threshold.
d. Data nets at the kit's limit (1.5 ns) in every step. 436,894 um2 at
   placement (-33,228 against r53), 508,418 at global route (-35,421) and
   511,493 at the end, with setup +0.150 ns. The new placement moved the
   tree: clk_core 2.754 to 3.432 ns at ss, skew 0.679 ns, shift skew
   0.675 ns and the DFI band out of its window. Sign-off's power check
   also failed, since the workload failed on the final netlist (a bit of
   channel 3's page header, ``00015444`` for ``00015644``), with slack and
   electrical passing. Dropped.
e. The steps up to routing at 0.75 ns and the ECO at 1.5, with the SRAM
   Liberty copy holding its pins to 0.75 ns and 6 threads. The copy's
   limit and the thread count changed the placement (setup +0.046 ns
   before the ECO), and the shift round's hold buffers took a functional
   path from ``ch_rx_valid[0]`` to -0.36 ns after the recovery. Dropped.
f. As e with 5.0's Liberty copy and 8 threads, which gives 5.0's databases
   up to routing bit for bit (same checksums), and the recovery after the
   hold rounds. 525,189 um2. Sign-off failed setup by 0.041 ns at both
   grades on ``fetch_pointer[1]`` to ``rx_word_held[2]``, a path whose
   edges the round had slowed to 1.0 to 1.3 ns and on which sign-off read
   0.25 ns less than the ECO's +0.21, and hold in capture by 0.179 ns at ff
   (40 ends, ``pages_written`` to ``ctl_rdata``), where three of six delay
   cells on one path had become buffers.
g. Setup guard 0.5 ns, and a hold delay cell changes only where func times
   its hold. The chain still lost its delay cells.
h. Each cell's difference to the other modes' tables taken from func's
   slack before any change: the guard had shrunk with each change along the
   chain. Adopted (d878362).

Result of h
-----------

::

  eco: pass 1, 6802 of 7601 cells take a smaller size
  eco: pass 1, 535 cells kept: slew after
  eco: recovery gave 22208.8 um2, ...
  eco: 922 steps down on the buffers below the test pins, 2005.7 um2
  PASS  slack        66 of 66 items passed   (both grades)
  PASS  electrical   28 of 28 items passed   (both grades)
  PASS  clocks       27 of 27 items passed   (both grades)
  PASS  power        5 of 5 items passed     (both grades)

=======================================  =====================  =====================
figure                                   r53                    h
=======================================  =====================  =====================
standard cells (um2)                     552,504                525,861
setup, sign-off, grade 1 / grade 2 (ns)  +0.335 / +0.254        +0.232 / +0.232
hold, sign-off (ns)                      +0.101                 +0.029
power, grade 1 / grade 2 (mW)            142.17 / 147.00        141.29 / 145.95
clk_core at ss (ns)                      2.695 to 3.286         2.701 to 3.264
clk_core skew, ss / tt / ff (ns)         0.591 / 0.321 / 0.213  0.563 / 0.306 / 0.203
clock-pin slew at tt, sign-off (ps)      141.5                  141.2
scan_en lead, core / nand (ns)           9.711 / 8.596          10.154 / 8.615
=======================================  =====================  =====================

The account of h against r53 (area only, ``make account ACCOUNT_POWER=``):
placement repair for slew -16,403 um2 and for load -568, repair after the
tree -1,070, global-route repair -1,027, hold buffers -1,485, the
functional round's slew repair -2,269 and its resizes -955 (1.2 ns leaves it
little to do), synthesized cells resized by the recovery -3,840, the
scan_en tree's own repair -283, and antenna cells +1,263 on the rerouted
nets. The trees, spares, port buffers and DFI delays are unchanged.

Not run on these layouts: DRC, LVS, antennas, IR drop, reset noise, the
benches and equivalence, which the release run makes. Layouts a and b were
stopped before their end. Setup at sign-off lies 0.022 to 0.103 ns below
5.0's and hold 0.072 ns below; both stay above zero, and the release's
margins bind only clk_core's skew and the clock-pin slew.
