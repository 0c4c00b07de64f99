set root_dir [file dirname [file dirname [file normalize [info script]]]]

# DATABASE AT THE SLOW CORNER
# A placed database before the tree, with the constraints of the functional
# mode and wires estimated by the slow corner's extraction rules.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TRIAL_SRAM_LIB)
read_db $::env(TRIAL_DB)
read_sdc [file join $root_dir constraints func.sdc]
source $::env(WIRE_ESTIMATES)
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set db [ord::get_db]

# CONTROLLER AS THE TREE STEP BUILDS IT
# The largest pulse gate and mux, the gate on the pin's own net, both
# abutted beside the pin's buffer.
set gate [$block findInst u_core_clock.u_pulse_gate.u_cell]
set mux [$block findInst u_core_clock.u_shift_mux.u_cell]
$gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
# Before the tree step the pin's buffer may not stand yet; the gate then
# already sits on the pin's net and goes beside the pin.
set pin_net [[$gate findITerm CLK] getNet]
set port_buffer ""
foreach iterm [$pin_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer ne ""} {
  set pin_net [[$port_buffer findITerm A] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $pin_net
  lassign [$port_buffer getLocation] x y
  set x [expr {$x + [[$port_buffer getMaster] getWidth]}]
} else {
  set box [[$block findBTerm clk_core] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$core yMax] - round(2 * 2.72 * [$block getDbUnitsPerMicron])}]
}
foreach inst [list $gate $mux] {
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# BRANCH ROOTS
# The mux's loads are cut off and replaced by a number of clkbuf_16 branch
# roots in the rows beside it, each driving nothing.
set mux_net [[$mux findITerm X] getNet]
foreach iterm [$mux_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set root_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
set roots {}
set report [open $::env(TRIAL_OUT) w]
puts $report [format "%-6s %-10s %-10s %-10s %-10s %-10s" roots pin_ns gate_ns mux_ns port_to_mux mux_slew]
foreach count {1 3 4 6 17} {
  while {[llength $roots] < $count} {
    set index [llength $roots]
    set root [odb::dbInst_create $block $root_master clock_trial_root_$index]
    set column [expr {$index / 2}]
    set row [expr {$index % 2 ? 1 : -1}]
    $root setLocation [expr {$x + $column * [$root_master getWidth]}] [expr {$y + $row * $row_height}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $mux_net
    lappend roots $root
  }
  estimate_parasitics -placement
  set pin [get_property [get_pins u_core_clock.u_pulse_gate.u_cell/CLK] arrival_max_rise]
  set gclk [get_property [get_pins u_core_clock.u_pulse_gate.u_cell/GCLK] arrival_max_rise]
  set out [get_property [get_pins u_core_clock.u_shift_mux.u_cell/X] arrival_max_rise]
  set slew [get_property [get_pins u_core_clock.u_shift_mux.u_cell/X] slew_max_rise]
  puts $report [format "%-6d %-10.3f %-10.3f %-10.3f %-10.3f %-10.3f" $count $pin [expr {$gclk - $pin}] [expr {$out - $gclk}] \
    $out $slew]
}
close $report
