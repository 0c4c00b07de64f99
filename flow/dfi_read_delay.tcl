# DFI READ DATA HOLD DELAY
# The PHY changes the read data 1.5 ns after the clock edge at the pin, and
# the port registers see the edge about 2.6 ns after it at the slow corner,
# so every read-data input needs about 1.1 ns of hold delay there. It is
# planned as two delay cells between the input buffer and the register,
# placed beside the register in the north strip: 1.4 ns at the slow corner
# and 0.5 ns at the fast one, where the tree is 1.5 ns. Hold repair tops up
# what remains. Inputs that already pass a delay cell are left alone, so
# the step can run again.
set block [ord::get_db_block]
set delayed 0
foreach bterm [$block getBTerms] {
  if {![string match dfi_rddata* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  # Hold and slew repair may have put buffers ahead of the delay cells by
  # the time the step runs again, so the search follows single buffers to
  # the end.
  set net [$bterm getNet]
  set done 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set cells [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -regexp $cells {__dlygate4sd[23]_}] >= 0} {
      set done 1
      break
    }
    if {[llength $loads] != 1 || ![regexp {__((clk)?buf_\d+|clkdlybuf4s\d+_\d+|dlygate4sd1_1|dlymetal6s\d+s_1)$} [lindex $cells 0]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {$done} {
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd2_1 -net [$net getName] -buffer_name dfi_read_delay
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [$net getName] -buffer_name dfi_read_delay
  incr delayed
}
puts "DFI read data inputs given their hold delay: $delayed"
