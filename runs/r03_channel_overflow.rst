r03: global routing overflow on the planned floorplan
=====================================================

Global routing of the placed block on the planned floorplan, working tree
after commit 0554b77.

The route overflowed on 43 to 47 % of the die, with or without the layer
adjustments. The SRAM abstracts obstruct 97 to 99 % of met1 to met4 over each
macro, and met5 carries only the grid, so every signal runs in the centre
channel, the row gaps and the corridors. On the worst edges demand was 1.14
times the supply vertically in the channel and 1.9 times horizontally in the
gaps, where the 128-bit buses and the staging banks meet the SRAM pins. A
320 um channel still overflowed.

Fix: the centre channel went to 450 um, the gaps to 122 um (149 um below row
3) and the corridors to 25.3 um, on a die of 1,867 x 2,312 um. Global routing
then had no overflow against the raw capacity and detailed routing was clean
(r04). The starting utilization falls to 21.6 % against the 45 % target, and
the outline ratio to 1.24. These misses stand in signoff/pending under
``floorplan/``; the design review table has the finding.
