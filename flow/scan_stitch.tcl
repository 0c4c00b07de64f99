source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A bound below the specification's 600 is for test runs only: at 550 the
# present domains need 17 chains and must share one.
set max_length 600
if {[info exists ::env(SCAN_MAX_LENGTH)] && $::env(SCAN_MAX_LENGTH) ne ""} {
  set max_length $::env(SCAN_MAX_LENGTH)
}
if {$max_length > 600} {
  utl::error FLW 939 "a chain bound of $max_length flops is above the specification's 600"
}

# SCAN REGISTERS BY CLOCK DOMAIN
set domain_of [dict create]
set members [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [scan_clock_root $inst] port through_mux inverted
  if {$port eq "" || !$through_mux} {
    utl::error FLW 931 "scan register [$inst getName] has no shift clock"
  }
  dict set domain_of [$inst getName] $port
  dict lappend members $port $inst
  dict set falling [$inst getName] $inverted
}

# SCAN PORTS
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_in [list $index $bterm]
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_out [list $index $bterm]
  }
}
set scan_in [lmap pair [lsort -integer -index 0 $scan_in] {lindex $pair 1}]
set scan_out [lmap pair [lsort -integer -index 0 $scan_out] {lindex $pair 1}]
set chain_count [llength $scan_in]

# CHAINS PER DOMAIN
set domains [lsort [dict keys $members]]
set needed 0
foreach domain $domains {
  set size [llength [dict get $members $domain]]
  set rounded [expr {($size + $max_length - 1) / $max_length}]
  incr needed $rounded
  set falling_count [llength [lsearch -all -inline [lmap inst [dict get $members $domain] {dict get $falling [$inst getName]}] 1]]
  puts "scan domain $domain: $size flops, $falling_count on the falling edge, at least $rounded chains"
}

# DOMAINS SHARING CHAINS
# Where the per-domain rounding needs more chains than the block has,
# domains are joined end to end, and a chain that spans a join passes a
# lockup latch there. The fewest joins that fit are taken, then the order
# that leaves the most chains spare.
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

proc group_chains {group members max_length} {
  set size 0
  foreach domain $group {
    incr size [llength [dict get $members $domain]]
  }
  return [expr {($size + $max_length - 1) / $max_length}]
}

set groups [lmap domain $domains {list $domain}]
if {$needed > $chain_count} {
  set best ""
  foreach order [permutations $domains] {
    for {set mask 1} {$mask < (1 << ([llength $order] - 1))} {incr mask} {
      set candidate [list [list [lindex $order 0]]]
      set joins 0
      for {set i 1} {$i < [llength $order]} {incr i} {
        if {$mask & (1 << ($i - 1))} {
          lset candidate end [concat [lindex $candidate end] [list [lindex $order $i]]]
          incr joins
        } else {
          lappend candidate [list [lindex $order $i]]
        }
      }
      set count 0
      foreach group $candidate {
        incr count [group_chains $group $members $max_length]
      }
      if {$count <= $chain_count && ($best eq "" || $joins < $best_joins || ($joins == $best_joins && $count < $best_count))} {
        set best $candidate
        set best_joins $joins
        set best_count $count
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "the domains need $needed chains of at most $max_length flops, the block has $chain_count, and no join of domains fits them"
  }
  set groups $best
  puts "scan domains joined: [join [lmap group $groups {join $group " + "}] ", "], $best_count chains"
}

# CHAINS PER GROUP
# Each group needs ceil(flops / bound) chains of its own. The chains left
# over go one at a time to the group with the longest chains.
set chains_of [dict create]
foreach group $groups {
  dict set chains_of $group [group_chains $group $members $max_length]
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]
for {} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach group $groups {
    set size 0
    foreach domain $group {
      incr size [llength [dict get $members $domain]]
    }
    set length [expr {double($size) / [dict get $chains_of $group]}]
    if {$length > $longest_length} {
      set longest $group
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# A serpentine through bands of 20 rows, cut into equal runs: each chain
# covers one compact stretch of the die.
set band [expr {20 * 2.72 * $dbu}]
proc serpentine_key {inst band} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[serpentine_key $inst $band] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

proc register_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

# In a group the first domain runs toward the second, and each later
# domain starts from the end of its serpentine nearer to the last register
# before it, so that the lockup latch and its hop stay short. A later
# domain's falling-edge registers go to its far end, out of the shared
# chain: the latch opens on the falling edge, so such a register right
# behind it would race the latch.
set chains {}
foreach group $groups {
  set ordered {}
  foreach domain $group {
    set own [serpentine [dict get $members $domain] $band]
    if {$ordered eq "" && [llength $group] > 1} {
      set next [serpentine [dict get $members [lindex $group 1]] $band]
      set ends [list [lindex $next 0] [lindex $next end]]
      set from_head [tcl::mathfunc::min {*}[lmap inst $ends {register_distance [lindex $own 0] $inst}]]
      set from_tail [tcl::mathfunc::min {*}[lmap inst $ends {register_distance [lindex $own end] $inst}]]
      if {$from_head < $from_tail} {
        set own [lreverse $own]
      }
    } elseif {$ordered ne ""} {
      set reversed [lreverse $own]
      if {[register_distance [lindex $ordered end] [lindex $reversed 0]] < [register_distance [lindex $ordered end] [lindex $own 0]]} {
        set own $reversed
      }
      set rising {}
      set later {}
      foreach inst $own {
        if {[dict get $falling [$inst getName]]} {
          lappend later $inst
        } else {
          lappend rising $inst
        }
      }
      set own [concat $rising $later]
    }
    lappend ordered {*}$own
  }

  set count [dict get $chains_of $group]
  set size [llength $ordered]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $size / $count}]
    set last [expr {($c + 1) * $size / $count - 1}]

    # One segment for each domain in the run, in order.
    set segments {}
    foreach inst [lrange $ordered $first $last] {
      set domain [dict get $domain_of [$inst getName]]
      if {$segments eq "" || [lindex $segments end 0] ne $domain} {
        lappend segments [list $domain {}]
      }
      lset segments end 1 [concat [lindex $segments end 1] [list $inst]]
    }

    set s 0
    foreach segment $segments {
      lassign $segment domain chain

      # Falling-edge registers shift first, so that none takes the value its
      # rising-edge neighbour takes in the same cycle.
      set head {}
      set tail {}
      foreach inst $chain {
        if {[dict get $falling [$inst getName]]} {
          lappend head $inst
        } else {
          lappend tail $inst
        }
      }
      if {$s > 0 && $head ne ""} {
        utl::error FLW 940 "the $domain segment behind a lockup latch holds [llength $head] falling-edge registers"
      }
      set chain [concat $head $tail]

      # No segment may end on a synchronizer's first stage, whose output
      # would then reach a port or a lockup latch unfiltered.
      set end [expr {[llength $chain] - 1}]
      while {$end >= 0 && [scan_first_stage [lindex $chain $end] $domain_of]} {
        incr end -1
      }
      if {$end < 0} {
        utl::error FLW 933 "a chain segment of $domain holds only first synchronizer stages"
      }
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
      lset segments $s 1 $chain
      incr s
    }
    lappend chains $segments
  }
}

# STITCH
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes the constant driver of a scan output that the chain replaces,
# with the buffers before it, as long as nothing else reads them.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# A chain that crosses domains gets a latch at each join, transparent while
# the launching register's clock is low, so that the next domain captures
# the held value whatever the skew between the two shift trees.
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0

set report [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
set index 0
foreach segments $chains {
  set in_port [lindex $scan_in $index]
  set out_port [lindex $scan_out $index]

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  set lines {}
  set s 0
  foreach segment $segments {
    lassign $segment domain chain
    if {$s > 0} {
      set launching [lindex $segments [expr {$s - 1}] 1 end]
      set clock [$launching findITerm CLK]
      if {$clock eq "NULL"} {
        set clock [$launching findITerm CLK_N]
      }
      set name "scan_lockup_${index}_$s"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set box [$launching getBBox]
      $latch setLocation [$box xMax] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [$clock getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend lines "  lockup $name"
      incr lockups
      puts "scan chain $index: lockup latch $name behind [$launching getName] on [[$clock getNet] getName]"
    }
    if {[llength $segments] > 1} {
      lappend lines "  segment $domain [llength $chain]"
    }
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [net_of [$inst findITerm Q] "[$inst getName]_scan"]
      lappend lines "  [$inst getName]"
    }
    incr s
  }
  set old [$out_port getNet]
  $out_port disconnect
  drop_unloaded $old
  $out_port connect $net

  set label [join [lmap segment $segments {lindex $segment 0}] ,]
  set length [tcl::mathop::+ {*}[lmap segment $segments {llength [lindex $segment 1]}]]
  puts $report "chain $index clock $label length $length in [$in_port getName] out [$out_port getName]"
  puts $report [join $lines \n]
  puts "scan chain $index: $label, $length flops"
  incr index
}
close $report
if {$lockups > 0} {
  global_connect
}
