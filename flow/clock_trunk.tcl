set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "[$inst getName]/$pin drives no net"
  }
  return $net
}

# Places a clock buffer at {x y} (database units, legalized later) between
# the net given and a new net, and returns the new net.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  return $output
}

# MACRO ROWS
# The four rows of SRAMs, top first, as {bottom top} in database units.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set span [list [$box yMin] [$box yMax]]
    if {$span ni $rows} {
      lappend rows $span
    }
  }
}
set rows [lsort -integer -decreasing -index 1 $rows]
if {[llength $rows] != 4} {
  utl::error FLW 972 "the trunk needs four macro rows, found [llength $rows]"
}

# BANDS
# The centre channel beside each macro row, the north strip, the gaps
# between rows and the south strip are the bands of the trunk, each with its
# height in database units.
set channel_x [expr {([$core xMin] + [$core xMax]) / 2}]
set bands [list [list north [expr {([lindex $rows 0 1] + [$core yMax]) / 2}]]]
for {set r 0} {$r < 4} {incr r} {
  lassign [lindex $rows $r] bottom top
  lappend bands [list row[expr {$r + 1}] [expr {($bottom + $top) / 2}]]
  if {$r < 3} {
    lappend bands [list gap[expr {$r + 1}][expr {$r + 2}] [expr {($bottom + [lindex $rows [expr {$r + 1}] 1]) / 2}]]
  }
}
lappend bands [list south [expr {([$core yMin] + [lindex $rows 3 0]) / 2}]]

# ROOT AND SPINES
# The controller's output mux drives two spine buffers beside it. Their
# nets run down the north and the south half of the centre channel to the
# bands there.
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set root [$block findInst u_core_clock.u_mode_mux.u_cell]
if {$root eq "NULL"} {
  utl::error FLW 973 "no clk_core controller output mux"
}
$root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_4]
set root_net [output_net $root X]
set root_y [lindex [$root getLocation] 1]

# The capture path through each controller (pulse gate, shift mux, mode
# mux) is sized up too, since in capture mode it adds to every latency.
foreach {name size} {
  u_core_clock.u_pulse_gate.u_cell sdlclkp_4 u_core_clock.u_shift_mux.u_cell mux2_4
  u_nand_clock.u_pulse_gate.u_cell sdlclkp_4 u_nand_clock.u_shift_mux.u_cell mux2_4
  u_nand_clock.u_mode_mux.u_cell mux2_4
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "no clock controller cell $name"
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}

set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_north [trunk_buffer clk_core_spine_north $trunk_master $channel_x $root_y $root_net]
set spine_south [trunk_buffer clk_core_spine_south $trunk_master $channel_x $root_y $root_net]

proc position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The band at a height. Hooks run inside a procedure, so the bands are
# global.
set ::clock_bands $bands
proc band_of {y} {
  set band ""
  set distance 0
  foreach entry $::clock_bands {
    lassign $entry name band_y
    if {$band eq "" || abs($y - $band_y) < $distance} {
      set band $name
      set distance [expr {abs($y - $band_y)}]
    }
  }
  return $band
}

# CLOCK GATES
# A clock gate drives its registers without a tree of its own, from amid
# them. Its registers are split by band, and each share is halved along its
# longer side until it holds at most 12 registers within 60 um. The gate
# serves the first share and a copy of it, with the same enable inputs,
# each further share. Without this, registers that one gate clocks across
# the die take a deep tree below the gate, and every other sink waits for
# that tree.
set share_loads 12
set share_span [expr {round(60.0 * $dbu)}]

proc split_loads {loads max_loads max_span} {
  set xs [lmap load $loads {lindex [position $load] 0}]
  set ys [lmap load $loads {lindex [position $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_loads && max($width, $height) <= $max_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap load $loads {list [lindex [position $load] $axis] $load}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_loads $first $max_loads $max_span] [split_loads $second $max_loads $max_span]]
}

proc place_amid {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [position $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set units {}
set copies 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} {
    lappend units [list $iterm {*}[position $iterm]]
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set by_band [dict create]
  foreach load [$gated getITerms] {
    if {![$load isOutputSignal]} {
      dict lappend by_band [band_of [lindex [position $load] 1]] $load
    }
  }
  set shares {}
  dict for {band loads} $by_band {
    lappend shares {*}[split_loads $loads $share_loads $share_span]
  }
  if {$shares eq ""} {
    continue
  }
  $gate swapMaster $gate_master
  place_amid $gate [lindex $shares 0]
  lappend units [list $iterm {*}[$gate getLocation]]
  set index 0
  foreach loads [lrange $shares 1 end] {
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
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    place_amid $copy $loads
    [$copy findITerm CLK] connect $root_net
    lappend units [list [$copy findITerm CLK] {*}[$copy getLocation]]
    incr copies
  }
}
puts "clk_core clock gates: $copies copies"

# TAPS
# The sinks of each band (registers, macros and gates) are cut into runs of
# at most 96 along the band, west and east of the channel apart, and each
# run gets a tap amid it, so that no tap needs more than two levels of tree.
# A band across the die reaches its taps by a rib buffer on each side of
# the channel; the taps of a channel band hang on the spine.
set tap_sinks 96
set by_band [dict create]
foreach unit $units {
  lassign $unit iterm x y
  set band [band_of $y]
  set wide [expr {![string match row* $band]}]
  set side [expr {$wide ? ($x < $channel_x ? "west" : "east") : "channel"}]
  dict lappend by_band "$band $side" $unit
}
set tap_nets [dict create]
dict for {key members} $by_band {
  lassign $key band side
  set band_y [lindex [lsearch -inline -index 0 $bands $band] 1]
  set spine [expr {$band_y > $middle_y ? $spine_north : $spine_south}]
  set axis [expr {$side eq "channel" ? 2 : 1}]
  set members [lsort -integer -index $axis $members]
  set runs [expr {([llength $members] + $tap_sinks - 1) / $tap_sinks}]
  if {$side ne "channel"} {
    set feed [trunk_buffer clk_core_rib_${band}_$side $trunk_master $channel_x $band_y $spine]
  } else {
    set feed $spine
  }
  for {set k 0} {$k < $runs} {incr k} {
    set run [lrange $members [expr {$k * [llength $members] / $runs}] [expr {($k + 1) * [llength $members] / $runs - 1}]]
    set middle [lindex $run [expr {[llength $run] / 2}]]
    set x [expr {$side eq "channel" ? $channel_x : [lindex $middle 1]}]
    set y [expr {$side eq "channel" ? [lindex $middle 2] : $band_y}]
    set name clk_core_tap_${band}_${side}_$k
    set net [trunk_buffer $name $trunk_master $x $y $feed]
    dict set tap_nets $name $net
    foreach unit $run {
      set iterm [lindex $unit 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
}
dict for {name net} $tap_nets {
  puts [format "%-30s %4d sinks" $name [expr {[llength [$net getITerms]] - 1}]]
}

# NETS FOR THE TREE BUILDER
# The builder makes trees on the listed nets alone and keeps the clk_core
# trunk and gates as they are. The gates of clk_nand and clk_ctl get their
# trees first, in a list of their own, so that the trees from the roots of
# those two are then balanced against the gated branches. The second list
# has the clk_core taps, those two roots and the shift clock's net to the
# three muxes.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] && ![string match u_*_clock.* [$inst getName]]} {
    set clock [[[$inst findITerm CLK] getNet] getName]
    set gated [[$inst findITerm GCLK] getNet]
    if {![string match clk_core_tap_* $clock] && $gated ne "NULL"} {
      lappend gate_nets [$gated getName]
    }
  }
}
set root_nets [lmap net [dict values $tap_nets] {$net getName}]
lappend root_nets [[output_net [$block findInst u_nand_clock.u_mode_mux.u_cell] X] getName]
lappend root_nets [[output_net [$block findInst u_ctl_clock.u_cell] X] getName]
lappend root_nets [[[$block findBTerm clk_shift] getNet] getName]
set ::clock_tree_nets [list $gate_nets $root_nets]
