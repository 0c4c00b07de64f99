r22: release 2 floorplan, placement and global-route trials
===========================================================

The release 2 floorplan puts the framer rings in rows 1-2 and the
directory in rows 3-4. We judged it at placement and at the first passes
of global routing, on the working tree between 68e8f53 and e9623f7, with
``make place`` and ``make route`` at 8 threads (placement takes about
20 s, the tree step 1 to 2 minutes). Cell area is the placed design's area
less the SRAMs (standard cells and taps) after the placement repair;
overflow is the router's first figure and its trend.

Controller trial
----------------

``make controller-trial`` on r20's placed database, slow corner:

::

  roots  pin_ns  gate_ns  mux_ns  port_to_mux
  1      0.167   0.355    0.275   0.797
  3      0.167   0.355    0.323   0.845
  4      0.167   0.355    0.344   0.866
  17     0.167   0.355    0.562   1.085

The gate and the mux take 0.68 to 0.70 ns with three or four loads, near
the plan's 0.65 ns, so the layout went ahead.

Regions
-------

Synthesis keeps unit names on registers, clock gates and macros only. The
first trials held the units' registers alone to boxes during global
placement. A region keeps out every cell that is not its own, so the
registers' logic, and later the port buffers, piled up along the boxes'
edges:

=====  ====================================================  ==========  ==============================
trial  regions                                               cell area   first global-route overflow
=====  ====================================================  ==========  ==============================
r20    (release 1.1, for reference)                          510,497     119,153 tracks, converged
a      north half, registers only                            601,099     not routed
b      framers in channel quarters, control in the centre     546,430     265,015, stalled near 167,000
       column and the north strip, registers only
c      framers in channel halves, control free                523,892     299,068, stalled near 238,000
d      as c, gap 1-2 300 um, control in the north strip       553,528     331,931, stalled near 283,000
e      no unit regions                                        497,458     68,776, converging
f      one north region, registers only                       565,508     413,604, stalling
g      one north region, every cell labelled by its unit      513,888     86,178, converged
=====  ====================================================  ==========  ==============================

Without regions (e) the placer put the whole mass in the channel between
rows 2 and 4, pulled by the channel ports' clk_nand halves in the south
strip, which is the release 1.1 picture again. With every cell labelled
(g: each unnamed cell takes the unit that most of its neighbours on small
nets belong to) the mass sits in the channel between the framer rows and
in the north strip, and routing converges like release 1.1's.

Two more causes showed in the first layouts of g (r23):

- The DFI read-data input buffers sat 700 um from their pins, since the
  north region covered the north strip up to the DFI bands and kept them
  out; the regions now leave 40 um free along every pin edge, and cell
  area after placement fell to 503,000 um2.
- The tracker and walker beside the upper half of row 3 came 0.25 ns
  later on the placed tree than in the gap between rows 2 and 3, where
  they now stand.

Pictures of each trial were looked at, not kept.

Floorplan check on release 1.1
------------------------------

The floorplan check now expects the release 2 rows, gaps and strips, the
marks and ``power_fail`` pins where the new units stand, at least 95 % of
each unit's registers in its region, and each directory read register
within 120 um of the channel end of its ``dout1`` pins. On r20's
floorplan it fails 18 rows and on r20's placement 32, every new or changed
row among them, for example::

  FAIL   row 1 west                   u_directory_0.u_macro
  FAIL   gap 3-4 west                 252.76 um (target 130)
  FAIL   read_registers u_directory_2.u_macro 32 registers (32 wanted), farthest 328.8 um from the channel end of dout1 (at most 120)
  FAIL   unit framers                 0.2 % of 3368 registers in north_units (at least 95)
  FAIL   unit channel_nand            1.0 % of 992 registers in nand_halves (at least 95)
  FAIL   mark_pins                    17 pins at 1964.71 to 2098.97 um, gap 2-3 from 1394.60 to 1543.86 um

On the release 2 layout it passes all 89 and 133 rows (r24), and the bad
case of ``tests/cases`` still fails 5 and 12 rows there.
