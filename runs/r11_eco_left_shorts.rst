r11: make signoff stopped in the ECO stage
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 75eb29f. The flow reached the ECO stage, which then stopped the
run before GDS.

This layout's clock balance came out differently from the trial layouts of
r10 (the DFI target had moved from 2.3 to 2.2 ns), and the routed database
had 72 pins over the slew limit and 5 over their load limit at ss before
the ECO. The stage upsized 22 drivers and inserted hold buffers, which
moved 228 cells and sent 389 nets back to the router. The incremental
detailed route stopped at its 64th iteration with 15 violations, all
shorts and spacing errors at the lower west corner of the east row-3 SRAM
(about 1,157, 721 um), where global routing is tightest in every layout.
The extraction after the stage then refused the layout::

  [ERROR RCX-0577] 14 faults of the layout; no parasitics are kept.

Fix: the ECO stage counts the violations left by its route and, when
there are any, writes no repaired database and goes on with the router's
own result, saying so in its figures. The next run is r12.
