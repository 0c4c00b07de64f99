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
# until each part holds at most max_items within max_span: the longer side
# of their box, or with measure wire its half perimeter, which is the
# Steiner wire of up to three items.
proc split_items {items max_items max_span {measure side}} {
  if {$items eq ""} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set extent [expr {$measure eq "wire" ? $width + $height : max($width, $height)}]
  if {[llength $items] <= $max_items && $extent <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_items [lrange $items 0 [expr {$half - 1}]] $max_items $max_span $measure] \
    [split_items [lrange $items $half end] $max_items $max_span $measure]]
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
# Every mode's clock passes the AND-OR of its controller, which takes the
# largest size, and clk_ctl's mux. The enable latch drives the copies of the
# AND-OR, so it takes size 4 too.
foreach {name size} {
  u_core_clock.u_clock_select.u_cell a22o_4 u_core_clock.u_enable_latch.u_cell dlxtn_4
  u_core_clock.u_shift_select.u_cell and2_4
  u_nand_clock.u_clock_select.u_cell a22o_4 u_nand_clock.u_enable_latch.u_cell dlxtn_4
  u_nand_clock.u_shift_select.u_cell and2_4
  u_ctl_clock.u_cell mux2_8
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "no clock controller cell $name"
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
}

proc driver_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  utl::error FLW 978 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

# The AND-OR and the enable latch of clk_nand take their clock from the pin
# itself, ahead of the pin's buffer, which keeps the controller's own
# registers: that buffer cost 0.24 ns on every path of the tree at the slow
# corner in release 1.0. clk_core's copies stay behind the pin's buffer,
# which takes their inputs off the limits' driver (controller trial). The
# shift select's AND stands beside them, since scan_en must reach every
# copy well within a low phase of clk_shift.
foreach controller {u_core_clock u_nand_clock} {
  set select [$block findInst $controller.u_clock_select.u_cell]
  set latch [$block findInst $controller.u_enable_latch.u_cell]
  set shift_select [$block findInst $controller.u_shift_select.u_cell]
  set port_buffer [driver_of [$select findITerm A1]]
  if {![regexp {__clkbuf_\d+$} [[$port_buffer getMaster] getName]]} {
    utl::error FLW 979 "[$select getName] takes its clock from [$port_buffer getName], not from the pin's buffer"
  }
  if {$controller ni $::env(CLOCK_BUFFERED_CONTROLLERS)} {
    set pin_net [[$port_buffer findITerm A] getNet]
    foreach iterm [list [$select findITerm A1] [$latch findITerm GATE_N]] {
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  lassign [$port_buffer getLocation] x y
  set x [expr {$x + [[$port_buffer getMaster] getWidth]}]
  foreach inst [list $shift_select $latch $select] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Copies of a controller's AND-OR on the same four inputs, abutted in the
# rows below it, each driving a new net. The controller trial chose their
# number: with 59 runs and the DFI root, twelve copies behind the pin's
# buffer put the run roots of clk_core at 0.91 ns from the pin at the slow
# corner with 0.26 ns of slew. On the pin itself six copies took 0.97 ns
# with 0.45 ns of slew and eight 1.04 ns, and a branch level 0.96 ns.
proc select_copies {select count} {
  global block
  set nets [list [output_net $select X]]
  lassign [$select getLocation] x y
  set width [[$select getMaster] getWidth]
  set row_height [expr {round(2.72 * $::dbu)}]
  for {set index 1} {$index < $count} {incr index} {
    set copy [odb::dbInst_create $block [$select getMaster] "[$select getName]_copy$index"]
    foreach pin {A1 A2 B1 B2} {
      [$copy findITerm $pin] connect [[$select findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$copy getName]_net"]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    $copy setLocation [expr {$x + (($index - 1) / 2) * $width}] [expr {$y - (1 + ($index - 1) % 2) * $row_height}]
    $copy setPlacementStatus PLACED
    lappend nets $net
  }
  # No repair may put a buffer between the enable latch and the copies.
  if {[$select findITerm A2] ne "NULL"} {
    [[$select findITerm A2] getNet] setDoNotTouch 1
  }
  return $nets
}

# One leaf: a leaf buffer that drives the registers, behind a clock gate
# (the synthesized one for its first group, a copy with the same enable
# inputs for each further group) or straight on the trunk. The buffer is a
# clkbuf_16 for more than eight registers, a clkbuf_8 for five to eight and
# a clkbuf_4 for fewer. Gates that drove their registers themselves put
# 0.21 ns of slew on the clock pins at the typical corner against 0.15 ns,
# and clkbuf_8 buffers with 16 registers 0.18 ns. A leaf whose pins span
# more than 120 um takes the next size: a clkbuf_4 over four registers
# 240 um apart put 0.165 ns on them, and a clkbuf_8 over eight 0.157 ns.
proc build_leaf {domain leaf driver_net} {
  global block
  set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  lassign $leaf pins x y gate kind
  set size [expr {[llength $pins] <= 4 ? 4 : ([llength $pins] <= 8 ? 8 : 16)}]
  # The DFI output registers take the largest leaf buffer, since a slow
  # clock edge adds to their clock-to-output delay.
  if {$kind > 0} {
    set size 16
  }
  set xs [list $x]
  set ys [list $y]
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > 120.0 && $size < 16} {
    set size [expr {$size * 2}]
  }
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
  if {$gate eq "" && $kind == 2} {
    # An ungated DFI output leaf takes a buffer in place of the gate, so
    # that it stays level with the gated ones beside it.
    set match [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    set match_net [clock_buffer ${domain}_match_[dict get $::tree_counts leaves] $match $x $y $driver_net]
    set leaf_net [clock_buffer ${domain}_leaf_[dict get $::tree_counts leaves] $buffer $x $y $match_net]
  } elseif {$gate eq ""} {
    set leaf_net [clock_buffer ${domain}_leaf_[dict get $::tree_counts leaves] $buffer $x $y $driver_net]
  } elseif {![dict exists $::gate_used $gate]} {
    dict set ::gate_used $gate 1
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $driver_net
    $gate swapMaster $gate_master
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    set gate_net [[$gate findITerm GCLK] getNet]
  } else {
    set copies [dict get $::tree_counts copies]
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copies"]
    foreach pin [$gate getITerms] {
      set name [[$pin getMTerm] getName]
      if {$name ni {CLK GCLK} && [$pin getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$pin getNet]
      }
    }
    set gate_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$copies"]
    $gate_net setSigType CLOCK
    [$copy findITerm GCLK] connect $gate_net
    [$copy findITerm CLK] connect $driver_net
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    dict incr ::tree_counts copies
  }
  if {$gate ne ""} {
    set leaf_net [clock_buffer ${domain}_leaf_[dict get $::tree_counts leaves] $buffer $x $y $gate_net]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $leaf_net
  }
  dict incr ::tree_counts leaves
}

# Wide wires for the long clock runs: twice the width and spacing on met3
# and met4 halve the resistance per um and keep neighbours off them.
create_ndr -name clock_wide -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
proc wide_clock_net {net} {
  assign_ndr -ndr clock_wide -net [$net getName]
}

# Drives a long wire from {x y} to {to_x to_y} through repeaters at most
# max_segment apart along the route the wire will take: down the centre
# channel from the root, then across. A run that forks to several spines
# ends in a repeater of its own at the fork, since the last segment and
# the fork on one driver reached 0.65 ns of slew at the slow corner once
# routed. Returns the far end's net.
proc clock_run {name x y to_x to_y input max_segment fork} {
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set vertical [expr {abs($to_y - $y)}]
  set length [expr {$vertical + abs($to_x - $x)}]
  set count [expr {int(ceil(double($length) / $max_segment))}]
  if {!$fork} {
    incr count -1
  }
  set parts [expr {$fork ? $count : $count + 1}]
  # Where the last repeater but one can stand within 150 um of the fork,
  # the repeaters go a full segment apart and that one drives the fork, so
  # that a run just over a segment long does not take a stage more. Never
  # ahead of a macro's clock pin (fork 2 there).
  set spacing ""
  if {$fork == 1 && $count > 1 && $length - ($count - 1) * $max_segment <= round(150.0 * $::dbu)} {
    incr count -1
    set spacing $max_segment
  }
  # From a root inside the centre channel the repeaters follow the straight
  # line towards the item, its x held inside the channel, and then go
  # across: stacked at the root's x, the runs' wide wires detoured by up to
  # 330 um and 60 % of their length around each other (r37).
  set channel_x $x
  if {$x >= $::channel_left && $x <= $::channel_right} {
    set channel_x [expr {min(max($to_x, $::channel_left), $::channel_right)}]
  }
  set diagonal [expr {$vertical + abs($channel_x - $x)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$spacing ne "" ? $index * $spacing : round(double($length) * $index / $parts)}]
    if {$diagonal > 0 && $along <= $diagonal} {
      set point_x [expr {round($x + ($channel_x - $x) * double($along) / $diagonal)}]
      set point_y [expr {round($y + ($to_y - $y) * double($along) / $diagonal)}]
    } else {
      set point_x [expr {$channel_x + ($to_x > $channel_x ? 1 : -1) * ($along - $diagonal)}]
      set point_y $to_y
    }
    set net [clock_buffer ${name}_$index $buffer $point_x $point_y $net]
    hold_repeater [lindex [$net getITerms] 0]
    wide_clock_net $net
  }
  return $net
}

# A run's repeater is held where the run puts it, on the row and site there,
# unless that spot lies on a macro, a tap or a repeater held before. Left to the
# legalizer, a repeater meant for the packed gap above a directory macro went
# 430 um along the run, its segment before grew to 1,021 um and reached
# 0.55 ns of slew, and the macro's clock pin became the latest sink (r51).
set ::held_cells [dict create]
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend ::macro_boxes [$inst getBBox]
  } elseif {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend ::held_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ::row_orient [dict create]
foreach row [[ord::get_db_block] getRows] {
  dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
proc hold_repeater {iterm} {
  set inst [$iterm getInst]
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin [$row getOrigin]
  set pitch_x [$site getWidth]
  set pitch_y [$site getHeight]
  lassign [$inst getLocation] x y
  set x [expr {[lindex $origin 0] + round(double($x - [lindex $origin 0]) / $pitch_x) * $pitch_x}]
  set y [expr {[lindex $origin 1] + round(double($y - [lindex $origin 1]) / $pitch_y) * $pitch_y}]
  set width [[$inst getMaster] getWidth]
  if {![dict exists $::row_orient $y]} {
    return
  }
  set margin [expr {round(10.0 * $::dbu)}]
  foreach box $::macro_boxes {
    if {$x + $width > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y + $pitch_y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return
    }
  }
  # Detailed placement pads every cell by a few sites on each side.
  set pad [expr {2 * $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $pitch_x}]
  if {[dict exists $::held_cells $y]} {
    foreach span [dict get $::held_cells $y] {
      lassign $span x0 x1
      if {$x + $width + $pad > $x0 && $x < $x1 + $pad} {
        return
      }
    }
  }
  $inst setLocation $x $y
  $inst setOrient [dict get $::row_orient $y]
  $inst setPlacementStatus FIRM
  dict lappend ::held_cells $y [list $x [expr {$x + $width}]]
}

# CENTRE CHANNEL
# Between the macro columns, 20 um clear of them.
set ::channel_left 0
set ::channel_right [[$block getDieArea] xMax]
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
    set ::channel_left [expr {max($::channel_left, [$box xMax] + round(20.0 * $::dbu))}]
  } else {
    set ::channel_right [expr {min($::channel_right, [$box xMin] - round(20.0 * $::dbu))}]
  }
}
puts [format "centre channel %.1f to %.1f um" [expr {$::channel_left / double($::dbu)}] [expr {$::channel_right / double($::dbu)}]]

source [file join [file dirname [info script]] clock_sinks.tcl]
set ::dfi_set [dict create]
foreach name [dfi_input_registers] {
  dict set ::dfi_set $name 1
}
foreach name [dfi_output_registers] {
  dict set ::dfi_set $name 2
}

# 0 for other sinks, 1 for a DFI input register, 2 for a DFI output register.
proc is_dfi {iterm} {
  set name [[$iterm getInst] getName]
  return [expr {[dict exists $::dfi_set $name] ? [dict get $::dfi_set $name] : 0}]
}

# At most 16 registers within 120 um share a leaf, and the DFI registers
# at most 12 within 100 um, for a sharper edge.
proc leaf_limits {kind} {
  if {$kind > 0} {
    return [list 12 [expr {round(100.0 * $::dbu)}]]
  }
  return [list 16 [expr {round(120.0 * $::dbu)}]]
}

# Buffers over the leaves of a DFI subtree, in halves along the strip
# until a trunk holds at most six leaves. Each buffer stands at the centre
# of what it drives.
proc dfi_subtree {domain kind items net} {
  if {[llength $items] <= 6} {
    foreach leaf $items {
      build_leaf $domain $leaf $net
    }
    return
  }
  set items [lsort -integer -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] {
    lassign [centre $part] x y
    set part_net [clock_buffer ${domain}_${kind}_[dict get $::tree_counts $kind] $buffer $x $y $net]
    dict incr ::tree_counts $kind
    wide_clock_net $part_net
    dfi_subtree $domain $kind $part $part_net
  }
}

# TREE OF ONE DOMAIN
# Every path from the controller's mux to a register passes a root buffer
# beside the mux, the repeaters of its run, a spine buffer amid its trunks,
# a trunk buffer amid its leaves, and a leaf buffer for at most 16
# registers within 120 um, behind a clock gate or straight on the trunk. A
# gate is copied, with the same enable inputs, for each further group of
# its registers. The balance after the tree matches the plain leaves to the
# gated ones. Release 1.0's tree had a branch level between trunk and
# leaf, the pin's buffer on every path, and reached 4.68 ns at the slow
# corner.
proc build_tree {domain root_name {copies 1}} {
  global block dbu
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 973 "no clock root $root_name"
  }
  set root_net [output_net $root X]
  lassign [$root getLocation] root_x root_y
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

  # LEAVES
  # {pins x y gate}: at most 16 registers within 120 um under one gate, or
  # under none (gate "").
  set leaves {}
  set ungated {}
  set direct_macros {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} {
      lassign [position $iterm] pin_x pin_y
      if {[[$gate getMaster] getType] eq "BLOCK" && abs($pin_y - $root_y) > $::far_distance} {
        lappend direct_macros [list [list macro $iterm] $pin_x $pin_y]
      } else {
        lappend ungated [list $iterm $pin_x $pin_y]
      }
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
    foreach kind {0 1 2} {
      set group [lmap load $loads {expr {[is_dfi [lindex $load 0]] == $kind ? $load : [continue]}}]
      foreach cluster [split_items $group {*}[leaf_limits $kind]] {
        lappend leaves [list [lmap item $cluster {lindex $item 0}] {*}[centre $cluster] $gate $kind]
      }
    }
  }
  foreach kind {0 1 2} {
    set group [lmap load $ungated {expr {[is_dfi [lindex $load 0]] == $kind ? $load : [continue]}}]
    foreach cluster [split_items $group {*}[leaf_limits $kind]] {
      lappend leaves [list [lmap item $cluster {lindex $item 0}] {*}[centre $cluster] "" $kind]
    }
  }

  # TRUNKS, SPINES AND RUNS
  # At most ten leaves within 400 um share a trunk buffer and at most six
  # trunks within 600 um a spine buffer (within 800 um the routed slew at a
  # trunk reached 0.53 ns). Trunks more than 1.25 mm below or above the
  # root, and the macro clock pins there, go without a spine. At most four
  # spines within 700 um share a run. Repeaters every 700 um cost 0.39 ns
  # each, more than the wire they cut; a root that drove 1.2 mm reached
  # 0.39 ns of routed slew, and one repeater that fed eight spines over
  # 1.3 mm 0.68 ns.
  set core_leaves [lmap leaf $leaves {expr {[lindex $leaf 4] ? [continue] : $leaf}}]
  set dfi_leaves [lmap leaf $leaves {expr {[lindex $leaf 4] == 1 ? $leaf : [continue]}}]
  set output_leaves [lmap leaf $leaves {expr {[lindex $leaf 4] == 2 ? $leaf : [continue]}}]
  set trunks [split_items $core_leaves 10 [expr {round(400.0 * $dbu)}]]
  set near_trunks {}
  set far_items $direct_macros
  foreach trunk $trunks {
    lassign [centre $trunk] trunk_x trunk_y
    if {abs($trunk_y - $root_y) > $::far_distance} {
      lappend far_items [list [list trunk $trunk] $trunk_x $trunk_y]
    } else {
      lappend near_trunks [list $trunk $trunk_x $trunk_y]
    }
  }
  set spines [split_items $near_trunks 6 [expr {round(600.0 * $dbu)}]]
  set spine_items [lmap spine $spines {list $spine {*}[centre $spine]}]

  # FAR RUNS
  # In clk_core each far trunk takes a run of its own, whose last repeater
  # drives the trunk's leaves. Three far trunks on one fork put a fork
  # stage and a trunk stage (0.37 and 0.31 ns) on each of the seven latest
  # runs, with only 150 to 280 um of fork wire (r47). Far macro pins need
  # no trunk and share a run, at most three on 300 um of fork wire: with
  # four items within 700 um a row 4 read register hung on 1.1 mm of fork
  # wire (r24), and two trunks 434 um apart took 0.42 ns at the fork (r39).
  # The other trees keep three far items within a 300 um box.
  if {$domain eq "clk_core"} {
    set far_runs [lmap item $far_items {expr {[lindex $item 0 0] eq "trunk" ? [list $item] : [continue]}}]
    set far_macros [lmap item $far_items {expr {[lindex $item 0 0] eq "macro" ? $item : [continue]}}]
    set far_runs [concat $far_runs [split_items $far_macros 3 [expr {round(300.0 * $dbu)}] wire]]
  } else {
    set far_runs [split_items $far_items 3 [expr {round(300.0 * $dbu)}]]
  }
  set runs [concat [split_items $spine_items $::env(CLOCK_RUN_SPINES) [expr {round(700.0 * $dbu)}]] $far_runs]
  set max_segment [expr {round(1200.0 * $dbu)}]
  set fork_distance [expr {round(500.0 * $dbu)}]

  # RUNS
  # Each run's root buffer drives a wide wire towards the item of the run
  # nearest the mux, through repeaters at most 1.2 mm apart, the last at
  # that item, where the run forks; a run within 500 um of the mux forks at
  # the root itself. Repeaters 1.35 mm apart routed to 1.65 mm of wire and
  # 0.56 ns of slew (run r23). Its items are spines, far trunks, or far
  # macros' clock pins, which need no leaf, only the clock-path slew limit,
  # and are padded by the balance.
  set ::tree_counts [dict create copies 0 leaves 0 output 0 input 0]
  set ::gate_used [dict create]
  set run_count 0
  set spine_count 0
  set trunk_count 0

  # COPIES OF THE AND-OR
  # The DFI roots and the run roots hang on the AND-OR and its copies, taken
  # in order of their direction from the root, so that each copy drives
  # neighbours.
  set ordered [lmap run $runs {
    lassign [centre $run] x y
    list [expr {atan2($y - $root_y, $x - $root_x)}] $run
  }]
  set runs [lmap entry [lsort -real -index 0 $ordered] {lindex $entry 1}]
  set select_nets [select_copies $root $copies]
  set roots [expr {($dfi_leaves ne "") + ($output_leaves ne "")}]
  set per_copy [expr {int(ceil(([llength $runs] + $roots) / double($copies)))}]
  set run_drivers {}
  for {set index $roots} {$index < [llength $runs] + $roots} {incr index} {
    lappend run_drivers [lindex $select_nets [expr {$index / $per_copy}]]
  }

  foreach run $runs run_driver $run_drivers {
    set run_x ""
    foreach item $run {
      lassign $item payload x y
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      if {$run_x eq "" || $distance < $nearest} {
        set nearest $distance
        set run_x $x
        set run_y $y
      }
    }
    set run_net [clock_buffer ${domain}_root_$run_count $buffer $root_x $root_y $run_driver]
    wide_clock_net $run_net
    set forked [expr {abs($run_x - $root_x) + abs($run_y - $root_y) > $fork_distance}]
    if {$forked} {
      set macros [llength [lmap item $run {expr {[lindex $item 0 0] eq "macro" ? 1 : [continue]}}]]
      set run_net [clock_run ${domain}_repeater_${run_count} $root_x $root_y $run_x $run_y $run_net $max_segment \
        [expr {$macros ? 2 : 1}]]
    }
    foreach item $run {
      lassign $item payload item_x item_y
      if {[lindex $payload 0] eq "macro"} {
        set pin [lindex $payload 1]
        $pin disconnect
        $pin connect $run_net
      } elseif {[lindex $payload 0] eq "trunk"} {
        # The same for a run that serves one trunk, whose repeater drives
        # the leaves.
        if {$forked && [llength $run] == 1} {
          set trunk_net $run_net
        } else {
          set trunk_net [clock_buffer ${domain}_trunk_$trunk_count $buffer $item_x $item_y $run_net]
        }
        foreach leaf [lindex $payload 1] {
          build_leaf $domain $leaf $trunk_net
        }
        incr trunk_count
      } elseif {$forked && [llength $run] == 1} {
        # A run that serves one spine ends in a repeater at the spine's
        # centre, which drives the trunks itself: a spine buffer there
        # would only add a stage.
        foreach trunk_item $payload {
          lassign $trunk_item trunk trunk_x trunk_y
          if {[llength $payload] == 1} {
            set trunk_net $run_net
          } else {
            set trunk_net [clock_buffer ${domain}_trunk_$trunk_count $buffer $trunk_x $trunk_y $run_net]
          }
          foreach leaf $trunk {
            build_leaf $domain $leaf $trunk_net
          }
          incr trunk_count
        }
      } else {
        set spine_net [clock_buffer ${domain}_spine_$spine_count $buffer $item_x $item_y $run_net]
        wide_clock_net $spine_net
        foreach trunk_item $payload {
          lassign $trunk_item trunk trunk_x trunk_y
          set trunk_net [clock_buffer ${domain}_trunk_$trunk_count $buffer $trunk_x $trunk_y $spine_net]
          foreach leaf $trunk {
            build_leaf $domain $leaf $trunk_net
          }
          incr trunk_count
        }
        incr spine_count
      }
    }
    incr run_count
  }

  # DFI REGISTERS
  # The output registers and the input registers each take a subtree of
  # their own along the north strip, below a root buffer beside the mux.
  # The balance sets each subtree's arrival by delay cells ahead of its
  # root alone. The read-data hold delays follow the input registers.
  foreach kind {output input} items [list $output_leaves $dfi_leaves] {
    if {$items ne ""} {
      set subtree_net [clock_buffer ${domain}_${kind}_root $buffer $root_x $root_y $root_net]
      wide_clock_net $subtree_net
      dfi_subtree $domain $kind $items $subtree_net
    }
  }
  set leaf_count [dict get $::tree_counts leaves]
  set copies [dict get $::tree_counts copies]
  puts [format "%s: %d leaves (%d gate copies), %d trunks, %d spines, %d runs, DFI leaves %d output and %d input under %d and %d buffers" \
    $domain $leaf_count $copies $trunk_count $spine_count $run_count [llength $output_leaves] [llength $dfi_leaves] \
    [dict get $::tree_counts output] [dict get $::tree_counts input]]
}

# Sinks more than 1.25 mm from the root in height, the tracker, the walker
# and the directory, hang on taps of their own; there the macro clock pins
# take the tap's net without a leaf, and trunks go without a spine.
set ::far_distance [expr {round(1250.0 * $::dbu)}]
build_tree clk_core u_core_clock.u_clock_select.u_cell $::env(CLOCK_SELECT_COPIES)

# CLK_NAND TRUNK TO THE READ STAGES
# The outbound read stages stand at the bottom of the gap between rows 2
# and 3, about 1.2 mm above the clk_nand root, and every other clk_nand
# register in the south strip. Left to the tree of one domain, the read
# stages would share the strip's runs and spines. Their clock pins are held
# off the root net while the strip's tree is built, and then take a trunk
# of their own: a root buffer beside the AND-OR, wide wire up the centre
# channel with repeaters at most 1.2 mm apart, a trunk buffer amid each
# group of ten leaves and a plain leaf buffer for each 16 registers, with
# no clock gate on the way.
set nand_root [$block findInst u_nand_clock.u_clock_select.u_cell]
set nand_root_net [output_net $nand_root X]
set read_hold [odb::dbNet_create $block clk_nand_read_hold]
foreach iterm [$nand_root_net getITerms] {
  if {![$iterm isOutputSignal] && [is_outbound [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $read_hold
  }
}
if {[llength [$read_hold getITerms]] == 0} {
  utl::error FLW 985 "no read stage registers on the clk_nand root"
}

build_tree clk_nand u_nand_clock.u_clock_select.u_cell

set read_pins [lmap iterm [$read_hold getITerms] {list $iterm {*}[position $iterm]}]
set read_leaves [lmap cluster [split_items $read_pins 16 [expr {round(120.0 * $dbu)}]] {
  list [lmap item $cluster {lindex $item 0}] {*}[centre $cluster] "" 0
}]
set read_trunks [split_items $read_leaves 10 [expr {round(400.0 * $dbu)}]]
lassign [centre [lmap trunk $read_trunks {list {} {*}[centre $trunk]}]] fork_x fork_y
lassign [$nand_root getLocation] root_x root_y
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set read_net [clock_buffer clk_nand_read_root $buffer $root_x $root_y $nand_root_net]
wide_clock_net $read_net
set read_net [clock_run clk_nand_read_repeater $root_x $root_y $fork_x $fork_y $read_net [expr {round(1200.0 * $dbu)}] 1]
set index 0
foreach trunk $read_trunks {
  lassign [centre $trunk] x y
  set trunk_net [clock_buffer clk_nand_trunk_read_$index $buffer $x $y $read_net]
  foreach leaf $trunk {
    build_leaf clk_nand $leaf $trunk_net
  }
  incr index
}
odb::dbNet_destroy $read_hold
puts [format "clk_nand read stages: %d registers on %d leaves under %d trunks, fork at %.1f %.1f um" [llength $read_pins] \
  [llength $read_leaves] [llength $read_trunks] [expr {$fork_x / double($dbu)}] [expr {$fork_y / double($dbu)}]]
build_tree clk_ctl u_ctl_clock.u_cell

# SHIFT CLOCK TO THE CONTROLLERS
# clk_shift reaches each controller (the AND-OR and its copies, or clk_ctl's
# mux) through a root buffer of its own beside the port buffer and a run of
# wide wire with repeaters at most 1.2 mm apart (one repeater on 3.8 mm to
# the clk_nand mux left 0.87 ns of slew); the balance then pads the early
# ones to the latest. The tree builder's H-tree to these pins was seven
# cells and 3.7 ns deep, which put the clk_ctl registers 2.4 ns after
# clk_core's in capture.
set shift_net [[$block findBTerm clk_shift] getNet]
set shift_loads [$shift_net getITerms]
if {[llength $shift_loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $shift_loads 0] getInst] getMaster] getName]]} {
  set shift_net [output_net [[lindex $shift_loads 0] getInst] X]
}
set shift_driver ""
set targets [dict create]
foreach iterm [$shift_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set shift_driver [$iterm getInst]
  } else {
    regsub {_copy\d+$} [[$iterm getInst] getName] {} target
    dict lappend targets $target $iterm
  }
}
lassign [$shift_driver getLocation] shift_x shift_y
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set count 0
set ::shift_pins {}
dict for {target pins} $targets {
  lassign [position [lindex $pins 0]] x y
  set net [clock_buffer clk_shift_root_$count $buffer $shift_x $shift_y $shift_net]
  wide_clock_net $net
  set net [clock_run clk_shift_repeater_$count $shift_x $shift_y $x $y $net [expr {round(1200.0 * $dbu)}] 0]
  set names {}
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend ::shift_pins $names
  incr count
}
puts "clk_shift: $count roots to the controllers"

# NETS FOR THE TREE BUILDER
# Every tree above stands as built; the builder's own step is given the
# shift clock's port net alone, which it leaves as it is.
set ::clock_tree_nets [list {} [list [$shift_net getName]]]
