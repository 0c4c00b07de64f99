set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow clock_sinks.tcl]
source [file join $root_dir scripts clock_stages.tcl]

# PLACED TREE AT THE SLOW CORNER
# Wires are estimated by the slow corner's extraction rules, as in the
# flow's own steps after the tree, without derates.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(CLOCK_SRAM_LIB)
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set mode $::env(CLOCK_MODE)
read_sdc [file join $root_dir constraints $mode.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate
hold_enable_latches
# A routed database is read with its extraction instead, when one is given,
# and a globally routed one with estimates on its routes.
set ::global_routes [expr {[info exists ::env(CLOCK_GLOBAL_ROUTES)] && $::env(CLOCK_GLOBAL_ROUTES)}]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set source extraction
} elseif {$::global_routes} {
  source $::env(WIRE_ESTIMATES)
  estimate_parasitics -global_routing
  set source "global-route estimates"
} else {
  source $::env(WIRE_ESTIMATES)
  estimate_parasitics -placement
  set source "placement estimates"
}

set block [ord::get_db_block]
proc net_of {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no clock root $inst_name"
  }
  return [[$inst findITerm X] getNet]
}

# SINK CLASSES
# Each register or macro clock pin below a root goes to one class, by the
# unit that its instance belongs to.
set dfi [dict create]
foreach name [dfi_input_registers] {
  dict set dfi $name dfi_input
}
foreach name [dfi_output_registers] {
  dict set dfi $name dfi_output
}
proc sink_class {tree iterm} {
  global dfi
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {$tree eq "nand"} {
    return [expr {[is_outbound $name] ? "nand_read_stages" : "nand_strip"}]
  }
  if {$tree ne "core"} {
    return $tree
  }
  if {[dict exists $dfi [$inst getName]]} {
    return [dict get $dfi [$inst getName]]
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [expr {[string match *framer* $name] ? "framer_macros" : "directory_macros"}]
  }
  if {[string match u_tracker.g_read* $name]} {
    return directory_read
  }
  if {[regexp {^(u_tracker|u_walker)\.} $name]} {
    return tracker_walker
  }
  return north_registers
}

set arrivals [dict create]
set class_latest [dict create]
set latest -1.0
set latest_sink ""
set tree_nets [dict create core [domain_nets u_core_clock] nand [domain_nets u_nand_clock] ctl [net_of u_ctl_clock.u_cell]]
dict for {tree nets} $tree_nets {
  foreach iterm [clock_sinks $nets] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no clock arrives at [get_full_name $pin] in $mode"
    }
    set class [sink_class $tree $iterm]
    dict lappend arrivals $class $arrival
    if {![dict exists $class_latest $class] || $arrival > [lindex [dict get $class_latest $class] 0]} {
      dict set class_latest $class [list $arrival [get_full_name $pin]]
    }
    if {$tree eq "core" && $arrival > $latest} {
      set latest $arrival
      set latest_sink [get_full_name $pin]
    }
  }
}

# REPORT
set report [open $::env(CLOCK_OUT) w]
puts $report "mode $mode, slow corner, $source"
puts $report [format "%-18s %6s %8s %8s %8s" class sinks earliest latest spread]
set core_min 1e9
set core_max 0.0
set nand_min 1e9
set nand_max 0.0
foreach class {dfi_output dfi_input north_registers framer_macros tracker_walker directory_read directory_macros ctl
               nand_strip nand_read_stages} {
  if {![dict exists $arrivals $class]} {
    error "no sinks in class $class"
  }
  set values [dict get $arrivals $class]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%-18s %6d %8.3f %8.3f %8.3f" $class [llength $values] $low $high [expr {$high - $low}]]
  if {[string match nand_* $class]} {
    set nand_min [expr {min($nand_min, $low)}]
    set nand_max [expr {max($nand_max, $high)}]
  } else {
    set core_min [expr {min($core_min, $low)}]
    set core_max [expr {max($core_max, $high)}]
  }
}
puts $report [format "clk_core and clk_ctl window %.3f to %.3f ns (%.3f ns)" $core_min $core_max [expr {$core_max - $core_min}]]
puts $report [format "clk_nand window %.3f to %.3f ns (%.3f ns)" $nand_min $nand_max [expr {$nand_max - $nand_min}]]
puts $report "\nlatest clk_core sink $latest_sink at [format %.3f $latest] ns"

# TREE SLEW
# The worst transition at any pin of the trees, against the 0.5 ns limit
# on clock paths.
set worst 0.0
set worst_pin ""
dict for {tree nets} $tree_nets {
  foreach iterm [clock_sinks $nets 1] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "worst tree slew %.3f ns at %s" $worst $worst_pin]

# FAR FORKS
# The last repeater of a clk_core run more than 1.25 mm below the controller
# forks where it drives two or more items (trunk buffers or macro clock pins,
# through any delay cells of the balance). The slowest fork and the one with
# the longest wire are reported with their wire, load and items.
proc net_length {net} {
  if {$::global_routes} {
    return [global_route_length [$net getName]]
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc past_balance {iterm} {
  set inst [$iterm getInst]
  while {[string match clk_balance* [$inst getName]]} {
    set next ""
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        set next [$load getInst]
      }
    }
    set inst $next
  }
  return $inst
}

set dbu [$block getDbUnitsPerMicron]
lassign [[$block findInst u_core_clock.u_clock_select.u_cell] getLocation] root_x root_y
set forks {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_core_root_\d+$} [$inst getName]]} {
    continue
  }
  set fork $inst
  while 1 {
    set next ""
    set net [[$fork findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match clk_core_repeater_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set fork $next
  }
  lassign [$fork getLocation] fork_x fork_y
  if {abs($fork_y - $root_y) <= round(1250.0 * $dbu)} {
    continue
  }
  set items 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set item [past_balance $iterm]
    if {[string match clk_core_trunk_* [$item getName]] || [[$item getMaster] getType] eq "BLOCK"} {
      incr items
    }
  }
  if {$items < 2} {
    continue
  }
  set name [$fork getName]
  set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set load [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_corner] max] * 1e15}]
  lappend forks [list $name $delay [net_length $net] $load $items]
}
puts $report "far forks: [llength $forks]"
foreach {label index} {slowest 1 longest 2} {
  if {$forks ne ""} {
    lassign [lindex [lsort -real -decreasing -index $index $forks] 0] name delay length load items
    puts $report [format "%s far fork %s: %.3f ns, %.0f um, %.1f fF, %d items" $label $name $delay $length $load $items]
  }
}

# STAGE TABLES
# The latest sink of each class, from the port down. Each cell's delay is
# its output's arrival less its input's, and the wire ahead of it is its
# input's arrival less the previous cell's output.
dict for {class entry} $class_latest {
  lassign $entry arrival sink
  puts $report "\n$class: latest sink $sink at [format %.3f $arrival] ns"
  puts $report [format "%-44s %-28s %7s %7s %7s %8s %8s %5s" cell type wire_ns delay slew load_fF wire_um fanout]
  set previous ""
  foreach stage [clock_stages $sink] {
    lassign $stage name type delay slew load length fanout out
    set wire [expr {$previous eq "" ? 0.0 : $out - $delay - $previous}]
    puts $report [format "%-44s %-28s %7.3f %7.3f %7.3f %8.1f %8.0f %5d" $name $type $wire $delay $slew $load $length $fanout]
    set previous $out
  }
  set input [get_property [get_pins $sink] arrival_max_rise]
  puts $report [format "%-44s %-28s %7.3f" [get_full_name [get_pins $sink]] sink [expr {$input - $previous}]]
}
close $report
