r58: release 5.1
================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit d878362, build folder ``/var/cache/dnvc/rel51_build``, 36 minutes
to the end of the proofs. The layout up to routing has release 5.0's
databases (the stage logs give the same checksums as r53's build), and the
ECO's recovery round then took 22,209 um2 and the test pins' buffers
another 2,006 um2.

::

  SIGNOFF OPEN vault_engine (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN vault_engine_sg2 (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
  PASS  slack        66 of 66 items passed      (both grades)
  PASS  drc          3 of 3 items passed, 694 s (both grades)
  OPEN  mutants      1 of 2 items passed
        all: 22 of 30 by the design's own bench, 23 of 30 with the
        test-mode bench; control 20 of 20

The project's checks ran in the same target: the clock report failed at
both grades only on clk_core's insertion (3.264 ns at ss in func and
capture), every other target passed, the nine mutant-survivor proofs and
the DRAM spacing proof passed, and reset noise read 0.196 of the supply at
ff (limit 0.30).

=====================================  ========================  ========================
figure                                 grade 1                   grade 2
=====================================  ========================  ========================
setup func / shift / capture, ss (ns)  +0.232 / +2.516 / +0.232  +0.232 / +1.341 / +0.232
hold (ns)                              +0.029 (capture, ff)      +0.029
standard cells (um2)                   525,861                   same
power (mW)                             141.29                    145.95
IR drop                                0.075 %                   0.075 %
throughput (MB/s)                      791.6                     1,055.7
bench time (s)                         19.6                      21.6
coverage lines / branches (%)          99.4 / 99.1               99.6 / 99.2
clock-pin slew at tt (ps)              141.2                     same
=====================================  ========================  ========================

``make account`` on this build, against r53 and with each grade's
sign-off power table: 525,860.6 um2 (-26,643.0), 141.288 mW at grade 1
(-0.881) and 145.946 mW at grade 2 (-1.056), each equal to sign-off's
``power_mw``. The release notes (Release 5.1) give the account by source.

The integration tables (pins, port figures, spares), the pictures and
``runs/signoff.csv`` were written from this run's build in its clone and
copied to the records.
