r01: first full synthesis
=========================

Synthesis of the full RTL at the slow corner (ss_100C_1v60, SRAM typical view
last), before scan, on the working tree after commit c0ee15a.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
   * - logic
     - 21,567
     - 137,737
   * - flops
     - 9,245
     - 202,454
   * - clock gates
     - 196
     - 3,679
   * - standard cells in all
     - 31,008
     - 343,870
   * - SRAM macros
     - 8
     - 2,276,308

The count is 14 % under the planned 36,000. NUM_CHANNELS stays at 4: it is the
only value from 3 to 6 that keeps the scan capacity rule and the eight-SRAM
floorplan, and the function is neither padded nor cut to reach a size. The
specification's size plan was corrected to the measured count.

The flops split by domain as 7,247 on clk_core (13 chains), 1,512 on
clk_nand (3) and 472 on clk_ctl (1): 17 chains against 16. Most of the
clk_nand flops were the receive FIFOs (8 words x 33 bits x 4 channels). The
receive FIFOs went to four words (eaf0f4b), which brings clk_nand to about
1,000 flops and two chains. Restore has no throughput target, and receive
ready keeps three words of margin.
