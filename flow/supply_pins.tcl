# Every supply pin of every instance must sit on a net; check_power_grid
# looks at the wires alone and misses a cell left off the grid.
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    utl::error FLW 961 "$open_pins supply pins are on no net"
  }
}
