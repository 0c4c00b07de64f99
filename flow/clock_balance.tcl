# The trees of all three domains are balanced at the slow corner by delay
# cells on their early branches only: first ahead of each clock gate or
# branch buffer, then ahead of each leaf buffer, every one that lies more
# than the window below the latest sink of its domain is delayed up to that
# floor. The path to the latest sink is never padded. The clk_ctl tree,
# whose registers exchange data with clk_core, is then delayed after its mux
# so that its mean latency meets clk_core's. Arrivals are read without
# derates; the constraints are read again afterwards.

source [file join [file dirname [info script]] clock_sinks.tcl]

proc latest {net} {
  return [tcl::mathfunc::max {*}[sink_latencies $net]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delays every sink below a net by delay cells until its latest sink comes
# within the tolerance of the target. The cells go ahead of the pin given,
# or after the net's driver. Each kind of cell is first taken at its guessed
# delay and then at the delay that it was seen to add.
proc delay_to {net pin target} {
  set inserted 0
  for {set round 0} {$round < 16} {incr round} {
    set before [latest $net]
    set short [expr {$target - $before}]
    if {$short <= $::balance_tolerance} {
      break
    }
    set cell ""
    dict for {name delay} $::balance_guess {
      if {$delay <= $short + $::balance_tolerance && ($cell eq "" || $delay > [dict get $::balance_guess $cell])} {
        set cell $name
      }
    }
    if {$cell eq ""} {
      break
    }
    if {$pin ne ""} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_balance
    } else {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clk_balance
    }
    estimate_parasitics -placement
    set added [expr {[latest $net] - $before}]
    if {$added > 0} {
      dict set ::balance_guess $cell $added
    }
    incr inserted
  }
  return $inserted
}

# Plain clock buffers track the rest of the tree over the corners; the long
# delay cells came out twice as slow at the slow corner as at the fast one.
# The guesses are what each cell added ahead of a clkbuf_16 on the first
# trees; smaller ones overshot the target.
set ::balance_guess [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.3 \
  sky130_fd_sc_hd__clkbuf_2 0.4 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45]
set ::balance_tolerance 0.04

set ::block [ord::get_db_block]
set block $::block
unset_timing_derate
hold_enable_latches

# CONTROLLER SIZES
# The tree builder's repair of the shift clock's nets took the first
# AND-OR of clk_core to size 2 (r32), so every copy is set to size 4 again.
foreach controller {u_core_clock u_nand_clock} {
  foreach cell [select_cells $controller] {
    if {[[$cell getMaster] getName] ne "sky130_fd_sc_hd__a22o_4"} {
      $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__a22o_4]
    }
  }
}
estimate_parasitics -placement

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 976 "[$inst getName] drives no net"
}

proc clock_input {inst} {
  foreach name {A CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      return [get_pins [$inst getName]/$name]
    }
  }
  utl::error FLW 977 "[$inst getName] has no clock input"
}

# Pads every member whose latest sink lies below the floor up to it.
proc holds_dfi {inst} {
  foreach iterm [clock_sinks [driven_net $inst]] {
    if {[dict exists $::dfi_registers [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc raise_to_floor {members floor} {
  set cells 0
  foreach inst $members {
    incr cells [delay_to [driven_net $inst] [clock_input $inst] $floor]
  }
  return $cells
}

# Macro clock pins that hang straight on a run of the tree are padded one
# by one, each ahead of its own pin.
proc raise_macro_pins {root_net domain floor} {
  set cells 0
  foreach iterm [clock_sinks $root_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match ${domain}_leaf_* [[driver_of_net [$iterm getNet]] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    for {set round 0} {$round < 16} {incr round} {
      set short [expr {$floor - [get_property $pin arrival_max_rise]}]
      if {$short <= $::balance_tolerance} {
        break
      }
      set cell ""
      dict for {name delay} $::balance_guess {
        if {$delay <= $short + $::balance_tolerance && ($cell eq "" || $delay > [dict get $::balance_guess $cell])} {
          set cell $name
        }
      }
      if {$cell eq ""} {
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_balance
      estimate_parasitics -placement
      incr cells
    }
    # A clkbuf_1 ahead of a macro's clock pin put 0.1505 ns on it at tt,
    # against sign-off's 0.15 ns, so the cell next to the pin takes size 4.
    set driver [driver_of_net [[$inst findITerm [[$iterm getMTerm] getName]] getNet]]
    if {[string match clk_balance* [$driver getName]] && ![regexp {__clkbuf_(4|8|16)$} [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    }
  }
  return $cells
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 980 "[$net getName] has no driver"
}

proc balance_domain {domain root_net} {
  global block
  set branches {}
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${domain}_trunk_* $name]} {
      foreach iterm [[driven_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend branches [$iterm getInst]
        }
      }
    } elseif {[string match ${domain}_leaf_* $name] && ![holds_dfi $inst]} {
      lappend leaves $inst
    }
  }
  if {$branches eq "" || $leaves eq ""} {
    utl::error FLW 975 "no branches or leaves of $domain"
  }
  set latest [latest $root_net]
  foreach iterm [clock_sinks $root_net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin arrival_max_rise] >= $latest} {
      puts [format "%s latest sink before the balance: %s at %.3f ns" $domain [get_full_name $pin] $latest]
      break
    }
  }
  set floor [expr {$latest - $::balance_window}]
  set cells [raise_to_floor $branches $floor]
  incr cells [raise_to_floor $leaves $floor]
  incr cells [raise_macro_pins $root_net $domain $floor]
  set latencies [sink_latencies $root_net]
  puts [format "%s balanced to a floor of %.3f ns with %d cells: %.3f to %.3f ns, mean %.3f ns" $domain \
    $floor $cells [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies]]
  return [mean $latencies]
}

set ::dfi_registers [dict create]
foreach name [concat [dfi_output_registers] [dfi_input_registers]] {
  dict set ::dfi_registers $name 1
}

# Routing adds 0.25 to 0.33 ns at the latest sink (r25), so every sink is
# held to 0.30 ns below the latest one on these estimates against the
# 0.6 ns window.
set ::balance_window 0.30
set core_mean [balance_domain clk_core [domain_nets u_core_clock]]

# DFI SUBTREES
# In the output subtree each ungated leaf first takes the buffer in place
# of a gate that brings it nearest the gated leaves' mean. Each leaf of
# either subtree then takes the size that brings it nearest its subtree's
# median, with a sharp edge kept at its registers, and each subtree's
# arrival is set by delay cells ahead of its root alone. Its top of 2.72 ns
# routes to about 2.9 ns (the subtrees gained 0.12 to 0.20 ns in routing,
# r37): below the output paths' limit of about 2.98 ns, and within what the
# read-data delays cover.
set ::subtree_top 2.72

proc sink_slew {net} {
  set worst 0.0
  foreach iterm [clock_sinks $net] {
    set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
  }
  return $worst
}

proc subtree_leaves {net} {
  set leaves {}
  foreach iterm [clock_sinks $net 1] {
    if {[string match clk_core_leaf_* [[$iterm getInst] getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
  return [lsort -unique $leaves]
}

foreach kind {output input} {
  set root [$block findInst clk_core_${kind}_root]
  if {$root eq "NULL"} {
    utl::error FLW 984 "no root of the DFI $kind subtree"
  }
  set subtree_net [driven_net $root]
  set leaves [subtree_leaves $subtree_net]

  # UNGATED LEAVES
  set gated {}
  set matches {}
  foreach leaf $leaves {
    set driver [driver_of_net [[$leaf findITerm A] getNet]]
    if {[string match clk_core_match_* [$driver getName]]} {
      lappend matches $driver
    } else {
      lappend gated [latest [driven_net $leaf]]
    }
  }
  if {$matches ne "" && $gated ne ""} {
    set gated_mean [mean $gated]
    foreach match $matches {
      set leaf_net [driven_net [[lindex [lmap iterm [[driven_net $match] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]]
      set best ""
      foreach size {clkbuf_1 clkbuf_2 clkbuf_4 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2} {
        $match swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        estimate_parasitics -placement
        set gap [expr {abs([latest $leaf_net] - $gated_mean)}]
        if {$best eq "" || $gap < $best_gap} {
          set best $size
          set best_gap $gap
        }
      }
      $match swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
      puts [format "%s: %s, %.3f ns from the gated leaves' mean" [$match getName] $best $best_gap]
    }
    estimate_parasitics -placement
  }

  # LEAF SIZES
  set arrivals [lsort -real [lmap leaf $leaves {latest [driven_net $leaf]}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set resized 0
  foreach leaf $leaves {
    set original [[$leaf getMaster] getName]
    set best ""
    foreach size {clkbuf_4 clkbuf_8 clkbuf_16} {
      $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
      estimate_parasitics -placement
      set gap [expr {abs([latest [driven_net $leaf]] - $median)}]
      if {[sink_slew [driven_net $leaf]] <= 0.12 && ($best eq "" || $gap < $best_gap)} {
        set best sky130_fd_sc_hd__$size
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      set best $original
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr resized
    }
  }
  estimate_parasitics -placement

  # ARRIVAL AT THE ROOT
  set cells [delay_to $subtree_net [get_pins clk_core_${kind}_root/A] $::subtree_top]
  set latencies [sink_latencies $subtree_net]
  puts [format "DFI %s subtree: %d leaves, %d resized, %d delay cells ahead of its root, %.3f to %.3f ns, spread %.3f ns" \
    $kind [llength $leaves] $resized $cells [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}

balance_domain clk_nand [domain_nets u_nand_clock]
set ctl_mean [balance_domain clk_ctl [driven_net [$block findInst u_ctl_clock.u_cell]]]

# CLK_CTL ROOT
# The delay goes ahead of the mux's functional input, so that it adds to
# clk_ctl alone: in capture the clk_ctl registers take clk_shift through
# the other input, and must then stay level with clk_core, which has no
# such delay. One delay cell after the mux had also left 0.82 ns of slew
# on the root buffers.
set ctl_mux [$block findInst u_ctl_clock.u_cell]
set ctl_net [driven_net $ctl_mux]
set cells [delay_to $ctl_net [get_pins u_ctl_clock.u_cell/A0] [expr {[latest $ctl_net] + $core_mean - $ctl_mean}]]
puts [format "clk_ctl mean %.3f ns delayed towards clk_core's %.3f ns with %d cells" $ctl_mean $core_mean $cells]

# SHIFT CLOCK
# Each controller's shift input is padded to the latest of the three. The
# clk_nand controller takes as much again as its tree is shallower than
# clk_core's, so that in shift both domains' registers sit around one mean:
# sign-off measures the port registers of all three against it, and
# clk_nand's came 1.23 ns early against a limit of 1.2 ns.
proc group_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
}
set shift_latest 0.0
foreach pins $::shift_pins {
  set shift_latest [expr {max($shift_latest, [group_arrival $pins])}]
}
set depth [dict create]
foreach controller {u_core_clock u_nand_clock} {
  set nets [domain_nets $controller]
  set outputs [lmap cell [select_cells $controller] {get_property [get_pins [$cell getName]/X] arrival_max_rise}]
  dict set depth $controller [expr {[mean [sink_latencies $nets]] - [mean $outputs]}]
}
set nand_lag [expr {max(0.0, [dict get $depth u_core_clock] - [dict get $depth u_nand_clock])}]
set cells 0
foreach pins $::shift_pins {
  set target $shift_latest
  if {[string match u_nand_clock.* [lindex $pins 0]]} {
    set target [expr {$shift_latest + $nand_lag}]
  }
  for {set round 0} {$round < 8} {incr round} {
    set short [expr {$target - [group_arrival $pins]}]
    if {$short <= $::balance_tolerance} {
      break
    }
    set cell sky130_fd_sc_hd__clkbuf_2
    if {$short > 0.5} {
      set cell sky130_fd_sc_hd__clkdlybuf4s15_1
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clk_balance
    estimate_parasitics -placement
    incr cells
  }
  # The cell next to the twelve AND-OR copies drives them at size 8: a
  # clkbuf_2 there left 0.73 ns of slew on their shift inputs (r32).
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex [get_pins $pins] 0]] -filter "direction == output"]]
  set driver_inst [$block findInst [get_full_name $driver]]
  if {[string match clk_balance* [$driver_inst getName]] && ![regexp {__clkbuf_(8|16)$} [[$driver_inst getMaster] getName]]} {
    $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  }
}
puts [format "clk_shift balanced to %.3f ns at the three controllers, %.3f ns more at clk_nand's, with %d cells" $shift_latest $nand_lag $cells]
release_enable_latches

# CONTROLLER CELLS HELD
# The repairs after the tree size every cell for area once any end fails,
# so the AND-OR copies, their latch and their shift select's AND are held
# as built.
foreach controller {u_core_clock u_nand_clock} {
  foreach cell [select_cells $controller] {
    $cell setDoNotTouch 1
  }
  foreach name {u_enable_latch.u_cell u_shift_select.u_cell} {
    [$block findInst $controller.$name] setDoNotTouch 1
  }
}
