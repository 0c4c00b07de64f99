set script [file normalize [info script]]
set root_dir [file dirname [file dirname $script]]
source [file join $root_dir flow density.tcl]

set corners {ss_100C_1v60 ff_n40C_1v95}
set modes {func shift capture}
set sources {placement global_route extracted}
set estimates {placement global_route}
set slew_corner ss_100C_1v60
set slew_mode func
set out $::env(GAP_OUT)
file mkdir $out

# Half perimeter of the pins of a net and the floorplan sections that its
# pin box meets: a row gap beside a macro column, else the centre channel,
# else only a strip or corridor.
proc net_class {net regions dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
  set section strip
  foreach region $regions {
    lassign $region name box
    lassign $box bx0 by0 bx1 by1
    if {$x0 > $bx1 || $x1 < $bx0 || $y0 > $by1 || $y1 < $by0} {
      continue
    }
    if {[string match gap* $name]} {
      set section gap
      break
    }
    if {[string match channel* $name]} {
      set section channel
    }
  }
  return [list $span $section]
}

# ONE CORNER, MODE AND SOURCE
# Hold slack of every endpoint, and at the slow corner in func the slew and
# load of every signal driver, with the parasitics of one source: the
# placement or global-route estimates as the flow's repair sees them, or
# sign-off's extraction of the same database.
if {[info exists ::env(GAP_STEP)] && $::env(GAP_STEP) eq "measure"} {
  set corner $::env(GAP_CORNER)
  set mode $::env(GAP_MODE)
  set source $::env(GAP_SOURCE)
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(GAP_SRAM_LIB)
  read_db $::env(GAP_DB)
  set block [ord::get_db_block]

  set ::clock_tree_built 1
  read_sdc [file join $::env(GAP_CONSTRAINTS) $mode.sdc]
  if {[llength [all_clocks]] == 0} {
    error "$mode: the constraints define no clock"
  }
  set_propagated_clock [all_clocks]

  # PARASITICS
  # The estimates take the platform's layer values and then the wire
  # estimate settings, in the order of the flow's hooks.
  set unannotated {}
  if {$source eq "extracted"} {
    read_spef [file join $::env(GAP_SPEF_DIR) $corner.spef]
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s*$} $line -> name]} {
        dict set unannotated [string map {\\ {}} $name] 1
      }
    }
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    source $::env(WIRE_ESTIMATES)
    if {$source eq "placement"} {
      estimate_parasitics -placement
    } else {
      if {![grt::have_routes]} {
        error "$::env(GAP_DB) holds no global routes"
      }
      estimate_parasitics -global_routing
    }
  }

  # HOLD SLACK PER ENDPOINT
  set rows [open $out/${corner}_${mode}_${source}_hold.txt w]
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $rows [list [get_full_name $pin] $slack]
    incr count
  }
  close $rows
  if {$count == 0} {
    error "$mode: no endpoint has a hold check"
  }
  puts "estimate gap: $corner $mode $source, $count endpoints with a hold check"

  # SLEW AND LOAD PER DRIVER
  # The test pins are freed from case analysis, which hides their nets.
  if {$corner eq $slew_corner && $mode eq $slew_mode} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set regions [floorplan_regions]
    set rows [open $out/${corner}_${source}_slew.txt w]
    set count 0
    set missing 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set drivers {}
      set loads {}
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
          error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {[$iterm isOutputSignal]} {
          lappend drivers $pin
        } elseif {[$iterm isInputSignal]} {
          lappend loads $pin
        }
      }
      foreach bterm [$net getBTerms] {
        set port [get_ports -quiet [$bterm getName]]
        if {[llength $port] != 1} {
          error "no single timing port for [$bterm getName]"
        }
        if {[$bterm getIoType] eq "INPUT"} {
          lappend drivers $port
        } else {
          lappend loads $port
        }
      }
      if {[llength $drivers] != 1 || [llength $loads] == 0} {
        continue
      }
      set driver [lindex $drivers 0]
      set name [get_full_name $driver]
      if {[dict exists $unannotated $name]} {
        incr missing
        puts "estimate gap: $name drives loads but has no extracted parasitics"
        continue
      }
      set sink_slew 0.0
      foreach load $loads {
        set sink_slew [expr {max($sink_slew, [get_property $load slew_max])}]
      }
      puts $rows [list $name {*}[net_class $net $regions $dbu] [get_property $driver slew_max] $sink_slew \
        [get_property [get_nets -of_objects $driver] capacitance]]
      incr count
    }
    close $rows
    if {$missing > 0} {
      error "$missing drivers with loads have no extracted parasitics"
    }
    if {$count == 0} {
      error "no signal driver found"
    }
    puts "estimate gap: $corner $source, $count signal drivers"
  }
  exit 0
}

# ALL SESSIONS
# One corner, mode and source a session, since a session reads one mode's
# constraints once the tree stands; GAP_SESSIONS of them run at a time.
if {![info exists ::env(GAP_STEP)] || $::env(GAP_STEP) ne "summary"} {
  set executable [info nameofexecutable]
  set threads [expr {[info exists ::env(GAP_THREADS)] ? $::env(GAP_THREADS) : 2}]
  set width [expr {[info exists ::env(GAP_SESSIONS)] ? $::env(GAP_SESSIONS) : 3}]
  set jobs {}
  foreach corner $corners {
    foreach mode $modes {
      foreach source $sources {
        lappend jobs [list $corner $mode $source]
      }
    }
  }
  set failed 0
  while {[llength $jobs] > 0} {
    set running {}
    foreach job [lrange $jobs 0 [expr {$width - 1}]] {
      lassign $job corner mode source
      set ::env(GAP_STEP) measure
      set ::env(GAP_CORNER) $corner
      set ::env(GAP_MODE) $mode
      set ::env(GAP_SOURCE) $source
      set log $out/${corner}_${mode}_$source.log
      lappend running [list $job $log [open "|[list $executable -threads $threads -exit $script >& $log]" w]]
    }
    set jobs [lrange $jobs $width end]
    foreach entry $running {
      lassign $entry job log channel
      if {[catch {close $channel}]} {
        puts "FAIL [join $job " "]: session failed, see $log"
        set failed 1
      }
    }
  }
  if {$failed} {
    exit 1
  }
}

# SUMMARY
proc read_rows {file} {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
  set rows [split [string trim [read [set channel [open $file]]]] \n]
  close $channel
  if {[llength $rows] == 0} {
    puts "FAIL no rows in $file"
    exit 1
  }
  return $rows
}

# Nearest-rank percentiles of a list of {value name} pairs.
proc distribution {pairs} {
  set sorted [lsort -real -index 0 $pairs]
  set count [llength $sorted]
  set figures [list $count]
  foreach percent {50 95 99} {
    set rank [expr {max(0, int(ceil($percent / 100.0 * $count)) - 1)}]
    lappend figures [lindex $sorted $rank 0]
  }
  return [concat $figures [lindex $sorted end]]
}

# The report takes its name only when every section is in.
file delete $out/estimate_gap.txt
set report [open $out/estimate_gap.partial w]
set sections 0

# HOLD
# Estimate minus extraction, per endpoint: a positive figure is slack that
# the estimate showed and the layout does not have. Each set is given over
# every endpoint and over those whose estimated slack is under 0.5 ns, the
# ones that a hold margin of up to 0.5 ns decides.
set near_slack 0.5
set header [format "%-5s %-13s %-8s %-13s %-6s %9s %8s %8s %8s %8s  %s" HOLD corner mode estimate set endpoints median \
  p95 p99 worst worst_endpoint]
puts $report $header
foreach corner $corners {
  foreach mode $modes {
    set extracted [dict create]
    foreach row [read_rows $out/${corner}_${mode}_extracted_hold.txt] {
      dict set extracted [lindex $row 0] [lindex $row 1]
    }
    foreach source $estimates {
      set all {}
      set near {}
      foreach row [read_rows $out/${corner}_${mode}_${source}_hold.txt] {
        lassign $row name slack
        if {![dict exists $extracted $name]} {
          continue
        }
        set pair [list [expr {$slack - [dict get $extracted $name]}] $name]
        lappend all $pair
        if {$slack < $near_slack} {
          lappend near $pair
        }
      }
      if {[llength $all] == 0} {
        puts "FAIL $corner $mode $source: no endpoint in common with the extraction"
        exit 1
      }
      foreach set {all near} {
        set pairs [set $set]
        if {[llength $pairs] == 0} {
          puts $report [format "%-5s %-13s %-8s %-13s %-6s %9d" HOLD $corner $mode $source $set 0]
          continue
        }
        lassign [distribution $pairs] count median p95 p99 worst
        set name [lindex [lsort -real -index 0 $pairs] end 1]
        puts $report [format "%-5s %-13s %-8s %-13s %-6s %9d %8.3f %8.3f %8.3f %8.3f  %s" HOLD $corner $mode $source $set \
          $count $median $p95 $p99 $worst $name]
      }
      incr sections
    }
  }
}

# SLEW AND LOAD
# Extraction over estimate, per driver and class of net: driver slew, the
# worst slew at its loads, and net load. The margin is the share of a limit
# that covers the 99th percentile ratio (1 - 1/p99). It counts only the
# drivers whose estimate is at least 0.3 ns (40 % of the slew limit) or
# 20 fF, where a repair stops: the ratio of two small figures is larger and
# says nothing about the limit.
set slew_floor 0.3
set load_floor 0.020
set extracted [dict create]
foreach row [read_rows $out/${slew_corner}_extracted_slew.txt] {
  dict set extracted [lindex $row 0] [lrange $row 1 end]
}
set lengths {short 0 100 medium 100 500 long 500 1e9}
set header [format "%-10s %-13s %-7s %-8s %8s %8s %8s %8s %8s %8s  %s" FIGURE estimate length section drivers median p95 \
  p99 worst margin worst_driver]
puts $report ""
puts $report $header
foreach source $estimates {
  set classes [dict create]
  foreach row [read_rows $out/${slew_corner}_${source}_slew.txt] {
    lassign $row name span section slew sink_slew load
    if {![dict exists $extracted $name]} {
      continue
    }
    lassign [lrange [dict get $extracted $name] 2 end] true_slew true_sink true_load
    foreach {length low high} $lengths {
      if {$span >= $low && $span < $high} {
        break
      }
    }
    foreach key [list "$length $section" "$length all" "all $section" "all all"] {
      foreach figure {SLEW SINK_SLEW LOAD} estimate [list $slew $sink_slew $load] true [list $true_slew $true_sink $true_load] \
        floor [list $slew_floor $slew_floor $load_floor] {
        if {$estimate >= $floor} {
          dict lappend classes "$figure $key" [list [expr {$true / $estimate}] $name]
        }
      }
    }
  }
  foreach figure {SLEW SINK_SLEW LOAD} {
    foreach length {short medium long all} {
      foreach section {strip channel gap all} {
        set key "$figure $length $section"
        if {![dict exists $classes $key]} {
          continue
        }
        set pairs [dict get $classes $key]
        lassign [distribution $pairs] count median p95 p99 worst
        set name [lindex [lsort -real -index 0 $pairs] end 1]
        set margin [expr {100.0 * max(0.0, 1.0 - 1.0 / $p99)}]
        puts $report [format "%-10s %-13s %-7s %-8s %8d %8.3f %8.3f %8.3f %8.3f %7.1f%%  %s" $figure $source $length $section \
          $count $median $p95 $p99 $worst $margin $name]
        if {$length eq "all" && $section eq "all"} {
          incr sections
        }
      }
    }
  }
}
close $report

# Two hold rows for every corner and mode, and the three figures for each
# estimate over all drivers.
set expected [expr {[llength $corners] * [llength $modes] * [llength $estimates] + 3 * [llength $estimates]}]
if {$sections != $expected} {
  puts "FAIL $sections of $expected report sections written"
  exit 1
}
file rename -force $out/estimate_gap.partial $out/estimate_gap.txt
puts "estimate gap: $sections sections written to $out/estimate_gap.txt"
