# DFI READ DATA HOLD DELAY
# The PHY changes the read data 1.5 ns after the clock edge at the pin, and
# the port registers see the edge up to 2.92 ns after it at the slow corner,
# so every read-data input needs about 1.75 ns of hold delay there. It is
# planned as three delay cells between the input buffer and the register,
# placed beside the register in the north strip: about 1.85 ns at the slow
# corner and 0.65 ns at the fast one, where the tree is about 1.6 ns. Hold
# repair tops up what remains. Inputs that already pass a delay cell are left alone, so
# the step can run again.
set block [ord::get_db_block]
set delayed 0
foreach bterm [$block getBTerms] {
  if {![string match dfi_rddata* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  # Hold, slew and antenna repair may have put buffers and diodes ahead of
  # the delay cells by the time the step runs again, so the search goes
  # through every buffer below the pin, and knows the delay cells by name
  # as well, since setup repair may have resized them. A walk along single
  # loads stopped
  # at a diode or an antenna buffer beside a slew buffer, and the step then
  # tried to insert ahead of a held buffer inside the ECO.
  set net [$bterm getNet]
  set nets [list $net]
  set done 0
  for {set depth 0} {$depth < 16 && $nets ne "" && !$done} {incr depth} {
    set next {}
    foreach search $nets {
      foreach iterm [$search getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {__dlygate4sd[23]_} $master] || [string match dfi_read_delay* [[$iterm getInst] getName]]} {
          set done 1
        } elseif {[regexp {__((clk)?buf_\d+|clkdlybuf4s\d+_\d+|dlygate4sd1_1|dlymetal6s\d+s_1)$} $master]} {
          set output [[$iterm getInst] findITerm X]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {$done} {
    continue
  }

  # The delay goes after the input buffer, at the end of the chain of
  # single buffers from the pin.
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {__(clk)?buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd2_1 -net [$net getName] -buffer_name dfi_read_delay
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [$net getName] -buffer_name dfi_read_delay
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -net [$net getName] -buffer_name dfi_read_delay
  incr delayed
}
puts "DFI read data inputs given their hold delay: $delayed"
