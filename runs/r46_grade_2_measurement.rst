r46: speed grade 2 measured on release 4.1
===========================================

Grade 2 runs ``clk_nand`` at 7.5 ns and keeps the other clocks. It was
measured, not released, on release 4.1's RTL and layout with grade 2's own
configuration (``signoff/vault_engine_sg2.toml``, its design description
and its test-mode entries):

- ``signoff run signoff/vault_engine_sg2.toml --only design,bench`` on
  the release commit f1aa418 (``make grade2-bench``), the twelve runs with
  ``+nand_period_ns=7.5``;
- ``signoff run signoff/vault_engine_sg2.toml --only timing`` on the
  release run's routed database (``make grade2-timing`` after r45), whose
  final DEF is r43's and r44's to the byte;
- the setup and hold of each path class at ss and ff in func and capture,
  from the timer on the same database with the clock report's own
  extraction (its worst path reads 0.07 ns worse than sign-off's).

Throughput
----------

The workload gives 1,055.7 MB/s, 263.9 MB/s per channel against 263.5
MB/s. Every channel sends pages 2 to 16 back to back with no idle beat.
Only the first page of each channel waits for its first DRAM lines, 33, 40,
51 and 58 beats on channels 0 to 3, outside the steady state. So neither
the DRAM side, the staging banks, the transmit FIFO nor the page turn
holds the stream back at 7.5 ns.

Bench
-----

Nine of the twelve runs pass. ``clear``, ``resets`` and ``nand_resets``
fail one check of the interface's reset rule, that a port keeps its ready
low while the logic behind it is in reset::

  run/test=clear: BENCH FAIL at 320801.1 ns: ch_rx_ready 1111 for the
  clk_nand edge at 320806.305 ns, before the clk_core reset ends at
  320806.313 ns
  run/test=resets: BENCH FAIL at 11486.1 ns: ch_rx_ready 1111 for the
  clk_nand edge at 11491.305 ns, before the clk_core reset ends at
  11494.046 ns
  run/test=nand_resets: BENCH FAIL at 845666.1 ns: ch_rx_ready 1111 for
  the clk_nand edge at 845671.305 ns, before the clk_core reset ends at
  845673.191 ns

After ``rst_core_n`` rises, a channel's clk_nand half leaves reset through
its own two-flop synchronizer and raises ``ch_rx_ready`` one edge later,
more than three clk_nand periods after the rise. At 10 ns that is later
than the core reset's end (at most 26.7 ns); at 7.5 ns it can come from
22.5 ns, up to 2.7 ns before it. Which run meets the window depends on the
drawn clk_nand phase: in the four-state simulator ``marks``, ``stalls``,
``regs``, ``resets`` and ``truncated_reset`` fail the same check at commit
1130a92, and at that commit ``nand_resets`` passed in sign-off's build,
before its restore case moved its later resets. This is a design
shortfall at grade 2: one more synchronizer stage, or the ready held by the
core side's reset, would cure it.

Timing
------

Sign-off's timing group at grade 2::

  FAIL  slack        64 of 66 items passed
    fail setup/func/ss_100C_1v60: -1.427 ns (at least 0),
    g_channel[1].u_channel.u_rx_fifo.g_word[1].word_data[16]$_DFF_P_/Q to
    g_channel[1].u_framer.crc[28]$_DFFE_PN1P_/D; 161 of 18702 endpoints
    miss, by 62.54 ns in all
    fail setup/capture/ss_100C_1v60: the same path
  PASS  electrical, corners, parasitics, clocks, sdc, constrained, exceptions
  figures: setup_slack_ns=-1.427 hold_slack_ns=0.10158

Hold passes in every mode and corner (+0.102 ns at ff). Every setup miss is
at ss. By class, worst slack, failing endpoints and their sum (ns):

=================================  ======================  =========================
class                              ss, func and capture    ff, func and capture
=================================  ======================  =========================
clk_nand internal                  -0.863, 38, -10.6       +4.66, +2.32 in capture
crossing clk_core to clk_nand      -0.847, 1, -0.85        +4.88
crossing clk_nand to clk_core      -1.495, 121, -55.7      +4.73
``ch_*`` inputs (3.0 ns)           -0.501, 4, -1.58        +2.71
``ch_*`` outputs (3.0 ns)          +1.887                  +3.50
hold, every class                  +0.35 or more           +0.105 or more
=================================  ======================  =========================

In capture the clk_nand internal class is the two capture pulses at 7.5 ns,
with the same worst path. The worst path of each failing class:

- **clk_nand to clk_core crossing, -1.43 ns (sign-off).** The inbound FIFO's
  word (``g_channel[1].u_channel.u_rx_fifo.g_word[1].word_data[16]``)
  through the read mux and three repeaters across the
  die (0.5 to 0.6 ns each) into the framer's CRC, whose XOR tree takes
  another 4.3 ns in the same clk_core cycle, to ``u_framer.crc[28]``: 8.29
  ns against 7.5 ns less 0.64 ns of setup. It needs 1.43 ns, which a
  register between the FIFO word and the CRC would give.
- **clk_nand internal, -0.86 ns.** ``g_channel[2].u_channel.rx_low_valid``
  (fanout 17) through the receive page count's adder (a full adder and a
  majority cell, 1.9 ns) and an or3 of 1.4 ns to ``ch_rx_ready``: 7.77 ns
  of data against 6.91. It needs 0.86 ns.
- **clk_core to clk_nand crossing, -0.85 ns.** The outbound FIFO's word
  (``g_channel[2].u_channel.u_tx_fifo.g_word[5].word_data[19]``), through
  the read mux and 14 buffers across the die, to ``tx_high_half[3]`` by the
  south pins: 7.58 ns against 6.73. It needs 0.85 ns, the storage nearer
  its reader or a faster mux.
- **``ch_tx_ready[0]`` input, -0.50 ns.** Arriving 3.0 ns after the mean
  clock, it passes the fetch pointer's increment (3.65 ns of logic and
  rebuffers) to ``u_tx_fifo.fetch_pointer[3]``. It needs 0.50 ns.

In shift the clk_nand controller's enable latch borrows 0.13 ns at ss from
``u_nand_clock.pulse_enable`` (slack 0 after the borrow); grade 1 meets
it with 1.04 ns to spare.

What this means for the plan
----------------------------

The vault's rate at grade 2 is there with 0.4 MB/s per channel to spare.
Closing grade 2 needs the crossings' 1.5 ns and the receive side's 0.9 ns
at ss, the channel inputs' 0.5 ns, and the reset shortfall fixed in the
RTL. The clk_core figures are grade 1's and unchanged.
