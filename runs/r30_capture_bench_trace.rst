r30: capture bench timing checks traced on release 2.1's netlist
================================================================

The capture bench on the routed netlist (``make sim-capture-netlist``)
passed in releases 2.0 and 2.1, but the simulator's timing checks reported
581 violations at ss and 15 at ff on r28's netlist. They were traced on
copies of r28's netlist, SDF files and views, with the make include's
simulator command lines, three threads per run. The first column of the
violation lists is in ps, so every one falls in the first 310 ns, before
the first shift cycle. Every class came from the bench's stimulus.

=====  ====  ====  ==============  =======  =================================================
class  ss    ff    time (ns)       check    cause
=====  ====  ====  ==============  =======  =================================================
1      528   0     5.28 to 5.43    width    the first clk_nand edge at 3.1 ns came before
                                            ``!test_mode`` reached the pulse gate (4.28 ns at
                                            ss); the gate passed X to the 528 rx FIFO flops,
                                            the only clk_nand flops without a reset
2      45    15    307.9 to 310.0  setup    the bench raised ``test_mode``, ``scan_en`` and
                                            ``capture_core`` together with clk_core running;
                                            a clk_core edge met ``scan_en`` at the SCE pins,
                                            and at ff the mux cut a root pulse to 3.0 ns
3      7     0     0.60            width    clk_core's first low phase at the controller
                                            flops was 0.37 ns, since the pin is X until
                                            the bench drives it
4      1     0     3.04            setup    ``capture_nand``'s value from time 0 reached
                                            its synchronizer 0.32 ns before the first edge
=====  ====  ====  ==============  =======  =================================================

Fixes, in ``tests/capture_netlist_tb.sv`` and ``scripts/write_sdf.tcl``:

- The functional clocks start at 20.4 and 23.1 ns, when every pin set at
  time 0 has settled (classes 1, 3 and 4).
- Test mode is entered as the interface requires: ``test_mode`` rises
  alone inside the reset with ``scan_en`` low, on a clk_nand edge that
  comes within 4 ns after a clk_core edge on which clk_ctl fell, so that
  each controller's latch is closed when the change reaches it; then the
  reset ends, ``scan_en`` rises with ``clk_shift`` low and the capture
  select follows (class 2). The reference scan-out stream stayed byte for
  byte the same.
- The synchronizers' first stages (66 in ``sync_cell``, 10 in
  ``reset_sync``) get zero limits on the checks of their asynchronous
  input (setup and hold on D, recovery and removal on RESET_B), and on
  nothing else. The fixed bench does not need it at its own clock phases,
  but at 2 of 26 other phase settings a real change of ``capture_nand`` or
  ``scan_en`` met a first stage (54 and 8 ps short).

========================  ======  =======  ====  ====  =======
bench                     clocks  entry    ss    ff    result
========================  ======  =======  ====  ====  =======
as in r28                 old     old      581   15    PASS
new entry only            old     new      536   0     PASS
new clock start only      new     old      0     0     PASS
both                      new     new      0     0     PASS
========================  ======  =======  ====  ====  =======

The clock start alone removed class 2 only at that phase: at 6 of 14 entry
offsets 1 ns apart it gave 2 to 47 setup misses. The bench still fails
the controllers that give one or three pulses. Nothing was run on release
3.0's netlist here; the release run (r33) runs the fixed bench on it.
