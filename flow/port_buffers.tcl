source [file join [file dirname [info script]] net_span.tcl]

# Every input port reaches its logic through a buffer of its own. The clock
# ports drive the controllers' own registers and the pulse gate as well as
# the root mux, and without a buffer these registers would hang on the pin
# with no tree. The placer's port buffering left some ports out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set cell [expr {[$bterm getName] in {clk_core clk_nand clk_ctl clk_shift} ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_6"}]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer
    puts "port buffer on [$bterm getName]"
  }

  # Repair after the tree removed some of these buffers again, so they are
  # kept from it, at a size that drives the long wires to the scan chains'
  # first registers (a buf_2 left 1.1 ns of slew there).
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__buf_[12]$} [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
    }
    # A buffer whose net spans more than 400 um takes the largest size:
    # at buf_6 the test_mode net reached the reset bypass muxes with 1.1 ns
    # of slew, and the scan inputs their chains' first registers 1.5 mm
    # away with 0.8 ns.
    if {[regexp {__buf_\d+$} [[$inst getMaster] getName]] && [net_span [[$inst findITerm X] getNet]] > 400.0} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    }
    $inst setDoNotTouch 1
  }
}
