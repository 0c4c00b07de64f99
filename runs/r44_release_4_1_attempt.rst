r44: release 4.1 at 1130a92, make signoff from a clean clone
=============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 1130a92, with an empty build folder, in 26 minutes. It ended with
status 2 from the clock report alone, whose insertion rows are listed.
Its final DEF equals r43's byte for byte, so grade 1's constraints read
from the grade table give the same layout as release 4.0's files.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

Every check that release 4.0 passes passed, with the figures of r43's
layout (setup +0.220 ns, hold +0.107 ns, removal +0.102 ns, 522,003 um2,
138.1 mW, IR drop 0.075 %, reset noise 0.258 at ff, spares 294 of 294,
capture netlist bench and scan shift pass, LEF 658 pins equal, DRC and LVS
clean, all eight mutant proofs). Mutants: 24 of 30 by the design's bench,
25 with the test-mode bench, control 20 of 20, the same survivors as
release 4.0. Bench 18 of 18 items, 21.0 s.

Coverage fell from 99.4 to 99.3 % of lines and from 99.0 to 98.9 % of
branches. The two new uncovered lines are the sequencer's release of a
framer's write mask when a restore's rewind cancels a write that was
loaded but not yet issued (``rtl/dfi_sequencer.sv`` 619 to 622). The
``nand_resets`` run reached that branch before, but the longer WRITE
spacings moved its clk_nand reset out of the window. The bench gained a
case for it, and the release was made again (r45), so r44 is superseded.
