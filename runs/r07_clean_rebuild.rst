r07: make signoff of the landed commit
======================================

``make signoff THREADS=4`` from a clean clone of commit ac222c4, before any
change of this round, to see that the landed commit still rebuilds to GDS
and signs off as before on this machine.

Verdict::

  SIGNOFF OPEN vault_engine (not signed off): 26 passed; open: mutants,
  slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The figures repeat r06 (setup -3.55 ns in capture, hold -0.98 ns in shift,
144.9 mW, 197.9 MB/s per channel, die 4,316,828 um2). Mutants now count as
open rather than failed, since the pending list carries them. Nothing else
changed, so this run decided only that the next changes start from r06.
