source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_length 600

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

# CHAINS PER DOMAIN
# Each domain needs ceil(flops / 600) chains of its own. The chains left
# over go one at a time to the domain with the longest chains.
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

set domains [lsort [dict keys $members]]
set chains_of [dict create]
set needed 0
foreach domain $domains {
  set size [llength [dict get $members $domain]]
  dict set chains_of $domain [expr {($size + $max_length - 1) / $max_length}]
  incr needed [dict get $chains_of $domain]
  puts "scan domain $domain: $size flops, at least [dict get $chains_of $domain] chains"
}
if {$needed > $chain_count} {
  utl::error FLW 932 "the domains need $needed chains of at most $max_length flops, the block has $chain_count"
}
for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength [dict get $members $domain]]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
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

set chains {}
foreach domain $domains {
  set keyed {}
  foreach inst [dict get $members $domain] {
    lappend keyed [list {*}[serpentine_key $inst $band] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set ordered [lmap item $keyed {lindex $item 2}]
  set count [dict get $chains_of $domain]
  set size [llength $ordered]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $size / $count}]
    set last [expr {($c + 1) * $size / $count - 1}]
    set chain [lrange $ordered $first $last]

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
    set chain [concat $head $tail]

    # No chain may end on a synchronizer's first stage, whose output would
    # then reach a port unfiltered.
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [scan_first_stage [lindex $chain $end] $domain_of]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 933 "a chain of $domain holds only first synchronizer stages"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list $domain $chain]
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

set report [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set in_port [lindex $scan_in $index]
  set out_port [lindex $scan_out $index]

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] "[$inst getName]_scan"]
  }
  set old [$out_port getNet]
  $out_port disconnect
  drop_unloaded $old
  $out_port connect $net

  puts $report "chain $index clock $domain length [llength $chain] in [$in_port getName] out [$out_port getName]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $index: $domain, [llength $chain] flops"
  incr index
}
close $report
