# Breaks a good floorplan or placement in ways that the floorplan check
# must report: a west SRAM drawn R0, a DFI pin on the south edge, the marks
# and power_fail off their stretches of the west edge, a cell in an SRAM
# halo and, once placed, a scan register cut out of its chain and the
# tracker's registers, its read registers with them, in the south strip.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set sram $inst
    break
  }
}

place_pin -pin_name {dfi_address[0]} -layer met2 -location {400 0} -force_to_die_boundary
place_pin -pin_name mark_valid -layer met3 -location {0 100} -force_to_die_boundary
place_pin -pin_name power_fail -layer met3 -location {0 110} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
    set box [$sram getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMax] + 2000}] [expr {[$box yMin] + 2720}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCD] connect [[$block findBTerm scan_en] getNet]
    break
  }
}

set strip_y [expr {[[$block getCoreArea] yMin] + 50000}]
foreach inst [$block getInsts] {
  if {[string match u_tracker.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL" && [$inst isPlaced]} {
    $inst setLocation [[$inst getBBox] xMin] $strip_y
  }
}
