r59: slew at the SRAM address and mask pins
===========================================

The SRAM view limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, which
sign-off waives, and release 5.1 raised the design-wide sign-off limit from
0.75 to 1.5 ns. Nothing read these pins against the 0.6 ns that the
specification gave for them after the recovery round, so we wrote
``make sram-pin-slew`` and ran it on release 5.1's layout.

The layout was rebuilt from commit c2db11e with ``make signoff THREADS=8``
(36 minutes). It reproduces r58: setup +0.23211 ns, hold +0.029417 ns,
141.29 and 145.95 mW, and sign-off's record check passed at both grades
(SIGNOFF OPEN, 29 passed, open: mutants).

::

  mode       pins  timed   tied  worst_ns  worst_pin                          result
  func        176    144     32     0.757  u_directory_3.u_macro/addr1[6]     FAIL (16 pins)
  shift       176    144     32     0.757  u_directory_3.u_macro/addr1[6]     FAIL (16 pins)
  capture     176    144     32     0.757  u_directory_3.u_macro/addr1[6]     FAIL (16 pins)
  limit: 0.600 ns at ss_100C_1v60 on the address and mask pins of every sky130_sram_2kbyte_1rw1r_32x512_8

The 32 tied pins are the ``wmask0`` pins, held high by tie cells. Sixteen
address pins, twelve of them on directory macros, were over 0.6 ns, and one
was over 0.75 ns. Only the recovery round held 0.6 ns, and only on cells
that it shrank. Every other step repaired these nets to the design-wide
limit.

Fix: the layout's copy of the SRAM view now sets 0.5 ns on these pins in
place of 0.04 ns, so that synthesis, every layout repair and the ECO's slew
rounds work to it, and the recovery round's guard on nets to the SRAMs
went from 0.6 to 0.5 ns. A layout of release 5.1's RTL with that change,
at four threads (not the release's eight), then read 0.494 ns at worst
(``g_channel[2]``'s ring macro, ``addr1[6]``), and its ECO found no pin
over a limit before its first round.

``make test-sram-pin-slew`` shrinks the read-address buffers of the first
macro to ``buf_1`` after the extraction and must fail. It failed with
``addr1`` of ``g_channel[0]``'s ring macro at 1.0 to 3.8 ns.

=========================  ===============  ======================
figure                     release 5.1      5.1 RTL, 0.5 ns view
=========================  ===============  ======================
worst pin (ns)             0.757            0.494
pins over 0.6 ns           16               0
=========================  ===============  ======================
