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

source [file join [file dirname [info script]] clock_sinks.tcl]
set ::dfi_registers [concat [dfi_output_registers] [dfi_input_registers]]

# TREE OF ONE DOMAIN
# Every path from the controller's mux to a register has the same stages:
# a root buffer beside the mux, a trunk buffer amid its branches, a branch
# buffer amid its leaves, a leaf buffer amid its units, and a clock gate. Registers without a gate hang on
# leaves of their own, which the balance after the tree delays by the
# missing gate. A stage of our own for each level keeps the tree four cells
# deep; the tree builder's clusters and H-tree took seven to nine.
#
# A clock gate is copied, with the same enable inputs, for each share of its
# registers (at most 10 within 50 um), so that no gate needs a tree below it.
proc build_tree {domain root_name} {
  global block dbu dfi_registers
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 973 "no clock root $root_name"
  }
  set root_net [output_net $root X]
  lassign [$root getLocation] root_x root_y
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

  # UNITS
  # {pin x y kind}: kind is gated, direct, dfi (a DFI port register) or
  # dfigate (the gate of a share of them).
  set units {}
  set copies 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} {
      set kind [expr {[$gate getName] in $dfi_registers ? "dfi" : "direct"}]
      lappend units [list $iterm {*}[position $iterm] $kind]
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
    # DFI port registers take shares of their own, which join the DFI leaves.
    set shares {}
    set port_loads [lmap load $loads {expr {[[[lindex $load 0] getInst] getName] in $dfi_registers ? $load : [continue]}}]
    set other_loads [lmap load $loads {expr {[[[lindex $load 0] getInst] getName] in $dfi_registers ? [continue] : $load}}]
    foreach {group kind} [list $other_loads gated $port_loads dfigate] {
      if {$group ne ""} {
        foreach share [split_items $group 10 [expr {round(50.0 * $dbu)}]] {
          lappend shares [list $share $kind]
        }
      }
    }
    lassign [lindex $shares 0] share kind
    foreach load $share {
      if {[[lindex $load 0] getNet] ne $gated} {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $gated
      }
    }
    $gate swapMaster $gate_master
    $gate setLocation {*}[centre $share]
    $gate setPlacementStatus PLACED
    lappend units [list $iterm {*}[$gate getLocation] $kind]
    set index 0
    foreach entry [lrange $shares 1 end] {
      lassign $entry share kind
      incr index
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin [$gate getITerms] {
        set name [[$pin getMTerm] getName]
        if {$name ni {CLK GCLK} && [$pin getNet] ne "NULL"} {
          [$copy findITerm $name] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $share {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      $copy setLocation {*}[centre $share]
      $copy setPlacementStatus PLACED
      set pin [$copy findITerm CLK]
      $pin connect $root_net
      lappend units [list $pin {*}[$copy getLocation] $kind]
      incr copies
    }
  }

  # LEAVES
  # At most 16 gates or 20 registers within 150 um, each kind apart. With 32
  # registers the clock-pin slew at typical came to 200 ps against 150 ps.
  set leaves {}
  foreach kind {gated direct dfi dfigate} {
    set members [lsearch -all -inline -index 3 $units $kind]
    if {$members eq ""} {
      continue
    }
    set limit [expr {$kind in {gated dfigate} ? 16 : 20}]
    foreach cluster [split_items $members $limit [expr {round(150.0 * $dbu)}]] {
      lappend leaves [list $cluster {*}[centre $cluster] $kind]
    }
  }

  # BRANCHES
  # At most eight leaves within 400 um; DFI leaves apart, so that the balance
  # can hold them at their own latency.
  set branches {}
  foreach group [list [lsearch -all -inline -not -index 3 $leaves dfi*] [lsearch -all -inline -index 3 $leaves dfi*]] {
    if {$group ne ""} {
      foreach branch [split_items $group 8 [expr {round(400.0 * $dbu)}]] {
        lappend branches [list $branch {*}[centre $branch]]
      }
    }
  }

  # TRUNKS
  # Neighbouring branches, at most eight within 700 um, share a trunk: a
  # root buffer beside the mux drives one wire to a trunk buffer amid them.
  # A trunk of its own for every branch had run 85 wires down the centre
  # channel, a fifth of its met4, and the router took some of them round
  # on met2. The DFI branches, which lie beside the mux and must be early,
  # hang on trunk buffers on the mux itself, one for each half of the north
  # edge.
  set main_branches [lmap branch $branches {expr {[string match dfi* [lindex $branch 0 0 3]] ? [continue] : $branch}}]
  set dfi_branches [lmap branch $branches {expr {[string match dfi* [lindex $branch 0 0 3]] ? $branch : [continue]}}]
  set trunks [split_items $main_branches 8 [expr {round(700.0 * $dbu)}]]
  if {$dfi_branches ne ""} {
    lappend trunks {*}[split_items $dfi_branches 3 [expr {round(1000.0 * $dbu)}]]
  }
  # The root buffers hang on a few fan buffers beside the mux, at most six
  # each: nineteen of them on the mux put 0.33 pF and 0.85 ns of slew there.
  set main_count [llength [lmap trunk $trunks {expr {[string match dfi* [lindex $trunk 0 0 0 3]] ? [continue] : 1}}]]
  set fans [expr {max(1, ($main_count + 5) / 6)}]
  set fan_nets {}
  for {set k 0} {$k < $fans} {incr k} {
    lappend fan_nets [clock_buffer ${domain}_fan_$k $buffer $root_x $root_y $root_net]
  }
  set count 0
  set roots 0
  foreach trunk $trunks {
    set kind [expr {[string match dfi* [lindex $trunk 0 0 0 3]] ? "dfi" : "main"}]
    lassign [centre $trunk] trunk_x trunk_y
    if {$kind eq "dfi"} {
      set driver_net $root_net
    } else {
      set fan_net [lindex $fan_nets [expr {$roots % $fans}]]
      set driver_net [clock_buffer ${domain}_root_$roots $buffer $root_x $root_y $fan_net]
      incr roots
    }
    set trunk_net [clock_buffer ${domain}_trunk_${kind}_$count $buffer $trunk_x $trunk_y $driver_net]
    set branch_count 0
    foreach entry $trunk {
      lassign $entry branch x y
      set branch_net [clock_buffer ${domain}_branch_${kind}_${count}_$branch_count $buffer $x $y $trunk_net]
      set leaf_count 0
      foreach leaf $branch {
        lassign $leaf cluster leaf_x leaf_y leaf_kind
        set leaf_net [clock_buffer ${domain}_leaf_${leaf_kind}_${count}_${branch_count}_$leaf_count $buffer $leaf_x $leaf_y $branch_net]
        foreach unit $cluster {
          set pin [lindex $unit 0]
          $pin disconnect
          $pin connect $leaf_net
        }
        incr leaf_count
      }
      incr branch_count
    }
    incr count
  }
  puts [format "%s: %d units, %d gate copies, %d leaves, %d branches, %d trunks" $domain [llength $units] $copies [llength $leaves] [llength $branches] $count]
}

build_tree clk_core u_core_clock.u_shift_mux.u_cell
build_tree clk_nand u_nand_clock.u_shift_mux.u_cell
build_tree clk_ctl u_ctl_clock.u_cell

# NET FOR THE TREE BUILDER
# The builder makes a tree on the shift clock's net to the three muxes
# alone and keeps the trees above as they are. Its gate trees for clk_ctl
# had left 1.25 ns of slew at their leaves.
set gate_nets {}
set root_nets {}
# The shift clock's tree starts after its port buffer.
set shift_net [[$block findBTerm clk_shift] getNet]
set shift_loads [$shift_net getITerms]
if {[llength $shift_loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $shift_loads 0] getInst] getMaster] getName]]} {
  set shift_net [output_net [[lindex $shift_loads 0] getInst] X]
}
lappend root_nets [$shift_net getName]
set ::clock_tree_nets [list $gate_nets $root_nets]
