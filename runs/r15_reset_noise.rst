r15: reset nets against their neighbours
========================================

``scripts/reset_noise.tcl`` on r15's final database (fa7e04b), at ss and
ff, once on the layout tool's own extraction (the ``make reset-noise``
default) and once on the sign-off extraction of r15 (``NOISE_SPEF_DIR``).
The repair after the clock tree had warned that net13896 could move by 0.74
of the supply. On the routed layout that net is a 6 um stub from a buf_2 to
a buf_12 that the repair after global routing added, and the 475 um stretch
that it had at the clock tree is now net33279, driven by that buf_12.

=========================  ==============  ==============  ==============  ==============
figure                     own, ss         own, ff         sign-off, ss    sign-off, ff
=========================  ==============  ==============  ==============  ==============
nets (pins)                366 (3,069)     366 (3,069)     366 (3,069)     366 (3,069)
nets over 0.30             1               2               1               4
worst net                  net17972 0.304  net17972 0.337  net32872 0.353  net32872 0.394
net13896                   0.008           0.008           0.010           0.011
net33279                   0.193           0.224           0.213           0.243
=========================  ==============  ==============  ==============  ==============

The nets over the limit on the sign-off extraction at ff are net32872
(0.394), net21713 (0.329), net17972 (0.329) and net33673 (0.305). All four
are long hops of the reset trees (230 to 445 um) whose drivers are already
buf_6 or buf_12, with couplings of 43 to 69 % of their capacitance. No
single neighbour gives more than 0.17. net32872 runs 440 um up the west
corridor beside a directory RAM, where there are no cell rows.

The parasitics of this check match the layout tool's own coupling report
for net32872 (49.48 fF coupled, 20 neighbours). The check failed on bad
inputs:

- a limit of 0.40 passed the sign-off extraction (worst 0.394), and a copy
  of it with net13896's coupling to one neighbour raised to 20 fF failed on
  that net (0.433 at ss, 0.477 at ff);
- a copy with every coupling removed failed with "no coupling capacitance";
- a missing file failed with "no parasitics".

Trial repairs
-------------

These were trials on r15's ``5_4_eco.odb``, routed again incrementally and
judged on the layout tool's own extraction at ff. A split net counts at the worse of its two parts. None is in the flow.

========================================  =========  =========  =========  =========
trial                                     net32872   net21713   net17972   net33673
========================================  =========  =========  =========  =========
none                                      0.315      0.297      0.337      0.294
double spacing on all four                0.362      0.347      0.298      0.188
buf_8 at the middle of each               0.332      0.147      0.235      0.277
buf_8 on three, triple spacing on 32872   0.296      0.147      0.234      0.275
========================================  =========  =========  =========  =========

The buffer at the middle of the net cures the three nets in the centre
channel. The buffer for net32872 was moved 253 um, because the corridor has
no rows, so that net is left with wider spacing alone, which is only 0.004
inside the limit. The last trial routed with no violations. Its timing,
and its figures on the sign-off extraction, were not checked.
