set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

# PORT BUFFER
set pin_loads [[[$block findBTerm scan_en] getNet] getITerms]
set port_buffer [[lindex $pin_loads 0] getInst]
if {[llength $pin_loads] != 1 || ![regexp {__buf_\d+$} [[$port_buffer getMaster] getName]]} {
  utl::error FLW 961 "scan_en drives more than one port buffer"
}
set port_net [[$port_buffer findITerm X] getNet]

# CONTROLLER LOADS
# The shift select's AND and the first stage of the scan_en synchronizer of
# each controller, taken off wherever repair at placement left them.
set controller_pins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach controller {u_core_clock u_nand_clock} {
    if {$name eq "$controller.u_shift_select.u_cell"} {
      dict lappend controller_pins $controller [$inst findITerm A]
    } elseif {[string match "$controller.u_scan_en_sync.stage1*" $name]} {
      dict lappend controller_pins $controller [$inst findITerm D]
    }
  }
}
set emptied {}
foreach controller {u_core_clock u_nand_clock} {
  if {![dict exists $controller_pins $controller] || [llength [dict get $controller_pins $controller]] != 2} {
    utl::error FLW 962 "$controller has no shift select or scan_en synchronizer"
  }
  foreach iterm [dict get $controller_pins $controller] {
    lappend emptied [$iterm getNet]
    $iterm disconnect
  }
}

# Buffers and inverters of the repair tree that now drive nothing go.
while {$emptied ne ""} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {$net eq $port_net || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {__(clk)?(buf|inv)_\d+$} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend emptied $input
}

# Places a buffer of the tree at {x y} between the net given and a new net,
# and returns the new net.
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $output
  return $output
}

# SCAN FLOP ROOT
# Every other load of the port buffer moves behind a root buffer beside it,
# so that the port buffer drives only the two roots.
lassign [$port_buffer getLocation] port_x port_y
set scan_net [odb::dbNet_create $block scan_en_scan]
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
set root [odb::dbInst_create $block $root_master scan_en_scan_root]
$root setLocation $port_x $port_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm X] connect $scan_net

# Repeaters at most max_segment apart along a route that runs first along
# x, then along y, from a net driven at {x y}. Returns the far end's net.
proc repeater_run {name master x y to_x to_y input max_segment} {
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set parts [expr {max(1, int(ceil(double($length) / $max_segment)))}]
  set net $input
  for {set index 1} {$index < $parts} {incr index} {
    set along [expr {round(double($length) * $index / $parts)}]
    if {$along <= abs($to_x - $x)} {
      set point_x [expr {$x + ($to_x > $x ? $along : -$along)}]
      set point_y $y
    } else {
      set point_x $to_x
      set point_y [expr {$y + ($to_y > $y ? 1 : -1) * ($along - abs($to_x - $x))}]
    }
    set net [tree_buffer ${name}_$index $master $point_x $point_y $net]
  }
  return $net
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# CONTROLLER BRANCHES
# A trunk runs from the port buffer along its row to the column of the
# controllers and forks there into one branch for each controller.
set max_segment [expr {round(600.0 * $dbu)}]
lassign [centre_of [concat {*}[dict values $controller_pins]]] column_x
set trunk_net [repeater_run scan_en_trunk $buffer_master $port_x $port_y $column_x $port_y $port_net $max_segment]
foreach controller {u_core_clock u_nand_clock} {
  set pins [dict get $controller_pins $controller]
  lassign [centre_of $pins] to_x to_y
  set name scan_en_[string map {u_ "" _clock ""} $controller]
  set net [tree_buffer ${name}_fork $buffer_master $column_x $port_y $trunk_net]
  set net [repeater_run $name $buffer_master $column_x $port_y $to_x $to_y $net $max_segment]
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "scan_en branch to %s: %.0f um from the port buffer" $controller \
    [expr {(abs($port_x - $column_x) + abs($port_y - $to_y) + abs($column_x - $to_x)) / double($dbu)}]]
}

# KEPT FROM REPAIR
# The repairs after the tree, at global route and in the ECO rounds
# rebuffer a net by its fanout and length, and on the one scan_en net the
# repair at placement had put the controllers at the end of a chain of 18
# buffers through the scan flops. The port net, the branches and every
# buffer of the tree are therefore dont_touch. The root's own net stays
# free for repair, but the root itself is kept, since removing it would put
# the scan flops back on the port net.
$port_net setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getName] ne "scan_en_scan_root"} {
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
}
