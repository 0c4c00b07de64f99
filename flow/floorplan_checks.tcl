source [file join [file dirname [info script]] supply_pins.tcl]

# SUPPLY
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# CONSTRAINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  utl::error FLW 951 "check_setup finds untimed endpoints, unclocked registers, loops or stray generated clocks"
}

# STARTING UTILIZATION
# Standard cells without taps over the core outside the SRAMs and their
# halos, as in the architecture plan, Floorplan.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set core [$block getCoreArea]
set cells 0.0
set taps 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set w [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
    set h [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
    set blocked [expr {$blocked + double($w) * $h}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set free [expr {double([$core dx]) * [$core dy] - $blocked}]
set report [open $::env(REPORTS_DIR)/2_utilization.rpt w]
puts $report [format "cell_area_um2 %.0f" [expr {$cells / $dbu / $dbu}]]
puts $report [format "tap_area_um2 %.0f" [expr {$taps / $dbu / $dbu}]]
puts $report [format "free_core_area_um2 %.0f" [expr {$free / $dbu / $dbu}]]
puts $report [format "starting_utilization_pct %.1f" [expr {100.0 * $cells / $free}]]
close $report
puts [format "starting utilization %.1f%% (%.0f um2 of cells in %.0f um2)" \
  [expr {100.0 * $cells / $free}] [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
