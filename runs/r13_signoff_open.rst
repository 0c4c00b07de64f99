r13: make signoff at the landed state
=====================================

``make signoff THREADS=8`` from a clean clone of commit 5e31863, with the
crossing entry for the DFI read data in capture and the pending list of
r12. The layout is the same as r12's, to the figure (worst setup
-0.002832 ns, worst hold -0.082401 ns, 622,220 um2 of cells, 147.84 mW),
since no flow input changed.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 26 passed; open: mutants,
  slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
  faults

Crossings now passes (16 of 16). Every remaining miss is listed with its
figure in the pending list; ``make signoff`` still fails on the project's
clock report (clk_core insertion and skew, clk_nand in capture, the DFI
window), whose rows are listed there too.

A trial layout after this run put a repeater on every root wire longer
than 1.1 mm, against the detours of r12. The balance on the estimates rose
from 4.17 to 4.67 ns, the routed clk_core reached 5.23 ns (5.09 ns in
r12) and clk_nand 3.59 ns in func, and the ECO round again left routing
violations at the row-3 corner. It was not kept.
