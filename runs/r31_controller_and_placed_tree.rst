r31: controller trial and the placed-tree gate
==============================================

Development runs in the release 3.0 working tree, on placed databases of
the folded RTL with the new controller (``make controller-trial``, ``make
cts``, ``make clock-estimate``), at the slow corner on placement estimates.
The plan's gates before any routed run: the controller at 0.95 ns or less
from the pin to the run roots' inputs with the limits' driver, and a
placed tree after the balance whose latest sink is at most 3.05 ns with a
spread of at most 0.30 ns.

Controller trial
----------------

With 36 runs (release 2.0's run structure) six copies on the pin reached
the run roots at 0.855 ns, and four at 0.862 ns (0.44 ns of slew). With 59
runs (a run per spine, below):

============================  ======  =====  ========  ========  =======
structure                     copies  loads  to copy   to roots  slew
============================  ======  =====  ========  ========  =======
copies on the pin             1       60     0.126     2.033     2.265
copies on the pin             6       10     0.288     0.973     0.448
copies on the pin             8       8      0.355     1.036     0.394
copies on the pin             12      5      0.475     1.117     0.261
one branch level              3       3      0.208     0.956     0.153
behind the port buffer        12      5      0.473     0.914     0.261
============================  ======  =====  ========  ========  =======

The controller gate passes with twelve copies behind the port buffer
(0.914 ns against 0.95 ns and release 2.0's 1.22 ns), and that is the
structure kept. On the pin, every copy's input loads the limits' buf_2.

Placed tree
-----------

Latest clk_core sink before the balance, for each structure tried, each on
its own placement (the flow places again when its settings change):

====  =====================================================  ===========  ===============================
try   structure                                              latest (ns)  after the balance (ns)
====  =====================================================  ===========  ===============================
a     release 2.0's runs (up to four spines), 6 copies on    3.100        not run
      the pin
b     as a, new placement                                    3.362        2.649 to 3.362 (DFI 2.75)
c     a run per spine, the fork's repeater drives the        3.324        not run
      trunks
d     c and the last repeater left out within 150 um of      3.333        not run
      the fork, on c's placement
e     d, 8 copies on the pin, an AND for each controller     3.344        not run
f     d, 12 copies behind the port buffer                    3.086        2.537 to 3.086 (DFI 2.75)
g     f, DFI registers at 2.66 ns at most                    3.090        2.512 to 3.090
====  =====================================================  ===========  ===============================

The gate failed in every try. The latest sink (``u_walker.byte_busy``, or
a framer bank register in b) is 0.04 ns over 3.05 ns in f and g, where the
stage table is: pin and port buffer 0.41, copy 0.45, run root 0.44 (777 um),
repeater 0.49 (783 um), the fork's repeater 0.43, trunk 0.36, clock gate
0.35 and leaf 0.27 ns. The spread is over 0.30 ns for two reasons:

- The DFI port registers may not go above about 2.66 to 2.70 ns on the
  estimates, since their output paths failed setup when they routed above
  2.86 ns (r32), and 2.70 ns is 0.39 ns below the latest sink.
- No delay cell adds less than about 0.25 to 0.3 ns ahead of a leaf, so
  the balance leaves sinks up to that step below its floor.

The next structure was estimated before routing. A run per far trunk would
take the tracker and walker's trunk level off (about 0.3 ns at those sinks)
but adds runs and copies, and the north half's registers at 3.0 to 3.09 ns
would stay; a closer root needs the pin or outline moved, which the
release keeps. No structure within the release's floorplan reached the
gate, so routed runs followed on try f to see what the re-balance on the
extraction could close (r32).
