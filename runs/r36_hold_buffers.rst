r36: hold buffers of release 2.0 against release 3.0
====================================================

Release 2.0 (r25, commit ad98f5a) ended with 966 hold buffers and release
3.0 (r34, commit 4bf042c) with 487, and 3.0 meets hold in shift mode at ff
by +0.002 ns at sign-off. We traced every hold buffer of both final
databases to the endpoints that it drives with ``make hold-trace``, which
is new. Release 2.0's database is the one rebuilt from ad98f5a in this run,
whose hold buffers per step equal r25's. Release 3.0's is r34's own.

The trace follows each buffer through buffers, inverters and delay cells to
register, latch and macro pins and output ports. A buffer that reaches none
of them so is followed through logic as well (5 buffers in 2.0, four of
them on reset trees, and 15 in 3.0). The step of a buffer is the first step
database, in an unbroken run up to the final one, that holds its name. Each
mode is timed at ff_n40C_1v95 in a session of its own, with the release's
own constraints and derates, on an extraction by the clock report's rules
(r34's own SPEF for 3.0, the trace's for 2.0). For the worst hold path of
each endpoint the trace gives the slack, the launch clock at the start
register's clock pin (early), the capture clock at the endpoint (late), and
the delay of the hold cells on the path. The slack less those cells stands
for the endpoint without its buffers. Each release was traced again with
the other as its reference, so that each side also times the other's
endpoints. The step databases 4_1_cts and 4_2_hold_shift were traced the
same way on placement estimates, as their repairs saw them. The ten traces
took 92 s at two threads each, and four more at ss_100C_1v60 took 56 s.
They ran as ``make hold-trace THREADS=2`` with ``TRACE_RESULTS`` on each
build's results, ``TRACE_CONSTRAINTS`` on ad98f5a's checkout for 2.0,
``TRACE_SPEF`` on r34's clock-report SPEF for 3.0, ``TRACE_REFERENCE`` on
the other release's trace and, for the step databases, ``TRACE_STAGE``.

Where the buffers went
----------------------

Hold buffers by the step that added them and the class of their endpoints:

==========================================  =======  ====  ====  =====  ====  =====  =====
step                                        release  data  scan  reset  port  mixed  total
==========================================  =======  ====  ====  =====  ====  =====  =====
tree and repair on it (4_1_cts)             2.0      138   1     4      0     0      143
\                                           3.0      14    0     4      0     0      18
hold session, shift (4_2_hold_shift)        2.0      234   15    3      2     0      254
\                                           3.0      72    7     4      5     0      88
hold session, capture (4_3_hold_capture)    2.0      122   0     0      0     0      122
\                                           3.0      209   0     0      0     0      209
global route and repair (5_1_grt)           2.0      426   14    3      0     1      444
\                                           3.0      143   24    5      0     0      172
ECO round, shift                            2.0      3     0     0      0     0      3
\                                           3.0      0     0     0      0     0      0
all steps                                   2.0      923   30    10     2     1      966
\                                           3.0      438   31    13     5     0      487
==========================================  =======  ====  ====  =====  ====  =====  =====

Scan hops kept about as many buffers as before (30 and 31), so the fall is
in functional data. 661 endpoints had buffers in 2.0 and 431 in 3.0, 302 of
them in both. The 359 endpoints that lost all their buffers are mostly in
u_datapath (163), u_budget (73), the channels (43, of which 26 reset pins),
u_vault (30) and u_sequencer (14). By unit and path, the difference of 479
buffers falls as follows:

======================================================  =====  =====  ======
endpoints (their main launch, mode)                     2.0    3.0    change
======================================================  =====  =====  ======
u_datapath syndrome registers (DFI port registers)      325    0      -325
u_budget and u_vault (clk_ctl configuration, shift)     186    65     -121
u_datapath DFI port registers (``dfi_rddata``)          180    114    -66
u_ctl_regs (clk_core registers, capture)                151    225    +74
all others                                              124    83     -41
all                                                     966    487    -479
======================================================  =====  =====  ======

Cause
-----

The fall, and the capture step's rise, both come from the clk_core tree of
3.0. Its early sinks came later
and its late sinks earlier. At ff on the extraction, without derates, it
spans 0.947 to 1.195 ns (r34's clock report) against 0.861 to 1.318 ns
(release 2.0's clock report script on the rebuilt database, in this run).
In shift mode
the clk_core tree spans 1.577 to 1.826 ns against 1.452 to 1.909 ns, while
clk_ctl, at 1.462 to 1.632 ns against 1.498 to 1.677 ns, barely moved.
Paths into late clk_core registers lost most of their skew and their
buffers.
Paths out of clk_core registers into clk_ctl registers, which capture mode
times, gained skew and buffers.

The syndrome registers of u_datapath held 325 buffers in 2.0. All 128 are
launched by the DFI read port registers
(``u_datapath.port_data``), the earliest clk_core sinks of 2.0. In 2.0 the
launch clock reached them at 0.866 ns and the capture clock at 1.198 ns
(medians), 0.336 ns apart against a data path of 0.343 ns, so that without
its buffers an endpoint kept 0.023 ns against the 0.10 ns margin after the
tree. In 3.0 the balance holds the port registers up with the rest of
clk_core. Launch at 0.965 ns and capture at 1.073 ns leave 0.100 ns of
skew on the same data path (0.352 ns), and every endpoint meets with
0.288 ns (median) and no buffer. On its estimates the repair after the
tree in 3.0 saw 0.252 ns (median) and 0.172 ns at the least.

In shift mode clk_shift drives both trees, and clk_ctl's configuration
registers (``config_hold``) feed u_budget and u_vault directly. On the
estimates that the shift session read (4_1_cts), the 140 endpoints that it
buffered in 2.0 and that have no buffer in 3.0 had the launch clock at
1.610 and 1.616 ns and the capture clock at 1.908 and 1.783 ns. Their
slack was 0.084 ns in 2.0 and 0.207 ns in 3.0 (medians), with 118 and 4 of
them under the 0.12 ns margin, on data paths of the same length (0.317 and
0.323 ns). On the extraction the capture less launch of the 68 u_budget
endpoints fell from 0.346 to 0.180 ns, and that of the 25 u_vault
endpoints from 0.385 to 0.244 ns.

The DFI port registers themselves are launched by ``dfi_rddata``, whose
read delays leave the slow corner's hold to the repair at global route.
The 30 of them that 3.0 left without buffers keep 0.99 ns or more at ff,
and at ss on the extraction 0.448 ns (median, worst 0.308 ns).

Every buffer of the capture session, in both releases, sits on a data pin
of u_ctl_regs, a clk_ctl register that takes clk_shift in capture, and is
launched mostly by clk_core registers of u_vault and u_ctl_regs. On the
estimates that the capture session read (4_2_hold_shift), the 48 endpoints
that it buffered in both releases had launch at 1.132 and 1.004 ns and
capture at 1.768 and 1.775 ns, and shorter data paths in 3.0 (0.475 and
0.405 ns). Their median slack went from -0.139 to -0.343 ns. Over all of
each release's capture endpoints the shortfall to the 0.10 ns margin
summed to 11.9 ns on 52 endpoints and 20.1 ns on 59, a ratio of 1.69,
against 1.71 in buffers (122 to 209).

Why they still meet hold
------------------------

On the extraction at ff the 359 endpoints that lost their buffers keep at
least 0.100 ns in func and capture and 0.035 ns in shift, with medians of
0.28, 0.31 and 0.26 ns. In shift 34 of them are under 0.1 ns, 28 of which
are ``config_hold`` paths into u_budget and u_vault. Lines from 3.0's
comparison, where ``ref`` is 2.0 and ``this`` is 3.0 (medians per group in
ns, slack per mode in the order func, shift, capture)::

  class       from     unit                 step               ends mode     ref: skew crpr cells slack less     this: skew crpr slack worst   this worst per mode
  data        register u_datapath           4_1_cts             105 func       0.356 -0.030  0.194  0.222  0.013    0.100 -0.016  0.287  0.164   0.164 0.168 0.164
  data        register u_budget             4_2_hold_shift       68 shift      0.346 -0.012  0.129  0.110 -0.005    0.180 -0.012  0.141  0.038   0.168 0.038 0.168
  data        register u_vault              4_2_hold_shift       25 shift      0.385 -0.012  0.176  0.108 -0.069    0.244 -0.012  0.127  0.035   0.181 0.035 0.686

  endpoint                                                       class       step              mode         ref: launch capture    this: launch capture   this slack per mode
  u_datapath.syndrome_data[28]$_DFF_P_/D                         data        4_1_cts           func          0.8598      1.1921      0.9374      1.0809   0.1636 0.1679 0.1636
  u_budget.line_cost_q[11]$_DFF_P_/D                             data        4_2_hold_shift    shift         1.5588      1.9040      1.5332      1.7413   0.1826 0.0384 0.6884
  u_vault.timeout_value[10]$_DFF_PN0_/D                          data        4_2_hold_shift    shift         1.5189      1.9242      1.5235      1.7758   0.1807 0.0354 0.6865

The worst shift end of 3.0 at sign-off, ``u_vault.base_seq[11]`` from
``config_hold[11]`` (+0.0016 ns), had no buffer in either release. On the
clock report's extraction its slack fell from 0.141 to 0.025 ns. Its skew
fell from 0.353 to 0.243 ns, but its data path shrank from 0.462 to
0.243 ns.

Margins against the measured gap
--------------------------------

We ran the script of ``make estimate-gap`` on r34's ``6_final.odb`` with
r34's sign-off parasitics, three sessions at a time at one thread each
(18 sessions, 29 s), and the step check on ``4_cts.odb`` and
``5_1_grt.odb`` against the same extraction, as in r26. The p99 gap at ff
over endpoints with under 0.5 ns of estimated slack (about 13,800 to
14,500 per mode) against the margins:

=======================  ======  =========  ========  =========  ========
margin                   now     r26 fixed  r26 step  r36 fixed  r36 step
=======================  ======  =========  ========  =========  ========
func, after the tree     0.10    0.075      0.128     0.077      0.127
func, at global route    0.08    0.059      0.105     0.064      0.111
shift, after the tree    0.12    0.097      0.144     0.088      0.129
capture, after the tree  0.10    0.076      0.123     0.078      0.124
=======================  ======  =========  ========  =========  ========

::

  HOLD  ff_n40C_1v95  shift    placement     near       14036    0.018    0.063    0.088    0.136  u_vault.expect_left[13]$_DFFE_PN0P_/D
  HOLD  ff_n40C_1v95  shift    placement     near       13980    0.018    0.075    0.129    0.219  u_budget.line_cost_q[11]$_DFF_P_/D

The first line is the fixed netlist, the second the step check. With the
netlist fixed every margin still covers the gap on 3.0. The step check
exceeds every margin, by 0.009 to 0.031 ns, as it did in r26. On the
endpoints that each step left within 0.1 ns of its margin the gap is as
follows (r26's figures recomputed here from its files):

=======================  ===========  =====  ==========  ===========  =====  ==========
margin                   r26 ends     p99    over        r36 ends     p99    over
=======================  ===========  =====  ==========  ===========  =====  ==========
func, after the tree     523          0.043  0           506          0.047  1 (0.130)
func, at global route    143          0.043  0           207          0.043  0
shift, after the tree    1,499        0.119  14 (0.157)  1,261        0.101  7 (0.184)
capture, after the tree  526          0.048  0           447          0.047  1 (0.130)
=======================  ===========  =====  ==========  ===========  =====  ==========

So the margins still rest on the measured gap at the 99th percentile, in
shift with less room than in r26. The tail beyond the shift margin is one
family. Six of the seven endpoints are ``config_hold`` paths into u_vault.
On such paths the estimates put the clk_ctl launch about 0.08 ns later than
the extraction, the clk_core capture about 0.06 ns later and the data path
0.02 to 0.03 ns longer (medians over the u_budget and u_vault endpoints of
the traces). The seven include four of sign-off's five worst
shift ends (+0.0016 to +0.0136 ns), the worst with a gap of 0.184 ns on an
estimated slack of 0.186 ns. The seventh, ``u_datapath.port_data[132]``
(scan input), is also the one endpoint over the margin in func and capture.
These endpoints meet because their estimated slack exceeded the gap, and
not because the margin covered it.

The ECO's hold rounds repair only what misses (margin -0.0001 ns) on the
flow's own extraction, which uses the clock report's rules. That extraction is
optimistic against sign-off's parasitics. We timed it with the same script
and compared endpoint by endpoint at ff. Over endpoints with under 0.5 ns
of sign-off slack the slack on the flow's extraction is higher by 0.005 ns
(median) and 0.017 to 0.025 ns (p99), and in shift by 0.022 ns (median)
and 0.028 ns (worst) over the 106 endpoints under 0.1 ns. The worst shift
end had +0.025 ns on the flow's extraction against +0.002 ns at sign-off.
No margin covers that gap. No margin was changed.

Not checked
-----------

- The repair inside the tree step (4_1_cts) sees a database that is not
  saved, so its figures come from 4_1_cts itself, after that repair.
- Why the repair at global route buffered the DFI read-data endpoints
  (144 in 2.0, 114 in 3.0) was not traced. The 30 that 3.0 left bare keep
  0.31 ns at ss and 0.99 ns at ff on the extraction. Nor was it traced why
  3.0 buffers 53 channel and framer reset pins at global route that 2.0
  did not.
- The capture session's endpoints of 3.0 end with 0.41 ns of median slack
  on the extraction (2.0, 0.18 ns) and 0.69 ns of hold cells (medians).
  Why they overshoot was not traced.
- The trace times ff, and ss for one pair of runs. The typical corner was
  not timed, and hold at the SRAM pins rests on its typical-only model.
- The comparison matches endpoints by name. One 3.0 endpoint
  (``u_ctl_regs.irq_status[4]``) has no register of that name in 2.0.
- The target was seen to fail on a step database that the build lacks, a
  reference folder without a trace, and a SPEF that does not exist.
