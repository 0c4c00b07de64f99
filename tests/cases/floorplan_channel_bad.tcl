# Breaks the channel ports' placement in the three ways that the floorplan
# check must report: channel 0's read register 1.6 mm of route from the
# clk_nand pin, at the west end of the gap between rows 2 and 3, one of its
# output buffer entries beside row 3, and its inbound word register, on
# clk_core, in the south strip.
proc move_first {prefix x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      return
    }
  }
  error "no instance named $prefix..."
}

move_first {g_channel[0].u_channel.tx_read_word[0]} 750.0 1300.0
move_first {g_channel[0].u_channel.g_tx_entry[0].entry_word[0]} 1000.0 900.0
move_first {g_channel[0].u_channel.rx_word_held[0]} 200.0 100.0
