set script [file normalize [info script]]

set corner [expr {[info exists ::env(TRACE_CORNER)] ? $::env(TRACE_CORNER) : "ff_n40C_1v95"}]
set rc [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
set modes {func shift capture}
set results $::env(TRACE_RESULTS)
set traced [expr {[info exists ::env(TRACE_STAGE)] ? $::env(TRACE_STAGE) : "6_final"}]
set out $::env(TRACE_OUT)
file mkdir $out

# Step databases in flow order, up to the traced one; those that a build
# lacks are skipped.
set stages {}
foreach stage {3_place 4_1_cts 4_2_hold_shift 4_3_hold_capture 5_1_grt 5_2_route 5_3_fillcell 5_4_eco_clock
    5_4_eco_clock_again 5_4_eco_func 5_4_eco_slew 5_4_eco_slew_again 5_4_eco_shift 5_4_eco_capture 5_4_eco_slew_last
    6_final} {
  if {[file exists [file join $results $stage.odb]]} {
    lappend stages $stage
  }
  if {$stage eq $traced} {
    break
  }
}
if {[lindex $stages end] ne $traced} {
  error "no database $traced.odb in $results"
}

proc load_design {} {
  global corner results traced
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(TRACE_SRAM_LIB)
  read_db [file join $results $traced.odb]
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc pin_name {iterm} {
  return [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Timing objects from the names that get_full_name gives.
proc endpoint_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc read_rows {file} {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
  set text [string trim [read [set channel [open $file]]]]
  close $channel
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

set step [expr {[info exists ::env(TRACE_STEP)] ? $::env(TRACE_STEP) : "all"}]

# HOLD BUFFERS OF ONE STEP DATABASE
if {$step eq "names"} {
  read_db $::env(TRACE_NAMES_DB)
  set rows [open $::env(TRACE_NAMES) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      puts $rows [$inst getName]
    }
  }
  close $rows
  exit 0
}

# ENDPOINTS OF EVERY HOLD BUFFER
# Forward through buffers, inverters and delay cells to register, latch
# and macro pins and output ports. A buffer that reaches none of them so
# is followed through logic as well, since the repair may put it ahead of a
# gate on the path; its endpoints keep the number of gates on the way.
proc buffer_endpoints {inst through logic_limit} {
  set ends [dict create]
  set visited [dict create]
  set queue [list [list [[$inst findITerm X] getNet] 0]]
  while {$queue ne ""} {
    set queue [lassign $queue entry]
    lassign $entry net logic
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || $logic > $logic_limit} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [$bterm getName] [list port $logic]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {__diode_} $master]} {
        continue
      }
      if {[[$load getMaster] getType] eq "BLOCK"} {
        dict set ends [pin_name $iterm] [list macro $logic]
      } elseif {[regexp {__s?dlclkp_} $master]} {
        dict set ends [pin_name $iterm] [list clock_gate $logic]
      } elseif {[$load findITerm CLK] ne "NULL" || [$load findITerm GATE] ne "NULL" || [$load findITerm GATE_N] ne "NULL"} {
        switch -- [[$iterm getMTerm] getName] {
          D - DE {set class data}
          SCD {set class scan}
          SCE {set class scan_enable}
          RESET_B - SET_B {set class reset}
          default {set class other}
        }
        dict set ends [pin_name $iterm] [list $class $logic]
      } else {
        set next [expr {[regexp $through $master] ? $logic : $logic + 1}]
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return $ends
}

if {$step eq "trace"} {
  load_design
  set through {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$}
  set rows [open $out/buffers.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    set buffer [$inst getName]
    if {![regexp {^hold\d+$} $buffer]} {
      continue
    }
    set ends [buffer_endpoints $inst $through 0]
    if {[dict size $ends] == 0} {
      set ends [buffer_endpoints $inst $through 8]
    }
    if {[dict size $ends] == 0} {
      puts $rows [list $buffer [[$inst getMaster] getName] - none -]
    }
    dict for {name entry} $ends {
      puts $rows [list $buffer [[$inst getMaster] getName] $name {*}$entry]
    }
  }
  close $rows
  exit 0
}

# EXTRACTION
# With the corner's rules, as the clock report extracts, where no SPEF is
# given.
if {$step eq "extract"} {
  load_design
  if {![routed]} {
    exit 0
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $out/$corner.spef
  exit 0
}

# HOLD CHECKS AT THE ENDPOINTS, ONE MODE
# The worst hold path of each endpoint: slack, the launch clock at the
# start register's clock pin (early), the capture clock at the endpoint's
# register (late), the pessimism removed, and the delay of the hold cells
# on the path. The endpoints of TRACE_REFERENCE are timed as well, so that
# the two databases can be compared endpoint by endpoint.
if {$step eq "time"} {
  set mode $::env(TRACE_MODE)
  load_design
  set ::clock_tree_built 1
  read_sdc [file join $::env(TRACE_CONSTRAINTS) $mode.sdc]
  set_propagated_clock [all_clocks]
  # A step database is timed on the estimates that its repair used.
  if {[routed]} {
    if {![info exists ::env(TRACE_SPEF)] || ![file exists $::env(TRACE_SPEF)]} {
      error "the routed database has no extraction"
    }
    read_spef $::env(TRACE_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    source $::env(WIRE_ESTIMATES)
    estimate_parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
  }

  set names [dict create]
  if {[info exists ::env(TRACE_REFERENCE)] && $::env(TRACE_REFERENCE) ne ""} {
    foreach row [read_rows [file join $::env(TRACE_REFERENCE) buffers.txt]] {
      if {[lindex $row 3] ne "none"} {
        dict set names [lindex $row 2] reference
      }
    }
  }
  foreach row [read_rows $out/buffers.txt] {
    if {[lindex $row 3] ne "none"} {
      dict set names [lindex $row 2] own
    }
  }
  set objects {}
  set rows [open $out/${mode}_timing.txt w]
  foreach name [dict keys $names] {
    set object [endpoint_object $name]
    if {$object eq "" && [dict get $names $name] eq "own"} {
      error "endpoint $name of a hold buffer is not found by name"
    }
    if {$object eq ""} {
      puts $rows [list $name missing]
      continue
    }
    lappend objects $object
  }
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -to $objects -group_path_count [llength $objects] -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set start [get_property $end startpoint]
    set points [get_property $end points]
    # A port launches when its input delay, counted from its reference
    # pin, says.
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      set launch [format %.4f [get_property [lindex $points 0] arrival]]
    } else {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] != 1} {
        error "no single clock pin at the start of the path to $endpoint"
      }
      set launch [format %.4f [get_property $clock_pin arrival_min_rise]]
    }
    set capture [format %.4f [expr {[$end target_clk_delay] * 1e9}]]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set hold_delay 0.0
    set count 0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous ne "" && [regexp {^hold\d+/X$} [get_full_name $pin]]} {
        set hold_delay [expr {$hold_delay + $time - $previous}]
        incr count
      }
      set previous $time
    }
    set data_delay [format %.4f [expr {$arrival - $launch}]]
    puts $rows [list $endpoint [get_full_name $start] [format %.4f [get_property $end slack]] $launch $capture \
      [format %.4f [expr {[$end check_crpr] * 1e9}]] [format %.4f $hold_delay] $count $data_delay]
    dict set found $endpoint 1
  }
  foreach object $objects {
    if {![dict exists $found [get_full_name $object]]} {
      puts $rows [list [get_full_name $object] unchecked]
    }
  }
  close $rows
  exit 0
}

# ALL SESSIONS
# One database or one mode a session, since a session reads one mode's
# constraints once the tree stands.
set executable [info nameofexecutable]
set threads [expr {[info exists ::env(TRACE_THREADS)] ? $::env(TRACE_THREADS) : 2}]
proc session {name args} {
  global executable threads script out
  foreach {variable value} $args {
    set ::env($variable) $value
  }
  if {[catch {exec $executable -threads $threads -exit $script > $out/$name.log 2>@1}]} {
    puts "FAIL $name: session failed, see $out/$name.log"
    exit 1
  }
}

file mkdir $out/names
foreach stage $stages {
  session names_$stage TRACE_STEP names TRACE_NAMES_DB [file join $results $stage.odb] TRACE_NAMES $out/names/$stage.txt
}
session trace TRACE_STEP trace
if {![info exists ::env(TRACE_SPEF)] || $::env(TRACE_SPEF) eq ""} {
  session extract TRACE_STEP extract
  set ::env(TRACE_SPEF) $out/$corner.spef
}
set parasitics [expr {[file exists $::env(TRACE_SPEF)] ? $::env(TRACE_SPEF) : "estimates"}]
foreach mode $modes {
  session time_$mode TRACE_STEP time TRACE_MODE $mode
}

# SUMMARY
proc unit_of {name} {
  if {[string first / $name] < 0} {
    return ports
  }
  set parts [split [regsub -all {\[\d+\]} [lindex [split $name /] 0] {}] .]
  if {[llength $parts] == 1} {
    return top
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not $values -]]
  if {$values eq ""} {
    return -
  }
  return [format %.3f [lindex $values [expr {([llength $values] - 1) / 2}]]]
}

proc least {values} {
  set values [lsort -real [lsearch -all -inline -not $values -]]
  return [expr {$values eq "" ? "-" : [format %.3f [lindex $values 0]]}]
}

# Timing rows of one trace folder by mode and endpoint: slack, launch,
# capture, capture less launch, pessimism removed, hold cells on the path,
# and the data path less those cells.
proc read_timing {folder} {
  global modes
  set timing [dict create]
  foreach mode $modes {
    foreach row [read_rows [file join $folder ${mode}_timing.txt]] {
      if {[llength $row] < 9} {
        continue
      }
      lassign $row endpoint start slack launch capture crpr hold_delay count data_delay
      dict set timing $mode $endpoint [list $slack $launch $capture [expr {$capture - $launch}] $crpr $hold_delay \
        [expr {$data_delay - $hold_delay}] $start]
    }
  }
  return $timing
}

proc figure {timing mode endpoint index} {
  if {![dict exists $timing $mode $endpoint]} {
    return -
  }
  return [lindex [dict get $timing $mode $endpoint] $index]
}

# The step that added a buffer is the first of the unbroken run of step
# databases, up to the traced one, that hold its name, since a later
# repair may give a name to a new buffer again.
set present [dict create]
foreach stage $stages {
  foreach name [read_rows $out/names/$stage.txt] {
    dict set present $stage $name 1
  }
}
set added [dict create]
foreach name [read_rows $out/names/$traced.txt] {
  set first $traced
  foreach stage [lreverse $stages] {
    if {![dict exists $present $stage $name]} {
      break
    }
    set first $stage
  }
  dict set added $name $first
}

set classes {data scan scan_enable reset clock_gate macro port other}
set buffers [dict create]
set buffer_ends [dict create]
set endpoints [dict create]
foreach row [read_rows $out/buffers.txt] {
  lassign $row buffer master endpoint class
  if {![dict exists $added $buffer]} {
    puts "FAIL $buffer is traced but missing from the names of $traced"
    exit 1
  }
  dict lappend buffers $buffer $class
  if {$class eq "none"} {
    continue
  }
  dict lappend buffer_ends $buffer $endpoint
  dict set endpoints $endpoint class $class
  dict lappend endpoints $endpoint buffers $buffer
  dict set endpoints $endpoint steps [dict get $added $buffer] 1
}
if {[dict size $buffers] != [dict size $added]} {
  puts "FAIL [dict size $added] hold buffers in $traced, [dict size $buffers] traced"
  exit 1
}
set timing [read_timing $out]
if {[dict size $timing] == 0} {
  puts "FAIL no endpoint of a hold buffer has a hold check in any mode"
  exit 1
}

set rows [open $out/endpoint_rows.txt w]
dict for {endpoint entry} $endpoints {
  puts $rows [list $endpoint [dict get $entry class] [unit_of $endpoint] [llength [dict get $entry buffers]] \
    [lsort [dict keys [dict get $entry steps]]]]
}
close $rows

set report [open $out/hold_trace.txt w]
puts $report "$traced: [dict size $added] hold buffers on [dict size $endpoints] endpoints, timed at $corner on $parasitics"

# BUFFERS BY STEP AND CLASS
# A buffer counts under the class of the endpoints that it drives, or as
# mixed where they differ.
set columns [concat $classes mixed none]
puts $report ""
puts $report [format "%-20s %s %7s" step [join [lmap class $columns {format %11s $class}] " "] total]
set counts [dict create]
dict for {buffer kinds} $buffers {
  set kinds [lsort -unique $kinds]
  set class [expr {[llength $kinds] > 1 ? "mixed" : $kinds}]
  dict incr counts "[dict get $added $buffer] $class"
  dict incr counts "all $class"
}
foreach stage [concat $stages all] {
  set line [format %-20s $stage]
  set total 0
  foreach class $columns {
    set count [expr {[dict exists $counts "$stage $class"] ? [dict get $counts "$stage $class"] : 0}]
    append line [format " %11d" $count]
    incr total $count
  }
  if {$total > 0 || $stage eq "all"} {
    puts $report [format "%s %7d" $line $total]
  }
}

# ENDPOINTS BY UNIT AND CLASS
set counts [dict create]
dict for {endpoint entry} $endpoints {
  dict incr counts "[unit_of $endpoint] [dict get $entry class]"
  dict incr counts "[unit_of $endpoint] total"
}
puts $report ""
puts $report [format "%-22s %s %7s" "endpoints by unit" [join [lmap class $classes {format %11s $class}] " "] total]
foreach unit [lsort -unique [lmap {key count} $counts {lindex $key 0}]] {
  set line [format %-22s $unit]
  foreach class [concat $classes total] {
    append line [format " %11s" [expr {[dict exists $counts "$unit $class"] ? [dict get $counts "$unit $class"] : 0}]]
  }
  puts $report $line
}

# WORST ENDPOINTS PER MODE
# With the clock arrivals across each: launch at the start register's
# clock pin (early), capture at the endpoint's (late), and the pessimism
# that the common part of the two takes back.
foreach mode $modes {
  puts $report ""
  puts $report [format "%-8s %-62s %-11s %8s %8s %8s %8s %8s %8s  %s" $mode endpoint class slack launch capture skew crpr \
    hold_cells start]
  set ranked {}
  dict for {endpoint entry} $endpoints {
    if {[figure $timing $mode $endpoint 0] ne "-"} {
      lappend ranked [list [figure $timing $mode $endpoint 0] $endpoint]
    }
  }
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 9] {
    set endpoint [lindex $pair 1]
    lassign [dict get $timing $mode $endpoint] slack launch capture skew crpr hold_delay data start
    puts $report [format "%-8s %-62s %-11s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $mode $endpoint \
      [dict get $endpoints $endpoint class] $slack $launch $capture $skew $crpr $hold_delay $start]
  }
}
close $report

# EVERY ENDPOINT
set rows [open $out/endpoints.txt w]
puts $rows [format "%-66s %-11s %-20s %3s  %-17s %s" endpoint class unit buf steps \
  [join [lmap mode $modes {format "%-8s %7s %7s %7s %7s" $mode slack launch capture cells}] "  "]]
foreach endpoint [lsort [dict keys $endpoints]] {
  set line [format "%-66s %-11s %-20s %3d  %-17s" $endpoint [dict get $endpoints $endpoint class] [unit_of $endpoint] \
    [llength [dict get $endpoints $endpoint buffers]] [join [lsort [dict keys [dict get $endpoints $endpoint steps]]] +]]
  foreach mode $modes {
    append line [format "  %-8s %7s %7s %7s %7s" "" [figure $timing $mode $endpoint 0] [figure $timing $mode $endpoint 1] \
      [figure $timing $mode $endpoint 2] [figure $timing $mode $endpoint 5]]
  }
  puts $rows $line
}
close $rows

# AGAINST THE REFERENCE
# Endpoints that hold buffers in one database and none in the other, by
# class, unit and the step that buffered them, with the figures of each
# side in that step's mode: capture less launch, the pessimism taken back,
# the hold cells on the path, the slack and the slack less those cells.
if {![info exists ::env(TRACE_REFERENCE)] || $::env(TRACE_REFERENCE) eq ""} {
  puts "hold trace: [dict size $added] buffers, [dict size $endpoints] endpoints, see $out/hold_trace.txt"
  exit 0
}
set reference $::env(TRACE_REFERENCE)
set step_modes {4_1_cts func 4_2_hold_shift shift 4_3_hold_capture capture 5_1_grt func 5_4_eco_func func
  5_4_eco_shift shift 5_4_eco_capture capture}
set theirs [dict create]
foreach row [read_rows $reference/endpoint_rows.txt] {
  dict set theirs [lindex $row 0] [lrange $row 1 end]
}
set ours [dict create]
foreach row [read_rows $out/endpoint_rows.txt] {
  dict set ours [lindex $row 0] [lrange $row 1 end]
}
set their_timing [read_timing $reference]

proc step_mode {step} {
  global step_modes
  return [expr {[dict exists $step_modes $step] ? [dict get $step_modes $step] : "func"}]
}

# $buffered holds the endpoints of the side that has the buffers and
# $bare those of the other; each side's timing goes with it.
proc compare {report title buffered bare buffered_timing bare_timing buffered_name bare_name} {
  global modes
  set groups [dict create]
  dict for {endpoint entry} $buffered {
    if {[dict exists $bare $endpoint]} {
      continue
    }
    lassign $entry class unit count steps
    set step [lindex $steps 0]
    set start [figure $buffered_timing [step_mode $step] $endpoint 7]
    set from [expr {$start eq "-" ? "-" : ([string first / $start] < 0 ? "port" : "register")}]
    dict lappend groups [list $class $from $unit $step] $endpoint
  }
  set total [llength [concat {*}[dict values $groups]]]
  puts $report ""
  puts $report "$title: $total endpoints"
  set by_class [dict create]
  dict for {group members} $groups {
    dict incr by_class "[lindex $group 0] [lindex $group 3]" [llength $members]
  }
  foreach key [lsort [dict keys $by_class]] {
    puts $report [format "  %-12s %-18s %5d" {*}$key [dict get $by_class $key]]
  }
  puts $report ""
  puts $report [format "  %-11s %-8s %-20s %-17s %5s %-8s %29s   %29s   %s" class from unit step ends mode \
    "$buffered_name: skew crpr cells slack less" "$bare_name: skew crpr slack worst" "$bare_name worst per mode"]
  set sample {}
  set sizes [lmap {group members} $groups {list [llength $members] $group}]
  foreach pair [lsort -integer -decreasing -index 0 $sizes] {
    set group [lindex $pair 1]
    set members [dict get $groups $group]
    set mode [step_mode [lindex $group 3]]
    set columns {}
    foreach index {3 4 5 0} {
      lappend columns [median [lmap endpoint $members {figure $buffered_timing $mode $endpoint $index}]]
    }
    lappend columns [median [lmap endpoint $members {
      set slack [figure $buffered_timing $mode $endpoint 0]
      expr {$slack eq "-" ? "-" : $slack - [figure $buffered_timing $mode $endpoint 5]}
    }]]
    foreach index {3 4 0} {
      lappend columns [median [lmap endpoint $members {figure $bare_timing $mode $endpoint $index}]]
    }
    lappend columns [least [lmap endpoint $members {figure $bare_timing $mode $endpoint 0}]]
    set worst [lmap each $modes {least [lmap endpoint $members {figure $bare_timing $each $endpoint 0}]}]
    puts $report [format "  %-11s %-8s %-20s %-17s %5d %-8s %7s %6s %6s %6s %6s   %6s %6s %6s %6s   %s" {*}$group [llength $members] \
      $mode {*}$columns [join $worst " "]]
    set ranked [lsort -index 0 -real [lmap endpoint $members {
      set slack [figure $bare_timing $mode $endpoint 0]
      list [expr {$slack eq "-" ? 1e9 : $slack}] $endpoint
    }]]
    foreach pair [lrange $ranked 0 2] {
      lappend sample [list [lindex $pair 1] {*}$group $mode]
    }
  }
  puts $report ""
  puts $report [format "  %-62s %-11s %-17s %-8s %23s %23s   %s" endpoint class step mode "$buffered_name: launch capture" \
    "$bare_name: launch capture" "$bare_name slack per mode"]
  foreach entry [lrange $sample 0 29] {
    lassign $entry endpoint class from unit step mode
    puts $report [format "  %-62s %-11s %-17s %-8s %11s %11s %11s %11s   %s" $endpoint $class $step $mode \
      [figure $buffered_timing $mode $endpoint 1] [figure $buffered_timing $mode $endpoint 2] \
      [figure $bare_timing $mode $endpoint 1] [figure $bare_timing $mode $endpoint 2] \
      [join [lmap each $modes {figure $bare_timing $each $endpoint 0}] " "]]
  }
}

set report [open $out/comparison.txt w]
puts $report "$traced of [file normalize $results] (this) against the trace in [file normalize $reference] (reference)"
puts $report "Medians per group, in ns; skew is capture less launch, less is the slack less the hold cells on the path."
set shared [llength [lmap endpoint [dict keys $ours] {expr {[dict exists $theirs $endpoint] ? 1 : [continue]}}]]
puts $report "Endpoints with hold buffers: [dict size $theirs] in the reference, [dict size $ours] here, $shared in both."

# BUFFERS BY STEP
# Here, on endpoints that the reference buffers too and on the others.
set counts [dict create]
dict for {buffer step} $added {
  set kind alone
  if {[dict exists $buffer_ends $buffer]} {
    foreach endpoint [dict get $buffer_ends $buffer] {
      if {[dict exists $theirs $endpoint]} {
        set kind shared
      }
    }
  }
  dict incr counts "$step $kind"
}
puts $report ""
puts $report [format "  %-20s %14s %14s %7s" "buffers here, step" "shared ends" "other ends" total]
foreach stage $stages {
  set shared_count [expr {[dict exists $counts "$stage shared"] ? [dict get $counts "$stage shared"] : 0}]
  set alone_count [expr {[dict exists $counts "$stage alone"] ? [dict get $counts "$stage alone"] : 0}]
  if {$shared_count + $alone_count > 0} {
    puts $report [format "  %-20s %14d %14d %7d" $stage $shared_count $alone_count [expr {$shared_count + $alone_count}]]
  }
}
compare $report "Buffered in the reference, none here" $theirs $ours $their_timing $timing ref this
compare $report "Buffered here, none in the reference" $ours $theirs $timing $their_timing this ref
close $report
puts "hold trace: [dict size $added] buffers, [dict size $endpoints] endpoints, see $out/hold_trace.txt and $out/comparison.txt"
