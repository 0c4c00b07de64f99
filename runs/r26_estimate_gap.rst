r26: estimates against extraction on release 2.0's layout
=========================================================

The repair margins for hold, slew and load come from the gap between the
wire estimates and sign-off's extraction that r16 measured on release
1.0's layout. Release 2.0 moved the framers north and the directory RAMs
south, and put the register file, the vault control and the budget in
the centre channel, so we measured the gap again on r25's layout (commit
ad98f5a). The flow of release 2.0 is frozen, and no margin was changed.

We ran the script of ``make estimate-gap`` on r25's ``6_final.odb`` with
``GAP_SPEF_DIR`` set to r25's sign-off parasitics, on the working tree
after 2485b65, whose constraints and scripts are those of ad98f5a. The
sessions ran three at a time at one thread each (``GAP_THREADS=1``, the
target sets two), and the 18 of them took 16 s. Each one times the final
netlist and placement with one corner, one mode's constraints and one
source of parasitics (placement estimates, global-route estimates or the
extraction), as in r16. Note that the final database in the build folder
had been written again from the same flow after r25. Its DEF matches
sign-off's copy of r25's layout in every component and every net.

As in r16, we repeated the estimate sessions on the step databases
(``4_cts.odb`` with placement estimates, ``5_1_grt.odb`` with global-route
estimates) against the same final extraction, and summarized them with
the script's summary step. Unlike the fixed netlist, this step check
includes what the later steps change.

Hold
----

The gap is estimate minus extraction per endpoint. Hold binds at ff, and
the rows take the endpoints whose estimated slack there is under 0.5 ns
(13,500 to 14,400 per mode). Lines from the report::

  HOLD  ff_n40C_1v95  func     placement     near       14205    0.018    0.050    0.075    0.107  u_tracker.mark1_region[13]$_DFF_P_/D
  HOLD  ff_n40C_1v95  func     global_route  near       14367    0.018    0.046    0.059    0.097  ch_rx_ready[2]
  HOLD  ff_n40C_1v95  shift    placement     near       13722    0.018    0.053    0.097    0.184  scan_out[15]
  HOLD  ff_n40C_1v95  capture  placement     near       13501    0.018    0.051    0.076    0.107  u_tracker.mark1_region[13]$_DFF_P_/D

The p99 gap in ns, against the margins that the flow uses:

=======================  ======  =========  ========  =========  ========
margin                   now     r16 fixed  r16 step  r26 fixed  r26 step
=======================  ======  =========  ========  =========  ========
func, after the tree     0.10    0.084      0.099     0.075      0.128
func, at global route    0.08    0.069      0.072     0.059      0.105
shift, after the tree    0.12    0.090      0.120     0.097      0.144
capture, after the tree  0.10    0.083      0.092     0.076      0.123
=======================  ======  =========  ========  =========  ========

With the netlist fixed the gap is within 0.01 ns of r16's, and every
hold margin covers it. The step check is 0.02 to 0.03 ns worse than in
r16, and it exceeds every margin. Nearly all of its tail (all but 14
endpoints in shift) lies on endpoints that the step left more than 0.1 ns
above the margin, mostly scan data and data pins in the control
registers, the vault control and the channels, which the repair does not
touch. On the endpoints that the step left within 0.1 ns of its margin
(143 to 1,499 per row), the p99 gap is 0.043 to 0.048 ns in func and
capture, and 0.119 ns in shift, where 14 of 1,499 endpoints are over the
0.12 ns margin (worst 0.157 ns). The ECO rounds repaired what
lay beyond, and sign-off's worst hold in r25 is +0.032 ns (shift, ff).

Over all endpoints the p99 at ff is 0.12 to 0.17 ns, and the worst is
0.310 ns at ss on ``u_tracker.mark_taken`` (reset pin). r16 had 0.19 to
0.34 ns and 0.843 ns. At ss up to 29 endpoints per mode now have under
0.5 ns of estimated slack, where r16 had none, with a p99 gap of at most
0.16 ns.

Slew and load
-------------

Per driver at ss in func, with the test pins free of case analysis, the
ratio of extracted to estimated figure (the worst slew at the driver's
loads, and the net load), for drivers whose estimate is at least 0.3 ns or
20 fF, by the half perimeter of their pins. The margin is ``1 - 1/p99``.
Lines from the report::

  SINK_SLEW  global_route  short   all          8949    0.954    1.055    1.129    1.334    11.4%  load_slew105144/X
  SINK_SLEW  global_route  medium  all          4885    0.989    1.138    1.239    1.425    19.3%  load_slew95400/X
  SINK_SLEW  global_route  long    all          2036    1.016    1.214    1.307    1.637    23.5%  load_slew96384/X
  LOAD       global_route  short   all          4425    0.952    1.071    1.147    1.345    12.8%  load_slew102524/X

The placement margins cover only the step from placement to global-route
estimates, since the repair at global route follows. Their figure is
``1 - 1/r``, where r is the ratio of the two p99 slew gaps of the class.

=================================  ======  ======  ======
margin                             now     r16     r26
=================================  ======  ======  ======
placement slew, under 100 um       5 %     0.1 %   19.6 %
placement slew, 100 to 500 um      12 %    10.5 %  14.1 %
placement slew, over 500 um        16 %    16.2 %  5.8 %
global-route slew, under 100 um    10 %    8.4 %   11.4 %
global-route slew, 100 to 500 um   20 %    19.3 %  19.3 %
global-route slew, over 500 um     25 %    21.4 %  23.5 %
global-route load, under 100 um    10 %    9.6 %   12.8 %
global-route load, 100 to 500 um   25 %    23.1 %  22.1 %
global-route load, over 500 um     30 %    26.4 %  25.0 %
ECO slew, long nets                25 %    24.1 %  24.8 %
=================================  ======  ======  ======

The ECO row takes the worst section of long nets, a row gap in r16 and the
centre channel in r26. The global-route margins of nets over 100 um and the
ECO margin still cover the gap. Short nets at global route need 11.4 % of
slew and 12.8 % of load against 10 %. At placement the short and medium
classes would need 19.6 % and 14.1 % against 5 % and 12 %, and long nets
only 5.8 % against 16 %. The worst placement ratios are on buffers that the
repairs added, whose nets the placement estimate puts at about half of the
routed load (``load_slew94069``, 93 um, 41 fF estimated against 68 fF
extracted). Placement loads need 32 to 56 %, as in r16, and keep 10 %
since the repair at global route follows. The step databases give the same
picture (global-route slew 12.3, 18.5 and 22.8 %). No extracted slew is
over the 0.75 ns limit (worst 0.621 ns, ``load_slew96611``, 581 um across a
row gap), and r25 ended with no slew miss.

What the figures imply
----------------------

On release 2.0's floorplan the global-route margins of nets over 100 um,
the ECO margin and the hold margins on a fixed netlist still hold. Short
nets at global route, the placement slew of short and medium nets, and
hold on the step check do not, so that work moves to the repair at global
route and to the ECO rounds, which repair on the extraction. By r16's
rule (the larger of the fixed and step p99, rounded up) the hold margins
would be 0.13 ns in func after the tree, 0.11 ns at global route, 0.15 ns
in shift and 0.13 ns in capture. The placement slew margins would be
about 20, 15 and 6 %, and the short-net margins at global route 12 % for
slew and 13 % for load. None of this was tried in a build.

Not checked
-----------

- The global-route estimates come from the final database, in which 9 of
  37,655 routed nets have no global route, and the pins of 177 nets have
  moved off theirs since global routing. These nets get a wrong or no
  wire estimate.
- The step figures lean optimistic, since later repairs add delay to some
  endpoints and the ECO's hold buffers raise the final slack.
- Hold at the SRAM pins rests on the typical-only SRAM model, so those
  figures are estimates.
