r60: layouts of release 5.2
===========================

Release 5.2 repairs the reset recovery, the clear, STATUS after a clk_ctl
reset, grade 2's rate and three reset crossings in the RTL, and holds the
SRAM address and mask pins to 0.5 ns in the layout's SRAM view (r59). The
RTL changes the channel port, vault control, the register file, the tracker,
the walker and the sequencer, so the block was laid out again from
synthesis. All three layouts ran at eight threads in one build folder, each
from the stage that its change touched, and were judged by ``signoff run
--only slack,electrical,power`` at both grades (with ``equiv`` and ``rtl``
at grade 1 on the second and third).

Synthesis: 351,176 um2 (31,236 cells) against release 5.1's 350,131 um2
(31,121 cells).

A: the repaired RTL
-------------------

The workload failed on the final netlist at both grades, in sign-off's
activity run and in a four-state run with unit delays::

  BENCH FAIL at 151027.9 ns: page 00004003 word 3 is eaef5cb3, expected eae75cb3
  BENCH FAIL at 151027.9 ns: page 0000400b word 1 is 00034ab0, expected 000b4ab0

Bit 19 of channel 3's words was wrong, and the synthesized netlist passed.
The net ``g_channel[3].u_channel.tx_read_word[19]``, which feeds the three
output buffer entries and the port ``scan_out[14]``, was driven from
``g_channel[1].u_channel.tx_high_taken`` from the tree step on. The scan
reorder had taken the repeaters on the scan_out path as the chain's tap
and connected the new last register of chain 14 to them, though they also
carried the read word to logic. The reorder now moves such a port alone.
Sign-off also read setup -0.121 ns at ss in func and capture on the same
path class as B.

B: scan reorder mended
----------------------

``equiv`` and ``rtl`` passed and the workload passed on the final netlist
at both grades, but sign-off failed three items that the ECO's own figures
had passed::

  fail setup/func/ss_100C_1v60: -0.093245 ns, g_channel[0].u_channel.u_rx_fifo.fetch_pointer[1]$_DFFE_PN0P_/Q
       to g_channel[0].u_channel.rx_word_held[12]$_DFF_PN0_/D; 3 of 20372 endpoints miss
  fail hold/capture/ff_n40C_1v95: -0.017183 ns, u_ctl_regs.report_flags[0]$_DFFE_PN0P_/Q to u_ctl_regs.taken_flags[0]$_DFFE_PN0P_/D
  fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew102086/A 1.542 ns, load_slew102084/X 1.535 ns
  fail capacitance/func/ss_100C_1v60: load_slew102084/X 202.6 fF (at most 198.7)

``load_slew102084`` is a ``buf_2`` on channel 0's inbound write pointer
bit 2, a net that crosses the die. The ECO's extraction gave that net
0.156 pF of wire and sign-off's 0.201 pF. An extraction of the final DEF by
OpenROAD with the same rules file reproduced sign-off's 0.201 pF. Over the
17,697 nets above 10 fF, OpenROAD's reading is 5 % below the layout tool's
at the median, but up to 47 % above it on some nets, so the ECO's 80 %
slew threshold and its setup guard did not cover them.

Fix: three late rounds (func, shift, capture) after the last slew round,
whose extraction and the stage's figures after it are OpenROAD's, from a
DEF of the round's input.

C: late rounds
--------------

The late func round read setup -0.088 ns and 98 pins over the ECO's
1.2 ns slew threshold on the open extraction. It upsized 37 drivers and
repaired setup and hold, and the late shift and capture rounds repaired
hold. The ECO's figures after the stage: setup +0.069 ns at ss, hold
+0.098 ns at ff, no slew or load over its limits.

=================================  ================  ================  =================
sign-off figure                    A                 B                 C
=================================  ================  ================  =================
setup at ss, grade 1 / grade 2     -0.121 / -0.121   -0.093 / -0.093   +0.197 / +0.057
hold (ns)                          >= 0              -0.017            +0.098
slew and load items                pass              6 fail            pass
workload on the final netlist      fails (bit 19)    passes            passes
power, grade 1 / grade 2 (mW)      not read          not read          141.54 / 146.23
=================================  ================  ================  =================

Layout C gave the clock report's clk_core at 2.682 to 3.210 ns with skew
0.528 ns at ss (release 5.1: 2.701 to 3.264 and 0.563), only the insertion
over its 3.0 ns target, and ``make sram-pin-slew`` 0.370 ns at worst. Its
grade 2 setup end is ``ch_rx_valid[1]`` into ``rx_beat_data[15]`` (3.0 ns
input budget), at +0.057 ns. The release run, r61, is this layout built
again from a clean clone.
