r48: the project's checks at both speed grades
==============================================

We made the clock report, reset noise, both capture benches and the
hand-off views grade-aware (``GRADE=1`` or ``2``) and ran each of them at
both grades on release 4.1's layout, rebuilt with ``make final
THREADS=4`` from release 4.1's RTL. The layout's sign-off timing equals
r45's (setup +0.220 ns, hold +0.102 ns), and so does its clock report. The
command's own checks were run per configuration with ``--only`` and
``--out`` outside the build folder. ``make signoff`` itself was not run.

Power in grade 2's configuration
--------------------------------

The first power run of ``signoff/vault_engine_sg2.toml`` stopped before it
simulated anything::

  ERROR power  0 of 1 items passed, 41 s
    error run: power.workload is plusargs, or one of the bench's runs:
    test=workload,nand_period_ns=7.5, test=marks,nand_period_ns=7.5, ...

The shared configuration named the workload as ``test=workload``, which is
grade 1's run name. Grade 2's runs carry ``+nand_period_ns=7.5``, so no
run matched, and the IR check, which takes the power figure, could not run
either. The name was taken out, and each configuration now takes its
default, the run named after the workload. Grade 1 still gets
``test=workload``::

  total: 138.1 mW on the run test=workload, mode func, corner ss_100C_1v60
  total: 142.5 mW on the run test=workload,nand_period_ns=7.5, mode func, corner ss_100C_1v60
  period/clk_nand: the workload test=workload,nand_period_ns=7.5 runs clk_nand at 7.5 ns,
    and the mode func signs it off at 7.5 ns

Results
-------

======================================  ==============================  ===================================
check                                   grade 1                         grade 2
======================================  ==============================  ===================================
``make clock-report``                   2 rows over a limit             the same rows, clk_nand at 7.500 ns
clk_core insertion at ss                3.221 ns (pending)              3.221 ns
``make reset-noise``, worst             0.258 of the supply (ff)        0.258 (ff)
``make sim-capture``                    pass, pulses 10.000 ns apart    pass, pulses 7.500 ns apart
``make sim-capture-netlist`` ss, ff     pass, pass, no violation        pass, pass, no violation
``make handoff``                        SDC and models written          SDC and models written
power                                   138.1 mW                        142.5 mW (was: not run)
IR drop                                 not run                         0.075 %
setup at ss                             +0.220 ns                       -1.427 ns, 161 endpoints
hold at ff                              +0.102 ns                       +0.102 ns
bench                                   12 of 12, 791.6 MB/s            9 of 12, 1,055.7 MB/s
======================================  ==============================  ===================================

The clock report and reset noise give the same rows at both grades, since
neither arrivals nor slews depend on the period; grade 2's run shows that
its constraints were read (clk_nand at 7.5 ns in every corner and mode).
The SDF files of the two capture runs are the same, and so is the
reference stream, because the bench holds every input steady. Grade 2's
setup miss and its three failing bench runs are r46's, on the same RTL.

Hand-off views
--------------

``make handoff`` writes 32 files: one GDS, abstract, pair of netlists,
chain description and SPEF per corner, and per grade three SDC files and
nine models. Grade 2's SDC differs from grade 1's only in ``clk_nand``
(7.5 ns, setup uncertainty 0.225 ns), the channel budgets (3.0 ns) and the
crossing bound (7.5 ns). Every model is written with one corner loaded, as
before, and the fast models carry the fast delays (``ch_tx_valid[0]``
first table entry 1.09 ns at ff, 3.18 ns at ss), so the script needed no
change for the rule in ``signoff help closing``.

A first run of the grade-aware script wrote the func and capture views
under the name of an AND-OR copy, because the constraints set a variable
``name`` at the script's level; the script's own name now has a prefix.

Not run
-------

``make signoff``, ``make ci`` and grade 1's IR drop were not run, and
``runs/signoff.csv`` was not recorded. A bench run with ``--record`` in a
scratch clone showed that the command renews only the rows of the
configuration that runs, so grade 2's rows join grade 1's. The test-mode
bench runs at 10 ns in both configurations.
