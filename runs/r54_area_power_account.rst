r54: area and power of releases 4.1 and 5.0 by source
=====================================================

Release 5.0 (r53, commit 2259146) has 552,504 um2 of standard cells
against release 4.1's 522,003 um2 (r45, commit f1aa418), and draws 142.2 mW
at grade 1 and 147.0 mW at grade 2 against 138.1 mW. Before any recovery
we need to know where the difference lies, so ``make account`` (at
2f38814) splits every cell of a final database, and its power, by the step
and the cause that put it there. No layout was run. Both builds were only
read, and every output went to our own build folder.

The account starts from the cell count by source (``make cell-sources``),
which gives each cell the database where it first appears, and adds:

- the placement repair by reason and by the span of the net that a cell
  repairs, the span taken at ``3_3_place_gp`` by the same half perimeter
  that the repair's classes use (under 100 um, 100 to 500 um, 500 um and
  longer);
- the reason from the name: ``load_slew`` and ``wire`` for slew (the repair
  sets no wire length limit, so a wire repeater serves the slew of a long
  wire), ``max_cap`` for load, ``fanout`` for fanout, and ``rebuffer``,
  ``split`` and ``remap`` for setup. The 3_4 log reports only slew and
  capacitance violations, and the buffers that its passes inserted must
  equal the databases' count (7,802 in 5.0, 8,136 in 4.1);
- each tree, clk_core, clk_nand, clk_ctl, clk_shift and ``scan_en``, by
  role. A cell belongs to a tree when the tree's pin drives it through
  buffers, inverters, delay cells and the clock input of clock gates. The
  controllers' AND-OR cells and clk_ctl's mux belong to their own domain.
  From the clock tree step on, the name gives the role: the tree scripts'
  root, repeater, spine, trunk, input, output and read buffers and the
  clock pin's buffer are trunk and runs, ``clk_balance``,
  ``clk_rebalance`` and ``*_match_*`` are balance padding, copies of clock
  gates and AND-OR cells are gates, ``*_leaf_*`` are leaves, and repair
  names are the tree's own repair;
- hold buffers by session, repair after the tree off the trees, the
  global-route repair, each ECO round, spares, port buffers, antenna
  cells, ties, taps and the rest in rows of their own, and fill apart;
- each row's power from the sign-off's own per-instance table
  (``power/instances.tsv`` of each configuration's sign-off folder), on
  each grade's workload at ss_100C_1v60. The macros add their Liberty rows
  and the 8 mW each that the limits configure.

The run fails on a cell that fits no row, a repair name without a reason,
a missing database, log or power table, an instance missing from the table
or a master that differs from it, and on sums that do not match. The rows
give the final standard-cell area exactly, in database units, and the
power total must equal the sign-off's ``power_mw`` within 0.01 mW. Both
releases met both checks (138.103, 142.169 and 147.002 mW). The trees'
rows with the synthesized clock gates give exactly the sign-off's own clock
power (18.212 and 21.956 mW), and the registers its sequential power.

Commands, at 2f38814, each in about 20 s with four dumps of one thread at
a time::

  make account ACCOUNT=$PWD/build/vault_engine/account_r45 \
    ACCOUNT_RESULTS=/var/cache/dnvc/rel41b_build/vault_engine/layout/results/sky130hd/vault_engine/base \
    ACCOUNT_LOGS=/var/cache/dnvc/rel41b_build/vault_engine/layout/logs/sky130hd/vault_engine/base \
    ACCOUNT_SIGNOFF=/var/cache/dnvc/rel41b_build/signoff ACCOUNT_POWER=1 \
    ACCOUNT_RUN="release 4.1 (r45, f1aa418)" \
    CELL_STAGES="2_1_floorplan 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
      4_2_hold_shift 4_3_hold_capture 5_1_grt 5_2_route 5_3_fillcell 5_4_eco_clock_slew 5_4_eco_clock \
      5_4_eco_clock_again 5_4_eco_func 5_4_eco_slew 5_4_eco_slew_again 5_4_eco_shift 5_4_eco_capture \
      5_4_eco_slew_last 6_final"
  make account ACCOUNT=$PWD/build/vault_engine/account_r53 \
    ACCOUNT_RESULTS=/var/cache/dnvc/rel53_build/vault_engine/layout/results/sky130hd/vault_engine/base \
    ACCOUNT_LOGS=/var/cache/dnvc/rel53_build/vault_engine/layout/logs/sky130hd/vault_engine/base \
    ACCOUNT_SIGNOFF=/var/cache/dnvc/rel53_build/signoff ACCOUNT_RUN="release 5.0 (r53, 2259146)" \
    ACCOUNT_AGAINST=$PWD/build/vault_engine/account_r45/account.json

Release 4.1 has no contacts round, so its stage list is the default one
without ``5_4_eco_contacts``. With the default list the account stops at
once::

  FAIL database 5_4_eco_contacts.odb is missing in /var/cache/dnvc/rel41b_build/vault_engine/layout/results/sky130hd/vault_engine/base

Summary
-------

Area in um2 and power in mW by group, 4.1 at grade 1 and 5.0 at both
grades. Repair buffers are the placement repair, the repair at the clock
tree step and on the trees, the global-route repair, hold buffers and the
ECO rounds' repair. The synthesized clock gates and controller cells count
with the trees, and the scan lockup latch with the registers. The macro
figures are estimates, since the SRAMs have a typical view only and 64 of
their 97.4 mW is the configured 8 mW a macro.

===========================================  ===============  ===============  ==========  =================  =================  =========  =================  =========
group                                        release 4.1 um2  release 5.0 um2  change um2  release 4.1 g1 mW  release 5.0 g1 mW  change mW  release 5.0 g2 mW  change mW
===========================================  ===============  ===============  ==========  =================  =================  =========  =================  =========
clock trees                                         46,783.6         53,537.6    +6,754.0             18.212             21.956     +3.744             23.199     +4.987
registers                                          192,090.5        208,164.6   +16,074.1             10.322             11.611     +1.289             13.091     +2.769
logic                                              150,682.0        153,991.4    +3,309.4              4.260              4.224     -0.036              4.794     +0.534
repair buffers                                      78,371.4         78,530.3      +158.9              7.945              7.012     -0.933              8.528     +0.583
  placement                                         63,507.2         59,169.2    -4,338.0              6.919              5.829     -1.090              7.125     +0.206
  clock tree step and trees                          5,230.0          6,637.6    +1,407.6              0.283              0.400     +0.117              0.468     +0.185
  global route                                       3,078.0          3,716.1      +638.1              0.418              0.461     +0.043              0.577     +0.159
  hold                                               4,722.0          6,551.3    +1,829.3              0.197              0.148     -0.049              0.159     -0.038
  ECO                                                1,834.3          2,456.1      +621.8              0.129              0.174     +0.045              0.199     +0.070
macros                                                                                                97.364             97.366     +0.002             97.390     +0.026
taps and fill                                    2,820,015.9      2,789,515.4   -30,500.5              0.000              0.000     +0.000              0.000     +0.000
synthesized cells resized, swapped, removed         54,075.6         58,279.6    +4,204.0
standard cells without taps and fill               522,003.1        552,503.6   +30,500.5             40.739             44.803     +4.064             49.612     +8.873
total                                            3,342,019.0      3,342,019.0        +0.0            138.103            142.169     +4.066            147.002     +8.899
sign-off power_mw                                                                                    138.103            142.169     +4.066            147.002     +8.899
===========================================  ===============  ===============  ==========  =================  =================  =========  =================  =========

Where the 30,500 um2 went
-------------------------

- **Synthesis, 24,768 um2.** The RTL of grade 2 synthesizes to 20,249 um2
  more (720 more registers with 16,059 um2, 3,965 um2 of logic and 225 um2
  of clock gates), and the scan swap of those registers adds 4,518 um2.
  This part is the release's own function.
- **Clock trees, 6,529 um2 of added cells.** clk_core's gates grew by
  2,908 um2 (609 gate copies against 445), its trunk and runs by 1,026
  um2 (80 run roots and 136 repeaters against 60 and 88, since r47 gives
  each far trunk a run of its own), its leaves by 486 um2 (1,008 against
  822) and its balance padding by 440 um2 (886 cells against 707). A count
  over the final dumps, not part of the account, gives 7,454 registers on
  clk_core's leaves against 7,269, so the leaves hold fewer each (7.4
  against 8.8). Most of the new leaves are in the framers, whose gated
  registers take 539 leaves against 410, for 3,172 registers against
  3,281. clk_nand grew by 1,707 um2 with its read-stage trunk and, by the
  same count, 536 more registers.
- **Repair, 159 um2 in all.** The placement repair fell by 4,338 um2,
  mostly on slew of nets under 100 um (-1,824) and of 500 um and longer
  (-2,514). The repair at the clock tree step and on the trees grew by
  1,408 um2 (1,266 of it slew repair off the trees), the global-route
  repair by 638, the ECO's func round by 622 and the hold buffers by
  1,829. Of the hold buffers, the ECO's shift round added 1,142 um2 more,
  the shift session 498, the tree step 311, the capture session 292 and
  the ECO's capture round 204, while global route took 449 and the ECO's
  func round 169 less.
- **The rest, -955 um2.** Fewer antenna cells (-467), synthesized cells
  resized less (-392 against 4.1's 3,447 um2 of resizes), fewer port
  buffers (-114) and floorplan repair cells (-65), and fewer removals
  (+78).

Beyond the synthesized cells, then, 5.0 added 10,251 um2, of which the
scan swap and the trees make 11,047 and repair only 159. The README's
Release 5.0 section reads that rest as repair and hold buffering on grade
2's constraints, which the account does not bear out. Of the causes that
the architecture plan names first (Area and power recovery, release 5.1),
the clk_core balance padding is 4,587 um2 and 2.03 mW (+440 um2 over
4.1), and the resizes of synthesized cells come to 3,056 um2, less than
in 4.1.

Where the power went
--------------------

At grade 1, 5.0 draws 4.07 mW more. The clock trees take 3.74 mW of it,
2.11 of which is clk_core's trunk and runs (10.36 against 8.24 mW on 13 %
more cells). These buffers drive the wide run wires across the die, and
r47's rule adds 20 such runs. The registers take 1.29 mW. The repair
buffers draw 0.93 mW less, with the smaller placement repair.

Grade 2 draws 4.83 mW more than grade 1 on the same layout, from clk_nand
at 133 MHz and grade 2's workload: registers 1.48, trees 1.24 (clk_nand's
leaves 0.48 and trunk 0.40), logic 0.57, repair buffers 1.52 and macros
0.02 mW. The placement repair alone rises by 1.30 mW, from 5.83 to 7.13
mW, which suggests that a good share of its buffers sit on clk_nand nets
and the channel paths. They are the first place to look for repair that
grade 2 drove.

Full account
------------

Each row of both accounts, with the change. Rows of changed synthesized
cells give the cells changed, which the sums leave out, and carry no
power, since a resized cell's power counts in its synthesized row at its
final size. Power columns are at grade 1 for 4.1 and at each grade for
5.0, each change against 4.1's grade 1.

============================================  ================================================  =================  ===============  =================  ===============  ==========  =================  =================  =========  =================  =========
section                                       row                                               release 4.1 cells  release 4.1 um2  release 5.0 cells  release 5.0 um2  change um2  release 4.1 g1 mW  release 5.0 g1 mW  change mW  release 5.0 g2 mW  change mW
============================================  ================================================  =================  ===============  =================  ===============  ==========  =================  =================  =========  =================  =========
synthesis                                     registers, as synthesized                                     8,722        192,090.5              9,442        208,149.6   +16,059.2             10.322             11.609     +1.288             13.090     +2.768
\                                             clock gates and controller cells, as synthesized                192          3,575.9                204          3,801.1      +225.2              0.413              0.437     +0.024              0.483     +0.070
\                                             logic, as synthesized                                        21,155        134,215.0             21,475        138,180.0    +3,965.1              3.145              3.337     +0.192              3.816     +0.671
\                                             resized in 2_1_floorplan                                      1,237            503.0                992            895.9      +392.9
\                                             removed in 2_1_floorplan                                        -87           -719.4                -89           -630.6       +88.8
\                                             scan swap (2_floorplan)                                       8,530         53,606.4              9,250         58,124.5    +4,518.1
\                                             resized in 2_floorplan                                          176          1,101.1                176          1,101.1        +0.0
\                                             removed in 3_3_place_gp                                        -167         -2,237.1               -169         -2,269.7       -32.5
\                                             resized in 3_4_place_resized                                  1,188            389.1              1,072           -439.2      -828.3
\                                             resized in 4_1_cts                                              196            583.1                217            525.5       -57.6
\                                             resized in 5_1_grt                                              115            234.0                 78             10.0      -224.0
\                                             removed in 5_1_grt                                               -4            -21.3                  0              0.0       +21.3
\                                             resized in 5_4_eco_func                                         252            629.4                302            958.4      +329.1
\                                             resized in 5_4_eco_slew                                           4              7.5                 14              3.8        -3.8
placement repair (3_4_place_resized)          slew, nets under 100 um                                       1,315          6,687.7              1,017          4,863.4    -1,824.2              0.688              0.397     -0.291              0.441     -0.248
\                                             slew, nets of 100 to 500 um                                   2,354         14,422.6              2,418         14,485.1       +62.6              1.492              1.645     +0.154              1.880     +0.389
\                                             slew, nets of 500 um and longer                               4,204         40,841.7              4,083         38,328.0    -2,513.7              3.964              3.048     -0.916              3.850     -0.114
\                                             load, nets of 100 to 500 um                                      60            440.4                 51            386.6       -53.8              0.263              0.246     -0.017              0.318     +0.054
\                                             load, nets of 500 um and longer                                 155          1,114.8                164          1,106.1        -8.8              0.512              0.493     -0.019              0.636     +0.124
clk_core tree                                 trunk and runs                                                  305          7,632.3                346          8,658.3    +1,026.0              8.244             10.358     +2.114             10.358     +2.114
\                                             balance padding                                                 707          4,146.5                886          4,586.9      +440.4              1.859              2.025     +0.166              2.027     +0.168
\                                             gates                                                           445          9,286.4                609         12,194.2    +2,907.8              1.057              1.405     +0.348              1.451     +0.394
\                                             leaves                                                          822         15,667.5              1,008         16,153.0      +485.5              4.123              4.363     +0.239              4.549     +0.425
clk_nand tree                                 trunk and runs                                                   31            775.7                 35            875.8      +100.1              0.888              1.190     +0.302              1.587     +0.698
\                                             balance padding                                                  13             81.3                 18             96.3       +15.0              0.050              0.067     +0.018              0.090     +0.040
\                                             gates                                                            40            855.8                 66          1,396.3      +540.5              0.124              0.195     +0.070              0.257     +0.133
\                                             leaves                                                          100          2,150.8                149          3,201.8    +1,051.0              0.996              1.478     +0.482              1.959     +0.963
clk_ctl tree                                  trunk and runs                                                   18            450.4                 18            450.4        +0.0              0.248              0.228     -0.020              0.228     -0.020
\                                             balance padding                                                  36            256.5                 38            256.5        +0.0              0.049              0.048     +0.000              0.048     +0.000
\                                             gates                                                            28            559.3                 20            412.9      -146.4              0.023              0.017     -0.007              0.017     -0.007
\                                             leaves                                                           60          1,033.5                 53            999.7       -33.8              0.137              0.145     +0.008              0.145     +0.008
clk_shift tree                                trunk and runs                                                    9            232.7                 11            240.2        +7.5              0.000              0.000     +0.000              0.000     +0.000
\                                             balance padding                                                   4             46.3                  3             41.3        -5.0              0.000              0.000     +0.000              0.000     +0.000
\                                             leaves                                                            1             32.5                  2             40.0        +7.5              0.000              0.000     +0.000              0.000     +0.000
scan_en tree                                  trunk and runs                                                    0              0.0                  8            132.6      +132.6              0.000              0.000     +0.000              0.000     +0.000
\                                             tree's own repair                                                98            688.2                120            837.1      +148.9              0.001              0.001     +0.000              0.001     +0.000
repair at the clock tree step, off the trees  slew                                                            650          4,526.8                742          5,793.1    +1,266.2              0.282              0.398     +0.117              0.467     +0.185
\                                             load                                                              4             15.0                  2              7.5        -7.5              0.000              0.000     +0.000              0.000     +0.000
global-route repair (5_1_grt)                 slew                                                            391          2,877.8                562          3,708.6      +830.8              0.358              0.461     +0.102              0.576     +0.218
\                                             setup                                                            25            200.2                  0              0.0      -200.2              0.059              0.000     -0.059              0.000     -0.059
\                                             load                                                              0              0.0                  2              7.5        +7.5              0.000              0.000     +0.000              0.000     +0.000
hold buffers                                  clock tree step                                                  20            111.4                 66            422.9      +311.5              0.005              0.001     -0.004              0.001     -0.004
\                                             shift session                                                    40            237.7                130            735.7      +498.0              0.007              0.022     +0.016              0.028     +0.021
\                                             capture session                                                 213          2,003.2                257          2,294.7      +291.5              0.001              0.001     +0.000              0.001     +0.000
\                                             global route                                                    278          1,376.3                229            927.1      -449.2              0.136              0.073     -0.063              0.073     -0.063
\                                             ECO round func                                                  110            419.2                 66            250.2      -168.9              0.042              0.022     -0.020              0.022     -0.020
\                                             ECO round shift                                                 107            407.9                387          1,550.2    +1,142.3              0.006              0.028     +0.022              0.033     +0.027
\                                             ECO round capture                                                26            166.4                 61            370.4      +203.9              0.000              0.000     +0.000              0.000     +0.000
ECO rounds                                    ECO round func, slew                                            283          1,666.6                433          2,288.4      +621.8              0.111              0.165     +0.054              0.188     +0.077
\                                             ECO round slew, slew                                             32            167.7                 37            167.7        +0.0              0.018              0.009     -0.009              0.011     -0.007
spares and port buffers                       spares                                                          294          2,627.5                294          2,627.5        +0.0              0.001              0.001     +0.000              0.001     +0.000
\                                             port buffers, placer                                            594          5,187.5                595          5,101.1       -86.3              0.738              0.531     -0.207              0.619     -0.119
\                                             port buffers, own                                                17            451.7                 16            424.2       -27.5              0.000              0.000     +0.000              0.000     +0.000
other cells                                   ties                                                             70            262.8                 69            259.0        -3.8              0.000              0.000     +0.000              0.000     +0.000
\                                             DFI read delays                                                 435          3,987.6                435          3,991.3        +3.8              0.325              0.324     +0.000              0.324     -0.001
\                                             DFI output load buffers                                           8             33.8                  5             23.8       -10.0              0.000              0.000     +0.000              0.000     +0.000
\                                             scan lockup latches                                               0              0.0                  1             15.0       +15.0              0.000              0.002     +0.002              0.002     +0.002
\                                             antenna diodes                                                  364            910.9                246            615.6      -295.3              0.000              0.000     +0.000              0.000     +0.000
\                                             antenna repeaters                                                87            608.1                 96            800.8      +192.7              0.023              0.008     -0.015              0.010     -0.013
\                                             antenna loads                                                   145            544.3                 48            180.2      -364.1              0.008              0.002     -0.005              0.003     -0.005
\                                             taps                                                         45,042         56,356.6             45,042         56,356.6        +0.0              0.000              0.000     +0.000              0.000     +0.000
\                                             floorplan repair, setup                                         245          1,853.0                229          1,788.0       -65.1              0.021              0.020     -0.001              0.021     +0.000
fill                                          fill, 5_3_fillcell                                          359,211      2,751,948.1            355,459      2,719,335.6   -32,612.5              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_clock_slew                                        334          1,948.1                320          1,739.2      -209.0              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_clock                                               2              3.8                  6             38.8       +35.0              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_func                                            1,431          7,204.4              1,648          8,082.8      +878.3              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_slew                                               91            519.2                 90            385.4      -133.9              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_shift                                             270          1,853.0                566          3,389.5    +1,536.5              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_capture                                            17             65.1                 43            187.7      +122.6              0.000              0.000     +0.000              0.000     +0.000
\                                             fill, 5_4_eco_slew_last                                          13            117.6                  0              0.0      -117.6              0.000              0.000     +0.000              0.000     +0.000
============================================  ================================================  =================  ===============  =================  ===============  ==========  =================  =================  =========  =================  =========

786 cells of 5.0's placement repair (5,105 um2) and 710 of 4.1's lie on
what becomes the ``scan_en`` tree. They count with the placement repair,
since the tree rows start at the clock tree step. The span rows count the
net that a cell repairs, while the log counts by pass. The two agree
closely (5.0: 1,017, 2,469 and 4,247 final cells by span against 1,137,
2,431 and 4,234 inserted by pass) and differ where a pass buffers a net
that an earlier pass made.

Test
----

``make test-account`` at 2f38814 on r53's build (with ``ACCOUNT_RESULTS``,
``ACCOUNT_LOGS`` and ``ACCOUNT_SIGNOFF`` as above) passed. The account
passed on the build as it stands and failed, as it must, in three cases::

  without_hold_sessions:
    FAIL the stage list lacks the hold sessions: 4_2_hold_shift and 4_3_hold_capture, or 4_cts
  power_row_missing:
    FAIL instance clk_core_leaf_0 of the final database has no row in .../account_test/power_row_missing/signoff/power/instances.tsv
  leaf_renamed:
    FAIL clk_core_twig_0 (sky130_fd_sc_hd__clkbuf_4), first in 4_1_cts, lies on the clk_core tree and fits no role

With ``ACCOUNT_POWER=`` the account gave the area alone and said "Power
not asked for". Pointed at our own build folder, which holds no sign-off
run, it failed with ``FAIL no sign-off power table or report in
.../signoff/vault_engine`` for both grades. ``make test-cell-sources`` on
r53's build still passed after the count was split into functions, and
the count's table of both builds is unchanged.

Not done
--------

- The account does not split repair or hold buffers by clock domain or
  by path, so the share of repair that grade 2's clk_nand paths and
  crossings drove is inferred from the power rise above, not counted. A
  hold trace (``make hold-trace``) of the shift-mode buffers, which grew
  most, was not run.
- Power is sign-off's, on one workload at ss_100C_1v60. We ran no power
  check of our own and did not run sign-off. Macro power is an estimate.
- The 4.1 account read the macros' configured power and the repair
  classes from this commit. Both are the same at f1aa418.
- The framer leaf counts come from a one-off count over the dumps, not
  from ``make account``.
