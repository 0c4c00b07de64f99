r35: the DFI output paths of release 3.0
========================================

Release 3.0's DFI output registers lie 0.73 ns below the latest clk_core
sink at ss (r34), and r32's layouts that brought them up failed output
setup. We broke the worst path of each of the 172 registers into its parts
with ``scripts/dfi_output_paths.tcl`` (now ``make dfi-paths``) on r34's
final database and its slow corner extraction from the clock report, at
commit fb97e23 with the script from 43d69ea. The session reads the
functional constraints with their derates, and takes the register's
latest clock arrival at slack 0 as its arrival plus its slack, both
divided by the 1.05 late derate of the clock path. It took 20 s at two
threads. The same session then set every register to size 2 and to size
1 in place, on the same parasitics.

Summary of r34 (min, mean, max over the 172 registers)::

  clock transition at the register                      0.052    0.111    0.206 ns
  clock to output, derated                              0.740    0.974    1.060 ns
  load on the output                                    5.199    9.916   32.047 fF
  of which wire                                         0.985    3.899   25.378 fF
  farthest load from the register                       3.180   12.931  146.660 um
  port buffer, derated                                  0.262    0.279    0.326 ns
  register to pin                                       6.785   13.091   42.045 um
  setup slack                                           0.031    0.122    0.313 ns
  latest clock arrival at slack 0, without derates      2.715    2.837    3.051 ns
  worst: u_datapath.dfi_wrdata\[128\]$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_4, sky130_fd_sc_hd__clkbuf_2, fall edge)
    clock to output 1.019 ns derated, 0.971 without (budget 0.70)
    buffer and wire 0.323 ns derated, 0.308 without (budget 0.35)

Cause
-----

The budget's 0.70 ns is a plain register's figure. The DFI output
registers are reset scan registers, and four things made them slower:

- Size 4 is slower than size 2 at 5 to 12 fF. The Liberty at ss gives
  0.97 ns (fall, 0.19 ns of clock transition, 11 fF) against 0.83 ns at
  size 2. Set in place, size 2 raised the least latest arrival from 2.715
  to 2.846 ns and size 1 to 2.786 ns. Size 1 is fastest on a short net,
  but ``dfi_wrdata[133]`` drove a scan input 147 um away (25 fF of wire)
  and bound it.
- Each register also drives the scan input of the next one in its chain.
  Where the chain left the pin order the load grew to 13 to 32 fF, worth
  up to 0.09 ns.
- The re-balance after routing had made DFI leaves smaller to delay them,
  which left up to 0.21 ns of clock transition at the registers. Each
  0.1 ns costs about 0.04 ns of clock to output.
- The port buffers are what repair left: clkbuf_2, buf_6 and, on the
  estimates after the tree, buf_1 (up to 0.44 ns). The port buffer and
  wire (0.31 ns) were within the budget's 0.35 ns.

The distance from register to pin (7 to 42 um) and the 5 % derate
(0.064 ns) are small.

Fix
---

In the flow of 3.1 (``flow/dfi_outputs.tcl``): loads other than the port
buffer more than 20 um from the register are driven through a buf_1
beside it (after the tree and again before global route), the register
takes size 1 and the port buffer a clkbuf_2, both held from global route,
and buffers that repair put between them are removed. The DFI leaves are
sized in the balance with at most 0.12 ns of clock transition on the
estimates, and the re-balance after routing leaves them alone. The choice
of size 1 with clkbuf_2 over size 2 with buf_6 came from r37g.

Before and after, on each release's final extraction (r37h is the layout
that release 3.1 repeats)::

  figure                                         r34      r37h
  worst clock to output, without derates         0.971    0.728
  worst port buffer and wire                     0.308    0.303
  load on the output, max                        32 fF    9.7 fF
  clock transition at the register, max          0.206    0.128
  least latest clock arrival at slack 0          2.715    2.985
  DFI output registers, routed                   2.62-2.78  2.84-2.89
  worst output setup slack                       +0.031   +0.126

Every DFI output register can now take 2.985 ns, against the aim of
2.95 ns and the plan's 2.98 ns. The paths were not measured at tt or ff,
where their setup is far from binding, nor in shift and capture, where the
DFI outputs are not timed.
