source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set ::max_length 600
if {[info exists ::env(SCAN_MAX_LENGTH)] && $::env(SCAN_MAX_LENGTH) ne ""} {
  set ::max_length $::env(SCAN_MAX_LENGTH)
}
set ::bin_width 0.1
set dfi_patterns {u_datapath.dfi_wrdata* u_sequencer.dfi_* u_datapath.port_data* u_datapath.port_valid*}
estimate_parasitics -placement

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers, inverters and delay cells: returns -1 for other cells, else
# whether the cell inverts.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk)?inv(lp)?_\d+$} $master]} {
    return 1
  }
  if {[regexp {__(clk)?(buf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|dlybuf\w+)_\d+$} $master]} {
    return 0
  }
  return -1
}

# CHAINS AS STITCHED
# Each chain is its index, clock label, ports, members and segments. A
# segment is its domain, its members and the lockup latch ahead of it; a
# chain within one domain is a single segment without a latch.
set stitched {}
set lockup ""
set file [open $::env(RESULTS_DIR)/3_scan_chains.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index domain length in out]} {
    lappend stitched [list $index $domain $in $out {} [list [list $domain {} ""]]]
    set lockup ""
  } elseif {[regexp {^  segment (\S+) \d+$} $line -> domain]} {
    set segments [lindex $stitched end 5]
    if {[lindex $segments end 1] eq ""} {
      set segments [lrange $segments 0 end-1]
    }
    lappend segments [list $domain {} $lockup]
    lset stitched end 5 $segments
    set lockup ""
  } elseif {[regexp {^  lockup (\S+)$} $line -> name]} {
    set lockup [$block findInst $name]
    if {$lockup eq "NULL"} {
      utl::error FLW 934 "the stitched chains list the lockup latch $name, which the block lacks"
    }
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 934 "the stitched chains list $name, which the block lacks"
    }
    lset stitched end 4 [concat [lindex $stitched end 4] [list $inst]]
    set segments [lindex $stitched end 5]
    lset segments end 1 [concat [lindex $segments end 1] [list $inst]]
    lset stitched end 5 $segments
  } elseif {$line ne ""} {
    utl::error FLW 934 "line not understood in 3_scan_chains.txt: $line"
  }
}
close $file

# SCAN REGISTERS
set domain_of [dict create]
set falling [dict create]
set ::arrival [dict create]
set dfi [dict create]
set ::leaf_of [dict create]
foreach inst [$block getInsts] {
  # Spare flops keep their clock tied low and join no chain.
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [scan_clock_root $inst] port through_mux inverted
  dict set domain_of $name $port
  dict set falling $name $inverted
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  set pin [get_pins "$name/[[$clock getMTerm] getName]"]
  dict set ::arrival $name [get_property $pin arrival_max_rise]
  set driver [net_driver [$clock getNet]]
  dict set ::leaf_of $name [expr {$driver eq "" ? $name : [[$driver getInst] getName]}]
  dict set dfi $name 0
  foreach pattern $dfi_patterns {
    if {[string match $pattern $name]} {
      dict set dfi $name 1
    }
  }
}
set ::domain_of $domain_of
set ::falling $falling
set ::dfi $dfi

set listed 0
foreach chain $stitched {
  lassign $chain index label in out members segments
  foreach segment $segments {
    lassign $segment domain insts
    foreach inst $insts {
      if {[dict get $domain_of [$inst getName]] ne $domain} {
        utl::error FLW 934 "[$inst getName] of chain $index is not clocked from $domain"
      }
    }
  }
  incr listed [llength $members]
}
if {$listed != [dict size $domain_of]} {
  utl::error FLW 934 "the stitched chains list $listed registers, the block has [dict size $domain_of] scan registers"
}

# FIGURES OF A CHAIN
# Length, arrival range, hops whose capturing register is clocked later
# than the launching one, the worst such difference and the wire length
# from port to port in um.
proc chain_figures {members in out} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set times [lmap inst $members {dict get $::arrival [$inst getName]}]
  set later 0
  set worst 0.0
  set previous ""
  foreach time $times {
    if {$previous ne "" && $time > $previous} {
      incr later
      set worst [expr {max($worst, $time - $previous)}]
    }
    set previous $time
  }
  set wire 0
  set point [port_centre [[ord::get_db_block] findBTerm $in]]
  foreach inst $members {
    set next [inst_centre $inst]
    incr wire [distance $point $next]
    set point $next
  }
  incr wire [distance $point [port_centre [[ord::get_db_block] findBTerm $out]]]
  return [list [llength $members] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $later $worst \
    [expr {double($wire) / $dbu}]]
}

# PARTITION BY LEAF
# Each domain keeps its number of chains within the domain. Its leaf
# groups are cut in two along the longer side of their spread, in
# proportion to the chains on each side, until every part is one chain; a
# leaf group spans two chains only where the bound leaves no other cut.
# Chains that cross domains keep their registers, segments and latches.
proc split_groups {groups count} {
  if {$count == 1} {
    return [list $groups]
  }
  set xs [lmap group $groups {lindex $group 1}]
  set ys [lmap group $groups {lindex $group 2}]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set groups [lsort -integer -index $axis $groups]
  set total [tcl::mathop::+ {*}[lmap group $groups {llength [lindex $group 3]}]]
  set first_count [expr {$count / 2}]
  set target [expr {double($total) * $first_count / $count}]
  set best ""
  set sum 0
  for {set i 0} {$i < [llength $groups] - 1} {incr i} {
    incr sum [llength [lindex $groups $i 3]]
    if {$sum > $::max_length * $first_count || $total - $sum > $::max_length * ($count - $first_count)} {
      continue
    }
    if {$best eq "" || abs($sum - $target) < abs($best_sum - $target)} {
      set best $i
      set best_sum $sum
    }
  }
  # Where no cut between whole leaf groups keeps both sides within the
  # bound, as with chains filled to within a few registers of it, the group
  # that straddles the share is cut along the same axis.
  if {$best eq ""} {
    set sum 0
    set i 0
    while {$sum + [llength [lindex $groups $i 3]] < $target} {
      incr sum [llength [lindex $groups $i 3]]
      incr i
    }
    lassign [lindex $groups $i] leaf x y insts
    set low [expr {$total - $::max_length * ($count - $first_count) - $sum}]
    set high [expr {$::max_length * $first_count - $sum}]
    set take [expr {min(max(int($target) - $sum, $low, 1), $high, [llength $insts] - 1)}]
    if {$take < 1 || $take < $low} {
      utl::error FLW 935 "$total registers do not fall into $count chains of at most $::max_length"
    }
    set keyed [lsort -integer -index 0 [lmap inst $insts {list [lindex [inst_centre $inst] [expr {$axis - 1}]] $inst}]]
    set insts [lmap item $keyed {lindex $item 1}]
    set halves {}
    foreach half [list [lrange $insts 0 [expr {$take - 1}]] [lrange $insts $take end]] {
      set sum_x 0
      set sum_y 0
      foreach inst $half {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend halves [list $leaf [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}] $half]
    }
    set groups [lreplace $groups $i $i {*}$halves]
    set best $i
    puts "scan reorder: leaf group $leaf cut $take + [expr {[llength $insts] - $take}] to keep $count chains within $::max_length"
  }
  return [concat [split_groups [lrange $groups 0 $best] $first_count] \
    [split_groups [lrange $groups [expr {$best + 1}] end] [expr {$count - $first_count}]]]
}

# ORDER WITHIN A CHAIN
# Scan data moves from scan_in to scan_out, so a hop is safe for hold when
# the capturing register is clocked no later than the launching one: the
# latest groups go first. Falling-edge registers lead as before, and the
# DFI port registers, clocked about 1.5 ns early, close the chain. Within
# a bin of arrival, groups and then registers follow the nearest neighbour.
proc nearest_path {items point} {
  set path {}
  while {$items ne ""} {
    set best 0
    set best_distance ""
    set i 0
    foreach item $items {
      set d [distance $point [lindex $item 0]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
      incr i
    }
    set item [lindex $items $best]
    lappend path [lindex $item 1]
    set point [lindex $item 0]
    set items [lreplace $items $best $best]
  }
  return $path
}

proc order_part {members point} {
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [dict get $::leaf_of [$inst getName]] $inst
  }
  set keyed {}
  dict for {leaf insts} $groups {
    set latest [tcl::mathfunc::max {*}[lmap inst $insts {dict get $::arrival [$inst getName]}]]
    lappend keyed [list $latest $insts]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set top [lindex $keyed 0 0]
  set bins [dict create]
  foreach item $keyed {
    lassign $item latest insts
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $insts]
    dict lappend bins [expr {int(($top - $latest) / $::bin_width)}] [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $insts]
  }
  set ordered {}
  foreach bin [lsort -integer [dict keys $bins]] {
    foreach insts [nearest_path [dict get $bins $bin] $point] {
      set path [nearest_path [lmap inst $insts {list [inst_centre $inst] $inst}] $point]
      lappend ordered {*}$path
      set point [inst_centre [lindex $path end]]
    }
  }
  return $ordered
}

# Falling-edge registers lead, then the body, then the DFI port registers,
# and no segment may end on a synchronizer's first stage, whose output
# would then reach a port or a lockup latch unfiltered.
proc order_segment {members point domain} {
  set head {}
  set body {}
  set tail {}
  foreach inst $members {
    set name [$inst getName]
    if {[dict get $::falling $name]} {
      lappend head $inst
    } elseif {[dict get $::dfi $name]} {
      lappend tail $inst
    } else {
      lappend body $inst
    }
  }
  set ordered {}
  foreach part [list $head $body $tail] {
    if {$part ne ""} {
      lappend ordered {*}[order_part $part $point]
      set point [inst_centre [lindex $ordered end]]
    }
  }

  set end [expr {[llength $ordered] - 1}]
  while {$end >= 0 && [scan_first_stage [lindex $ordered $end] $::domain_of]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 936 "a chain segment of $domain holds only first synchronizer stages"
  }
  return [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
}

set domains {}
foreach chain $stitched {
  if {[llength [lindex $chain 5]] == 1} {
    lappend domains [lindex $chain 1]
  }
}
set domains [lsort -unique $domains]
set chains {}
foreach domain $domains {
  set own [lsearch -all -inline -index 1 $stitched $domain]
  set groups [dict create]
  foreach chain $own {
    foreach inst [lindex $chain 4] {
      dict lappend groups [dict get $::leaf_of [$inst getName]] $inst
    }
  }
  set keyed {}
  dict for {leaf insts} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $insts]
    lappend keyed [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $insts]
  }
  set parts [split_groups $keyed [llength $own]]

  # Each part takes the ports of the stitched chain that it shares most
  # registers with, so that the wires to the ports stay where they were.
  set chain_of [dict create]
  foreach chain $own {
    foreach inst [lindex $chain 4] {
      dict set chain_of [$inst getName] [lindex $chain 0]
    }
  }
  set overlaps {}
  set p 0
  foreach part $parts {
    set shared [dict create]
    foreach group $part {
      foreach inst [lindex $group 3] {
        dict incr shared [dict get $chain_of [$inst getName]]
      }
    }
    dict for {index count} $shared {
      lappend overlaps [list $count $p $index]
    }
    incr p
  }
  set port_of [dict create]
  set taken [dict create]
  foreach overlap [lsort -integer -decreasing -index 0 $overlaps] {
    lassign $overlap count p index
    if {![dict exists $port_of $p] && ![dict exists $taken $index]} {
      dict set port_of $p $index
      dict set taken $index 1
    }
  }
  set free {}
  foreach chain $own {
    if {![dict exists $taken [lindex $chain 0]]} {
      lappend free [lindex $chain 0]
    }
  }
  for {set p 0} {$p < [llength $parts]} {incr p} {
    if {![dict exists $port_of $p]} {
      dict set port_of $p [lindex $free 0]
      set free [lrange $free 1 end]
    }
  }

  set p 0
  foreach part $parts {
    set index [dict get $port_of $p]
    incr p
    set chain [lsearch -inline -index 0 $own $index]
    lassign $chain index domain in out
    set members {}
    foreach group $part {
      lappend members {*}[lindex $group 3]
    }
    set ordered [order_segment $members [port_centre [$block findBTerm $in]] $domain]
    lappend chains [list $index $domain $in $out $ordered [list [list $domain $ordered ""]]]
  }
}

# CHAINS ACROSS DOMAINS
# Each segment is ordered as a chain of its own, from the end of the one
# before it.
foreach chain $stitched {
  lassign $chain index label in out members segments
  if {[llength $segments] == 1} {
    continue
  }
  set point [port_centre [$block findBTerm $in]]
  set ordered {}
  set reordered {}
  foreach segment $segments {
    lassign $segment domain insts lockup
    set part [order_segment $insts $point $domain]
    lappend ordered {*}$part
    lappend reordered [list $domain $part $lockup]
    set point [inst_centre [lindex $part end]]
  }
  lappend chains [list $index $label $in $out $ordered $reordered]
}
set chains [lsort -integer -index 0 $chains]

# SUMMARY
set totals [dict create]
foreach {step list} [list stitched $stitched reordered $chains] {
  set later 0
  set worst 0.0
  set wire 0.0
  foreach chain $list {
    lassign $chain index domain in out members
    lassign [chain_figures $members $in $out] length earliest latest chain_later chain_worst chain_wire
    puts [format "scan %-9s chain %2d %-8s %3d flops, clock %.3f to %.3f ns, %3d hops to a later clock, worst %.3f ns, %.1f mm" \
      $step $index $domain $length $earliest $latest $chain_later $chain_worst [expr {$chain_wire / 1000.0}]]
    incr later $chain_later
    set worst [expr {max($worst, $chain_worst)}]
    set wire [expr {$wire + $chain_wire}]
  }
  puts [format "scan %-9s all chains: %d hops to a later clock, worst %.3f ns, scan wire %.1f mm" \
    $step $later $worst [expr {$wire / 1000.0}]]
}

# PORT PATHS
# The repeaters that placement and repair put between each port and its
# end of the chain stay. The new first register takes the net along the
# scan_in path, behind the port buffer, that lies nearest to it with an
# even number of inversions; the new last register drives the input of the
# repeater on the scan_out path nearest to it whose path to the port does
# not invert. Whatever lies beyond goes with the unloaded cells below.
# Where the scan_out net also feeds logic, the path is not taken and the
# port alone moves to the new last register, since a tap there would hand
# that logic the scan data.
proc scan_in_tap {bterm point} {
  set net [$bterm getNet]
  set best ""
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set kind [repeater_kind $inst]
    if {$kind < 0} {
      break
    }
    set inverted [expr {$inverted ^ $kind}]
    set net [[driver_of_inst $inst] getNet]
    if {!$inverted && ($best eq "" || [distance $point [inst_centre $inst]] < $best_distance)} {
      set best $net
      set best_distance [distance $point [inst_centre $inst]]
    }
  }
  if {$best eq ""} {
    set best [$bterm getNet]
  }
  return $best
}

proc scan_out_tap {bterm point} {
  set net [$bterm getNet]
  set best ""
  set inverted 0
  if {[loads_of $net] ne ""} {
    return $best
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set kind [repeater_kind $inst]
    if {$kind < 0} {
      break
    }
    set inverted [expr {$inverted ^ $kind}]
    set input [$inst findITerm A]
    if {!$inverted && ($best eq "" || [distance $point [inst_centre $inst]] < $best_distance)} {
      set best $input
      set best_distance [distance $point [inst_centre $inst]]
    }
    set net [$input getNet]
    if {[llength [loads_of $net]] != 1} {
      break
    }
  }
  return $best
}

# STITCH
set loose {}
set taps {}
foreach chain $chains {
  lassign $chain index domain in out members
  set in_port [$block findBTerm $in]
  set out_port [$block findBTerm $out]
  lappend taps [scan_in_tap $in_port [inst_centre [lindex $members 0]]] [scan_out_tap $out_port [inst_centre [lindex $members end]]]
}
set t 0
foreach chain $chains {
  lassign $chain index domain in out members segments
  lassign [lrange $taps $t [expr {$t + 1}]] net out_input
  incr t 2
  set previous ""
  foreach segment $segments {
    lassign $segment segment_domain insts lockup

    # A lockup latch follows the new last register of the segment before
    # it, onto that register's clock net and beside it; the detailed
    # placement after the repair legalizes it.
    if {$lockup ne ""} {
      set data [$lockup findITerm D]
      if {[$data getNet] ne "NULL"} {
        lappend loose [[$data getNet] getName]
        $data disconnect
      }
      $data connect $net
      set clock [$previous findITerm CLK]
      if {$clock eq "NULL"} {
        set clock [$previous findITerm CLK_N]
      }
      set gate [$lockup findITerm GATE_N]
      if {[$gate getNet] ne [$clock getNet]} {
        $gate disconnect
        $gate connect [$clock getNet]
      }
      set box [$previous getBBox]
      $lockup setLocation [$box xMax] [$box yMin]
      set net [[$lockup findITerm Q] getNet]
      puts "scan reorder: chain $index, lockup latch [$lockup getName] behind [$previous getName] on [[$clock getNet] getName]"
    }

    foreach inst $insts {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        lappend loose [[$scan_data getNet] getName]
        $scan_data disconnect
      }
      $scan_data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      set previous $inst
    }
  }
  set out_port [$block findBTerm $out]
  if {$out_input eq ""} {
    lappend loose [[$out_port getNet] getName]
    $out_port disconnect
    $out_port connect $net
  } else {
    lappend loose [[$out_input getNet] getName]
    $out_input disconnect
    $out_input connect $net
  }
}

# UNLOADED CELLS
# Repeaters that drove only old hops, hold buffers of the functional
# repair among them, are removed with their nets, back to the first cell
# that still drives something.
set removed 0
while {$loose ne ""} {
  set net [$block findNet [lindex $loose end]]
  set loose [lrange $loose 0 end-1]
  if {$net eq "NULL" || [loads_of $net] ne "" || [$net getBTerms] ne ""} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[repeater_kind $inst] < 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  incr removed
  if {$input ne "NULL"} {
    lappend loose [$input getName]
  }
}
puts "scan reorder: $removed repeaters left driving nothing were removed"

# CHECK
foreach name [dict keys $domain_of] {
  set net [[[$block findInst $name] findITerm SCD] getNet]
  if {$net eq "NULL" || ([net_driver $net] eq "" && [$net getBTerms] eq "")} {
    utl::error FLW 937 "scan register $name has no scan data after the reorder"
  }
}

# CHAIN FILE
set report [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
foreach chain $chains {
  lassign $chain index domain in out members segments
  if {[llength $members] > $::max_length} {
    utl::error FLW 938 "chain $index holds [llength $members] registers"
  }
  puts $report "chain $index clock $domain length [llength $members] in $in out $out"
  foreach segment $segments {
    lassign $segment segment_domain insts lockup
    if {$lockup ne ""} {
      puts $report "  lockup [$lockup getName]"
    }
    if {[llength $segments] > 1} {
      puts $report "  segment $segment_domain [llength $insts]"
    }
    foreach inst $insts {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
