set root_dir [file dirname [file dirname [file normalize [info script]]]]

# DATABASE AT THE SLOW CORNER
# A placed database before the tree, with the constraints of the functional
# mode (the limits' input driver on the pin included) and wires estimated by
# the slow corner's extraction rules.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TRIAL_SRAM_LIB)
read_db $::env(TRIAL_DB)
read_sdc [file join $root_dir constraints func.sdc]
source $::env(WIRE_ESTIMATES)
set_propagated_clock [all_clocks]
unset_timing_derate
source [file join $root_dir flow clock_sinks.tcl]
hold_enable_latches

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]

# CONTROLLER AS THE TREE STEP BUILDS IT
# The port buffer keeps the controller's own registers, and the enable
# latch and the AND-OR take the pin's own net beside it.
source [file join $root_dir flow port_buffers.tcl]
set select [$block findInst u_core_clock.u_clock_select.u_cell]
set latch [$block findInst u_core_clock.u_enable_latch.u_cell]
if {$select eq "NULL" || $latch eq "NULL"} {
  error "no clk_core AND-OR or enable latch"
}
$select swapMaster [$db findMaster sky130_fd_sc_hd__a22o_4]
$latch swapMaster [$db findMaster sky130_fd_sc_hd__dlxtn_4]
set pin_net [[$block findBTerm clk_core] getNet]
set port_buffer [[lindex [$pin_net getITerms] 0] getInst]
foreach iterm [list [$select findITerm A1] [$latch findITerm GATE_N]] {
  $iterm disconnect
  $iterm connect $pin_net
}
lassign [$port_buffer getLocation] x y
set x [expr {$x + [[$port_buffer getMaster] getWidth]}]
foreach inst [list $latch $select] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
set select_net [[$select findITerm X] getNet]
foreach iterm [$select_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# Copies of the AND-OR beside it, each on the same four inputs, and
# clkbuf_16 loads in the rows around them, driving nothing: the run roots of
# the tree, or branch buffers with eight run roots each.
set buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc trial_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  return $inst
}
proc copy_select {select index x y} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$select getMaster] "trial_select_$index"]
  foreach pin {A1 A2 B1 B2} {
    [$copy findITerm $pin] connect [[$select findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "trial_select_${index}_net"]
  $net setSigType CLOCK
  [$copy findITerm X] connect $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

set runs [expr {[info exists ::env(TRIAL_RUNS)] ? $::env(TRIAL_RUNS) : 36}]
set report [open $::env(TRIAL_OUT) w]
puts $report "clk_core controller at the slow corner, $runs runs and the DFI root, placement estimates"
puts $report [format "%-8s %-7s %-6s %-8s %-8s %-8s %-8s %-8s" level copies loads pin_ns copy_ns branch_ns roots_ns slew_ns]
set trial 0
foreach {level copies} {runs 1 runs 4 runs 6 runs 8 runs 10 runs 12 branches 1 branches 2 branches 3
    buffered 6 buffered 8 buffered 10 buffered 12 buffered 16} {
  # Behind a clkbuf_16 on the pin's net, which takes the copies' inputs
  # off the limits' driver.
  if {$level eq "buffered" && [$block findInst trial_pin_buffer] eq "NULL"} {
    set pin_buffer [odb::dbInst_create $block $buffer trial_pin_buffer]
    $pin_buffer setLocation [expr {$x - [$buffer getWidth]}] [expr {$y - $row_height}]
    $pin_buffer setPlacementStatus PLACED
    [$pin_buffer findITerm A] connect $pin_net
    set buffered_net [odb::dbNet_create $block trial_pin_buffer_net]
    $buffered_net setSigType CLOCK
    [$pin_buffer findITerm X] connect $buffered_net
    foreach iterm [list [$select findITerm A1] [$latch findITerm GATE_N]] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  set cells {}
  set nets [list $select_net]
  for {set index 1} {$index < $copies} {incr index} {
    set copy [copy_select $select ${trial}_$index [expr {$x + ($index / 2) * [[$select getMaster] getWidth]}] \
      [expr {$y - (1 + $index % 2) * $row_height}]]
    lappend cells $copy
    lappend nets [[$copy findITerm X] getNet]
  }
  set loads [expr {$level ne "branches" ? $runs : int(ceil($runs / 8.0))}]
  set roots {}
  for {set index 0} {$index <= $loads} {incr index} {
    set net [lindex $nets [expr {$index % $copies}]]
    set load_x [expr {$x + ($index / 6) * [$buffer getWidth]}]
    set load_y [expr {$y - (1 + $index % 6) * $row_height}]
    set load [trial_cell trial_load_${trial}_$index $buffer $load_x $load_y $net]
    lappend cells $load
    if {$level eq "branches" && $index > 0} {
      set branch_net [odb::dbNet_create $block "trial_branch_${trial}_$index"]
      [$load findITerm X] connect $branch_net
      for {set root 0} {$root < 8} {incr root} {
        lappend cells [trial_cell trial_root_${trial}_${index}_$root $buffer $load_x [expr {$load_y - 6 * $row_height}] $branch_net]
        lappend roots trial_root_${trial}_${index}_$root
      }
    } else {
      lappend roots trial_load_${trial}_$index
    }
  }
  detailed_placement
  estimate_parasitics -placement

  set pin 0.0
  set copy 0.0
  set slew 0.0
  foreach name [concat u_core_clock.u_clock_select.u_cell [lmap cell [lrange $cells 0 [expr {$copies - 2}]] {$cell getName}]] {
    set in [get_property [get_pins $name/A1] arrival_max_rise]
    set out [get_property [get_pins $name/X] arrival_max_rise]
    set pin [expr {max($pin, $in)}]
    set copy [expr {max($copy, $out - $in)}]
    set slew [expr {max($slew, [get_property [get_pins $name/X] slew_max_rise])}]
  }
  set latest 0.0
  foreach name $roots {
    set latest [expr {max($latest, [get_property [get_pins $name/A] arrival_max_rise])}]
  }
  set branch [expr {$level eq "branches" ? $latest - $pin - $copy : 0.0}]
  puts $report [format "%-8s %-7d %-6d %-8.3f %-8.3f %-8.3f %-8.3f %-8.3f" $level $copies \
    [expr {int(ceil(($loads + 1) / double($copies)))}] $pin $copy $branch $latest $slew]

  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $select_net} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  incr trial
}
close $report
