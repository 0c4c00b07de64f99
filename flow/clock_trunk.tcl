# Hooks run inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block $::block

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "[$inst getName]/$pin drives no net"
  }
  return $net
}

proc position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a clock buffer at {x y} (database units, legalized later) between
# the net given and a new net, and returns the new net.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Cuts a list of items {payload x y ...} in halves along the longer side
# until each part holds at most max_items within max_span.
proc split_items {items max_items max_span} {
  if {$items eq ""} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_items && max($width, $height) <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_items [lrange $items 0 [expr {$half - 1}]] $max_items $max_span] \
    [split_items [lrange $items $half end] $max_items $max_span]]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# CLOCK CONTROLLERS
# Every mode's clock passes the pulse gate and the shift mux, and the mux
# drives the trunk, so both are sized up.
foreach {name size} {
  u_core_clock.u_pulse_gate.u_cell sdlclkp_4 u_core_clock.u_shift_mux.u_cell mux2_4
  u_nand_clock.u_pulse_gate.u_cell sdlclkp_4 u_nand_clock.u_shift_mux.u_cell mux2_4
  u_ctl_clock.u_cell mux2_4
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "no clock controller cell $name"
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
}

# One branch: a clock gate (the synthesized one for its first group, a copy
# with the same enable inputs for each further group) or a plain buffer,
# and a leaf buffer for each of its leaves.
proc build_branch {domain branch driver_net} {
  global block
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  lassign $branch group x y gate
  set index [dict get $::tree_counts branches]
  if {$gate eq ""} {
    set branch_net [clock_buffer ${domain}_branch_$index $buffer $x $y $driver_net]
  } elseif {![dict exists $::gate_used $gate]} {
    dict set ::gate_used $gate 1
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $driver_net
    $gate swapMaster $gate_master
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    set branch_net [[$gate findITerm GCLK] getNet]
  } else {
    set copies [dict get $::tree_counts copies]
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copies"]
    foreach pin [$gate getITerms] {
      set name [[$pin getMTerm] getName]
      if {$name ni {CLK GCLK} && [$pin getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$pin getNet]
      }
    }
    set branch_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$copies"]
    $branch_net setSigType CLOCK
    [$copy findITerm GCLK] connect $branch_net
    [$copy findITerm CLK] connect $driver_net
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    dict incr ::tree_counts copies
  }
  foreach leaf $group {
    lassign $leaf pins leaf_x leaf_y
    set leaf_net [clock_buffer ${domain}_leaf_[dict get $::tree_counts leaves] $buffer $leaf_x $leaf_y $branch_net]
    foreach pin $pins {
      $pin disconnect
      $pin connect $leaf_net
    }
    dict incr ::tree_counts leaves
  }
  dict incr ::tree_counts branches
}

source [file join [file dirname [info script]] clock_sinks.tcl]
set ::dfi_set [dict create]
foreach name [concat [dfi_output_registers] [dfi_input_registers]] {
  dict set ::dfi_set $name 1
}
proc is_dfi {iterm} {
  return [dict exists $::dfi_set [[$iterm getInst] getName]]
}

# TREE OF ONE DOMAIN
# Every path from the controller's mux to a register passes the same five
# cells: a root buffer beside the mux, a spine buffer amid its trunks, a
# trunk buffer amid its branches, a clock gate or a plain branch buffer amid
# its leaves, and a leaf buffer amid at most 20 registers. The gates stand
# as high as their fan-out allows: a gate is copied, with the same enable
# inputs, for each group of at most eight of its leaves within 400 um, so
# that no gate drives more than a branch. Registers without a gate take a
# plain buffer at that level, which the balance after the tree matches to
# the gates. The old tree, with the gates copied down to the leaves and
# four buffer levels above them, was seven cells deep and reached 4.6 ns.
proc build_tree {domain root_name} {
  global block dbu
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 973 "no clock root $root_name"
  }
  set root_net [output_net $root X]
  lassign [$root getLocation] root_x root_y
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

  # LEAVES
  # {pins x y gate}: at most 16 registers within 120 um under one gate, or
  # without one (gate ""). With 32 registers a leaf's clock-pin slew came to
  # 200 ps at typical against 150 ps, and 20 within 150 um still cost
  # 0.56 ns at the slow corner.
  set leaves {}
  set ungated {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} {
      lappend ungated [list $iterm {*}[position $iterm]]
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap load [$gated getITerms] {
      if {[$load isOutputSignal]} continue
      list $load {*}[position $load]
    }]
    if {$loads eq ""} {
      continue
    }
    foreach kind {0 1} {
      set group [lmap load $loads {expr {[is_dfi [lindex $load 0]] == $kind ? $load : [continue]}}]
      foreach cluster [split_items $group 16 [expr {round(120.0 * $dbu)}]] {
        lappend leaves [list [lmap item $cluster {lindex $item 0}] {*}[centre $cluster] $gate $kind]
      }
    }
  }
  foreach kind {0 1} {
    set group [lmap load $ungated {expr {[is_dfi [lindex $load 0]] == $kind ? $load : [continue]}}]
    foreach cluster [split_items $group 16 [expr {round(120.0 * $dbu)}]] {
      lappend leaves [list [lmap item $cluster {lindex $item 0}] {*}[centre $cluster] "" $kind]
    }
  }

  # BRANCHES
  # {leaves x y gate}: at most four leaves of one gate within 250 um. Eight
  # within 400 um left 0.45 ns of slew at the leaves' inputs.
  set branches {}
  set dfi_branches {}
  set by_gate [dict create]
  foreach leaf $leaves {
    dict lappend by_gate [lrange $leaf 3 4] $leaf
  }
  dict for {key members} $by_gate {
    lassign $key gate kind
    foreach group [split_items $members 4 [expr {round(250.0 * $dbu)}]] {
      if {$kind} {
        lappend dfi_branches [list $group {*}[centre $group] $gate]
      } else {
        lappend branches [list $group {*}[centre $group] $gate]
      }
    }
  }

  # TRUNKS AND SPINES
  # At most six branches within 500 um share a trunk buffer, and the trunks
  # fall into spines of at most six, each with a root buffer of its own
  # beside the mux, which drives the one long wire to it. 32 roots put
  # 1.4 ns on the mux, and spines of ten trunks left 0.92 ns of slew. A
  # spine more than 1.0 mm from the mux gets a repeater halfway to it, since
  # one clkbuf_16 on 3 mm of wire left 0.62 ns of slew, and on 1.2 mm
  # 0.78 ns once routed.
  set trunks [split_items $branches 6 [expr {round(500.0 * $dbu)}]]
  set trunk_items [lmap trunk $trunks {list $trunk {*}[centre $trunk]}]
  set spine_size [expr {min(6, max(1, ([llength $trunk_items] + 7) / 8))}]
  set spines [split_items $trunk_items $spine_size [expr {round(4000.0 * $dbu)}]]
  set repeat_distance [expr {round(1000.0 * $dbu)}]

  # DFI PORT REGISTERS
  # Their branches hang on root buffers of their own beside the mux, at
  # most six within 1,200 um each, two cells above the leaves where the
  # rest of the domain has four: the output budget leaves them at most
  # 2.98 ns of latency at the slow corner, which the full depth does not
  # reach.
  set dfi_roots [split_items $dfi_branches 6 [expr {round(1200.0 * $dbu)}]]

  set ::tree_counts [dict create copies 0 branches 0 leaves 0]
  set ::gate_used [dict create]
  set spine_count 0
  set trunk_count 0
  foreach spine $spines {
    lassign [centre $spine] spine_x spine_y
    set root_buffer_net [clock_buffer ${domain}_root_$spine_count $buffer $root_x $root_y $root_net]
    if {abs($spine_x - $root_x) + abs($spine_y - $root_y) > $repeat_distance} {
      set root_buffer_net [clock_buffer ${domain}_repeater_$spine_count $buffer [expr {($root_x + $spine_x) / 2}] [expr {($root_y + $spine_y) / 2}] $root_buffer_net]
    }
    set spine_net [clock_buffer ${domain}_spine_$spine_count $buffer $spine_x $spine_y $root_buffer_net]
    foreach trunk_item $spine {
      lassign $trunk_item trunk trunk_x trunk_y
      set trunk_net [clock_buffer ${domain}_trunk_$trunk_count $buffer $trunk_x $trunk_y $spine_net]
      foreach branch $trunk {
        build_branch $domain $branch $trunk_net
      }
      incr trunk_count
    }
    incr spine_count
  }
  set dfi_count 0
  foreach group $dfi_roots {
    set trunk_net [clock_buffer ${domain}_trunk_dfi_$dfi_count $buffer $root_x $root_y $root_net]
    foreach branch $group {
      build_branch $domain $branch $trunk_net
    }
    incr dfi_count
  }
  set leaf_count [dict get $::tree_counts leaves]
  set branch_count [dict get $::tree_counts branches]
  set copies [dict get $::tree_counts copies]
  puts [format "%s: %d leaves, %d branches (%d gate copies), %d trunks, %d spines, %d DFI roots" $domain $leaf_count $branch_count $copies $trunk_count $spine_count $dfi_count]
}

build_tree clk_core u_core_clock.u_shift_mux.u_cell
build_tree clk_nand u_nand_clock.u_shift_mux.u_cell
build_tree clk_ctl u_ctl_clock.u_cell

# SHIFT CLOCK TO THE THREE MUXES
# clk_shift reaches each controller's mux through a root buffer of its own
# beside the port buffer, with a repeater halfway on a wire past 1.0 mm; the
# balance then pads the early ones to the latest. The tree builder's H-tree
# to these three pins was seven cells and 3.7 ns deep, which put the
# clk_ctl registers 2.4 ns after clk_core's in capture.
set shift_net [[$block findBTerm clk_shift] getNet]
set shift_loads [$shift_net getITerms]
if {[llength $shift_loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $shift_loads 0] getInst] getMaster] getName]]} {
  set shift_net [output_net [[lindex $shift_loads 0] getInst] X]
}
set shift_driver ""
foreach iterm [$shift_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set shift_driver [$iterm getInst]
  }
}
lassign [$shift_driver getLocation] shift_x shift_y
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set count 0
set ::shift_pins {}
foreach iterm [$shift_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [position $iterm] x y
  set net [clock_buffer clk_shift_root_$count $buffer $shift_x $shift_y $shift_net]
  if {abs($x - $shift_x) + abs($y - $shift_y) > round(1000.0 * $dbu)} {
    set net [clock_buffer clk_shift_repeater_$count $buffer [expr {($x + $shift_x) / 2}] [expr {($y + $shift_y) / 2}] $net]
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::shift_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr count
}
puts "clk_shift: $count roots to the controllers' muxes"

# NETS FOR THE TREE BUILDER
# Every tree above stands as built; the builder's own step is given the
# shift clock's port net alone, which it leaves as it is.
set ::clock_tree_nets [list {} [list [$shift_net getName]]]
