# AREA RECOVERY ON THE ROUTED DATABASE
# A cell that setup or slew repair sized up, or that synthesis sized for an
# estimate, takes the next smaller size where every mode at both grades keeps
# its slack. The round runs in grade 2's functional mode, where the changes
# are timed cell by cell. The other modes and grade 1 are read from tables
# that sessions of their own wrote on the same extraction (ECO_SLACK_TABLES):
# a cell whose slack there lies below this mode's takes that difference on
# its guard, and a cell that this mode does not time at all (a scan wire)
# changes only with wide slack and a sharp edge in every table.
# Setup keeps 0.5 ns: on a path whose edges the round had slowed to
# 1.0 to 1.3 ns, sign-off read 0.25 ns less slack than this extraction
# (r57).
set recover_setup 0.5
set recover_hold 0.05
# The rounds that follow take a pin as over its slew limit from 1.2 ns
# (eco_measure.tcl), a margin on the 1.5 ns limit for the wires that a
# round moves, and this round's wires move only where a cell shrinks. Nets
# to the SRAMs' pins keep the 0.5 ns that the layout's copy of the SRAM
# view sets on its address and mask pins.
set recover_slew 1.2
set recover_macro_slew 0.5
set untimed_setup 2.0
set untimed_hold 0.3
set untimed_slew 0.2

source $flow_dir/reset_spacing.tcl
set reset_drivers [dict create]
foreach name $::reset_net_names {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set reset_drivers [[$iterm getInst] getName] 1
    }
  }
}

# The test pins are constant in every mode's tables, so the buffers that
# carry them show no slew anywhere, but sign-off judges those nets too: a
# first try of this round made them smaller and left 2.8 to 4.2 ns on the
# scan enable pins. The reset pins' buffers carry 38 stages to the far
# channels' bypass muxes within the reset's 10 ns, and a second try left
# -0.03 ns there once the functional round had sized their loads up. Every
# buffer and inverter below the test pins keeps its size, and every cell
# below the reset pins up to the registers, which the round holds.
proc buffers_below {ports {cells {__(clk)?(buf|inv|bufinv|clkinv)_\d+$}}} {
  set buffers [dict create]
  set nets {}
  foreach port $ports {
    lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $buffers [$inst getName]]
          && ![[$inst getMaster] isSequential] && [regexp $cells [[$inst getMaster] getName]]} {
        dict set buffers [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $buffers
}
set test_buffers [buffers_below {test_mode scan_en}]
set reset_buffers [buffers_below {rst_core_n rst_ctl_n rst_nand_n} .]
puts "eco: [dict size $test_buffers] buffers below the test pins and [dict size $reset_buffers] cells below the reset pins keep their sizes"

proc cell_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        lappend pins $pin [$iterm isOutputSignal]
      }
    }
  }
  return $pins
}

proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}]
}

# The cell's worst setup and hold slack and the worst slew on the nets that
# it drives, at their loads too.
proc cell_timing {inst} {
  set setup ""
  set hold ""
  set slew 0.0
  set limit $::recover_slew
  foreach {pin output} [cell_pins $inst] {
    foreach {kind value} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {[finite $value] && ([set $kind] eq "" || $value < [set $kind])} {
        set $kind $value
      }
    }
    if {$output} {
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $net]]] {
        set value [get_property $load slew_max]
        if {[finite $value] && $value > $slew} {
          set slew $value
        }
        set load_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
        if {$load_inst ne "NULL" && [[$load_inst getMaster] isBlock]} {
          set limit $::recover_macro_slew
        }
      }
    }
  }
  return [list $setup $hold [expr {$slew * $::recover_slew / $limit}]]
}

# TABLES OF THE OTHER MODES
set other [dict create]
foreach file $::env(ECO_SLACK_TABLES) {
  set table [open $file]
  set count 0
  while {[gets $table line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} {
      utl::error FLW 971 "recovery: line of $file not understood: $line"
    }
    lassign $fields name setup hold slew
    dict lappend other $name [list $setup $hold $slew]
    incr count
  }
  close $table
  if {$count == 0} {
    utl::error FLW 972 "recovery: $file holds no cell"
  }
}
set tables [llength $::env(ECO_SLACK_TABLES)]

# CANDIDATES
# Held cells (the clock trees, flops and gates on clock nets), ports,
# spares, the DFI delays, the scan_en tree, antenna cells and the drivers
# of reset nets keep their sizes.
set dont_use $::env(ECO_DONT_USE)
# A delay cell that hold repair put in takes a plain buffer, where its hold
# slack allows.
proc is_delay_cell {master} {
  return [regexp {^sky130_fd_sc_hd__(clkdlybuf4s|dlygate4sd|dlybuf4s|dlymetal6s)} [$master getName]]
}
proc next_smaller {master} {
  if {[is_delay_cell $master]} {
    set next [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    return [expr {[$next getWidth] < [$master getWidth] ? $next : ""}]
  }
  if {![regexp {^(sky130_fd_sc_hd__\w+_)(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  foreach step {12 8 6 4 2 1} {
    set next [[ord::get_db] findMaster $stem$step]
    if {$step >= $size || $next eq "NULL" || [$next getWidth] >= [$master getWidth]} {
      continue
    }
    set usable 1
    foreach pattern $::dont_use {
      if {[string match $pattern $stem$step]} {
        set usable 0
      }
    }
    if {$usable} {
      return $next
    }
  }
  return ""
}
proc candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [$master isFiller] || [dict exists $::reset_drivers $name]
        || [dict exists $::test_buffers $name] || [dict exists $::reset_buffers $name]
        || [regexp {^(port_buffer|input|output|spare_|dfi_|scan_en_|scan_lockup_|clk_|antbuf|antload|ANTENNA_|TAP_|FILLER_)} $name]} {
      continue
    }
    if {![dict exists $::other $name] || [llength [dict get $::other $name]] != $::tables} {
      utl::error FLW 973 "recovery: $name is missing from a mode's table"
    }
    set smaller [next_smaller $master]
    if {$smaller ne ""} {
      lappend candidates [list [expr {[$master getWidth] - [$smaller getWidth]}] $name]
    }
  }
  return [lsort -integer -decreasing -index 0 $candidates]
}

# OWN SLACK AT THE START
# The other modes' tables were written before any change, so a cell's
# difference to them is taken from this mode's slack at the same point: a
# difference read after the changes around it shrank with each one, and a
# chain of six hold buffers lost 0.18 ns of capture hold that way.
set initial [dict create]
foreach entry [candidates] {
  set inst [$block findInst [lindex $entry 1]]
  dict set initial [$inst getName] [lrange [cell_timing $inst] 0 1]
}

# ONE CELL AT A TIME
# Largest gain first. A change stands where the cell keeps its guards after
# it, with every change before it in place. A cell goes one size down in a
# pass, and passes repeat while they find cells.
set area_before [rsz::design_area]
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates [candidates]
  set taken 0
  set refused [dict create]
  foreach entry $candidates {
    set inst [$block findInst [lindex $entry 1]]
    set master [$inst getMaster]
    lassign [cell_timing $inst] setup hold slew
    set setup_guard $recover_setup
    set hold_guard $recover_hold
    set untimed [expr {$setup eq ""}]
    set refusal ""
    set other_worst 0.0
    foreach row [dict get $other [$inst getName]] {
      lassign $row other_setup other_hold other_slew
      if {$untimed} {
        if {($other_setup ne "-" && $other_setup < $untimed_setup) || ($other_hold ne "-" && $other_hold < $untimed_hold)
            || ($other_slew ne "-" && $other_slew > $untimed_slew)} {
          set refusal "untimed here, narrow in another mode"
        }
        if {$other_slew ne "-"} {
          set other_worst [expr {max($other_worst, $other_slew)}]
        }
        continue
      }
      lassign [dict get $initial [$inst getName]] initial_setup initial_hold
      if {$other_setup ne "-" && $initial_setup ne "" && $other_setup < $initial_setup} {
        set setup_guard [expr {max($setup_guard, $recover_setup + $initial_setup - $other_setup)}]
      }
      if {$other_hold ne "-" && $initial_hold ne "" && $other_hold < $initial_hold} {
        set hold_guard [expr {max($hold_guard, $recover_hold + $initial_hold - $other_hold)}]
      }
      if {$other_slew ne "-" && $other_slew > $slew} {
        set other_worst [expr {max($other_worst, $other_slew)}]
      }
    }
    if {$refusal eq "" && !$untimed && $setup < $setup_guard} {
      set refusal "setup"
    }
    if {$refusal eq "" && $slew <= 0 && $other_worst <= 0} {
      set refusal "no mode times its slew"
    }
    # A hold delay cell loses most of its delay as a buffer, so it changes
    # only where this mode times its hold: capture alone times the hold of
    # the clk_core to clk_ctl paths, and buffers there missed by 0.18 ns.
    if {$refusal eq "" && $hold eq "" && [is_delay_cell $master]} {
      set refusal "hold of a delay cell untimed here"
    }
    if {$refusal ne ""} {
      dict incr refused $refusal
      continue
    }
    set smaller [next_smaller $master]
    $inst swapMaster $smaller
    lassign [cell_timing $inst] setup_after hold_after slew_after
    # Where another mode sees a slower edge on the same net, it grows by
    # the same ratio.
    if {$slew_after > $recover_slew || ($other_worst > 0 && ($slew <= 0 || $other_worst * $slew_after / $slew > $recover_slew))} {
      set refusal "slew after"
    } elseif {!$untimed && $setup_after < $setup_guard} {
      set refusal "setup after"
    } elseif {$hold ne "" && $hold_after ne "" && $hold_after < $hold_guard && $hold_after < $hold} {
      set refusal "hold after"
    }
    if {$refusal ne ""} {
      $inst swapMaster $master
      dict incr refused $refusal
      continue
    }
    incr taken
  }
  puts "eco: pass $pass, $taken of [llength $candidates] cells take a smaller size"
  dict for {reason count} $refused {
    puts "eco: pass $pass, $count cells kept: $reason"
  }
  if {$taken == 0} {
    break
  }
}
puts "eco: recovery gave [format %.1f [expr {($area_before - [rsz::design_area]) * 1e12}]] um2,\
  worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns,\
  [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# TEST PIN BUFFERS
# With the test pins freed, as sign-off judges their nets, the buffers
# below them take a smaller size where their nets keep the slew guard.
# Nothing is timed through them in any mode.
unset_case_analysis [get_ports {test_mode scan_en}]
set area_before [rsz::design_area]
set taken 0
foreach name [dict keys $test_buffers] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [regexp {^(scan_en_|port_buffer|input|spare_|clk_)} $name]} {
    continue
  }
  for {set smaller [next_smaller $master]} {$smaller ne ""} {set smaller [next_smaller $master]} {
    $inst swapMaster $smaller
    if {[lindex [cell_timing $inst] 2] > $recover_slew} {
      $inst swapMaster $master
      break
    }
    set master $smaller
    incr taken
  }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "eco: $taken steps down on the buffers below the test pins, [format %.1f [expr {($area_before - [rsz::design_area]) * 1e12}]] um2"
