====
Runs
====

Every run that decided something is listed here, failed ones too, with a
short record beside this table. A run on a working tree between two commits
names both. Slacks are at ss_100C_1v60 (hold at ff_n40C_1v95) in ns; cell
area excludes macros, taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 9 9 9 11 8 13

   * - run
     - source
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - after c0ee15a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 343,870
   * - r02
     - after c0ee15a
     - placement
     - +0.63
     - 0
     - not run
     - not run
     - n/a
     - 497,721
   * - r03
     - after 0554b77
     - global route
     - n/a
     - n/a
     - n/a
     - 43-47 % of the die
     - n/a
     - about 500,000
   * - r04
     - after 48b2e4c
     - sign-off (partial)
     - -2.50
     - -14.0 (func)
     - -0.75
     - none
     - 0
     - 572,000
   * - r05
     - fbd7a57
     - full sign-off
     - -2.50
     - -14.0 (func)
     - -0.75
     - none
     - 0
     - 572,000
   * - r06
     - 646b7a9
     - full sign-off
     - -3.55
     - -41.7 (func)
     - -0.98
     - none
     - 0
     - 575,449

Records: ``r01_first_synthesis.rst``, ``r02_trial_placement.rst``,
``r03_channel_overflow.rst``, ``r04_first_route.rst``,
``r05_first_signoff.rst``, ``r06_signoff_after_fixes.rst``.
``signoff.csv`` holds the main figures of r06 for sign-off's record check.
