set script [file normalize [info script]]
set root_dir [file dirname [file dirname $script]]
source [file join $root_dir flow clock_sinks.tcl]
source [file join $root_dir scripts clock_stages.tcl]

# LIMITS
# Insertion is judged for the functional clocks wherever they reach their
# trees (func and capture); in shift mode clk_shift drives every tree and
# only skew is judged. CLOCK_LIMITS names a file that may change these.
set limit_insertion [dict create clk_core 3.0 clk_nand 3.5]
set limit_skew 0.6
set scan_en_lead 10.0
set dfi_latest_top 2.98
set dfi_below_latest 0.6
# Sign-off's clock-pin slew limit, which it judges at the typical corner.
set limit_pin_slew [dict create tt_025C_1v80 0.150]
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}

# CORNERS AND MODES
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
  ss_100C_1v60 max
  ff_n40C_1v95 min
  tt_025C_1v80 nom
}
set modes {func shift capture}
set trees {
  core u_core_clock
  nand u_nand_clock
  ctl u_ctl_clock.u_cell
}
set out $::env(CLOCK_OUT)
file mkdir $out

# A slew limit on clock paths in the constraints, if any; only then is the
# slew judged.
proc clock_path_slew_limit {} {
  global root_dir
  set limit ""
  foreach file [glob -nocomplain [file join $root_dir constraints *]] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
  }
  return $limit
}

proc pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ONE CORNER: PARASITICS
# A routed design is extracted with the corner's rules, a placed one
# estimated by the platform's layer values.
proc load_corner {corner} {
  global cell_libs
  read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(CLOCK_SRAM_LIB)
  read_db $::env(CLOCK_DB)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  return $routed
}

if {[info exists ::env(CLOCK_STEP)] && $::env(CLOCK_STEP) eq "extract"} {
  set corner $::env(CLOCK_CORNER)
  set rc [dict get $corners $corner]
  if {[load_corner $corner]} {
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $out/$corner.spef
  }
  exit 0
}

# In shift and capture, the latest arrival of scan_en at the shift select
# of every AND-OR copy, from the pin, against the earliest arrival of
# clk_shift at the same copies. The test protocol moves scan_en at least
# scan_en_lead ns ahead of a clk_shift edge at the pin: the first shift
# edge after scan_en rises, and the clk_ctl capture pulse after it falls,
# which must find the shift selects of clk_core and clk_nand closed.
proc scan_en_arrivals {file} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk_shift [get_ports scan_en]
  set select_file [open $file w]
  foreach controller {u_core_clock u_nand_clock} {
    set select_latest 0.0
    set shift_earliest 1e9
    foreach cell [select_cells $controller] {
      set name [$cell getName]
      set select_latest [expr {max($select_latest, [get_property [get_pins $name/B2] arrival_max_rise], \
        [get_property [get_pins $name/B2] arrival_max_fall])}]
      set shift_earliest [expr {min($shift_earliest, [get_property [get_pins $name/B1] arrival_min_rise])}]
    }
    puts $select_file [list $controller $select_latest $shift_earliest]
  }
  close $select_file
}

# ONE CORNER AND MODE: MEASURE
if {[info exists ::env(CLOCK_STEP)] && $::env(CLOCK_STEP) eq "measure"} {
  set corner $::env(CLOCK_CORNER)
  set mode $::env(CLOCK_MODE)
  set routed [load_corner $corner]
  set ::clock_tree_built 1
  if {[info exists ::env(CLOCK_GRADE)]} {
    set speed_grade $::env(CLOCK_GRADE)
  }
  read_sdc [file join $root_dir constraints $mode.sdc]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  hold_enable_latches
  set period_file [open $out/${corner}_${mode}_nand.txt w]
  puts $period_file [get_property [get_clocks clk_nand] period]
  close $period_file
  if {$routed} {
    read_spef $out/$corner.spef
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  }

  set block [ord::get_db_block]
  set rows [open $out/${corner}_$mode.txt w]
  foreach {tree root} $trees {
    if {$tree eq "ctl"} {
      set inst [$block findInst $root]
      if {$inst eq "NULL"} {
        error "no clock root $root"
      }
      set net [[$inst findITerm X] getNet]
    } else {
      set net [domain_nets $root]
    }
    set latencies {}
    set clocks {}
    set sink_slew 0.0
    foreach iterm [clock_sinks $net] {
      set pin [pin_of $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        error "no clock arrives at [get_full_name $pin] in $mode"
      }
      lappend latencies $arrival
      set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
      foreach clock [get_property $pin clocks] {
        dict set clocks [get_name $clock] 1
      }
    }
    set tree_slew 0.0
    set tree_slew_pin ""
    foreach iterm [clock_sinks $net 1] {
      set slew [get_property [pin_of $iterm] slew_max]
      if {$slew > $tree_slew} {
        set tree_slew $slew
        set tree_slew_pin [get_full_name [pin_of $iterm]]
      }
    }
    set worst_slew($tree) [list $tree_slew $tree_slew_pin]
    if {$tree eq "core"} {
      set latest_sink ""
      set latest -1.0
      foreach iterm [clock_sinks $net] {
        set arrival [get_property [pin_of $iterm] arrival_max_rise]
        if {$arrival > $latest} {
          set latest $arrival
          set latest_sink [get_full_name [pin_of $iterm]]
        }
      }
      set stage_file [open $out/${corner}_${mode}_stages.txt w]
      puts $stage_file [list sink $latest_sink $latest]
      foreach stage [clock_stages $latest_sink] {
        puts $stage_file $stage
      }
      close $stage_file
    }
    puts $rows [list $tree [join [dict keys $clocks] +] [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $sink_slew $tree_slew]
  }
  # The controllers' own registers run on the free clock ahead of the
  # AND-OR and are left out of the trees above. Each is listed with its
  # arrival and the cells its output reaches inside the controller.
  set excluded [open $out/${corner}_${mode}_excluded.txt w]
  foreach controller {u_core_clock u_nand_clock} {
    set gate [lindex [select_cells $controller] 0]
    # They hang on the pin's buffer, beside the AND-OR or ahead of it.
    set nets [list [[$gate findITerm A1] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    set iterms [concat {*}[lmap net $nets {$net getITerms}]]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {$inst eq $gate || [$iterm isOutputSignal] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set loads {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal]} {
              lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
            }
          }
        }
      }
      puts $excluded [list [$inst getName] [get_property [pin_of $iterm] arrival_max_rise] $loads]
    }
  }
  close $excluded

  # SCAN_EN AT THE SHIFT SELECTS
  if {$mode eq "shift"} {
    scan_en_arrivals $out/${corner}_${mode}_scan_en.txt
  }

  set dfi {}
  foreach name [dfi_output_registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne ""} {
      lappend dfi [get_property $pin arrival_max_rise]
    }
  }
  if {$dfi eq ""} {
    error "no DFI output registers found"
  }
  puts $rows [list dfi_out - [llength $dfi] [tcl::mathfunc::min {*}$dfi] [tcl::mathfunc::max {*}$dfi] 0 0]
  close $rows

  # Freeing scan_en in capture lets clk_shift through the AND-ORs, so it
  # comes after the trees and the DFI band of that mode are measured.
  if {$mode eq "capture"} {
    scan_en_arrivals $out/${corner}_${mode}_scan_en.txt
  }

  set slew_file [open $out/${corner}_${mode}_slew.txt w]
  foreach tree [array names worst_slew] {
    puts $slew_file [list $tree {*}$worst_slew($tree)]
  }
  close $slew_file
  exit 0
}

# ALL CORNERS AND MODES
# Each corner and mode is measured in a session of its own, since the
# constraints take reference pins once the tree stands and cannot be read
# twice in one session.
set executable [info nameofexecutable]
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 2}]
foreach {corner rc} $corners {
  foreach step [concat extract $modes] {
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_STEP) [expr {$step eq "extract" ? "extract" : "measure"}]
    set ::env(CLOCK_MODE) $step
    set log $out/${corner}_$step.log
    if {[catch {exec $executable -threads $threads -exit $script > $log 2>@1} message]} {
      puts "FAIL $corner $step: session failed, see $log"
      exit 1
    }
  }
}

set slew_limit [clock_path_slew_limit]
if {$slew_limit eq ""} {
  puts "FAIL no clock-path transition limit (set_max_transition -clock_path) in the constraints"
  exit 1
}
set report [open $out/clock_report.txt w]
set failures 0
set header [format "%-13s %-8s %-5s %-10s %6s %9s %8s %8s %9s %9s  %s" \
  corner mode tree clock sinks min_ns max_ns skew_ns sink_ps tree_ps result]
puts $report $header
puts $header
foreach {corner rc} $corners {
  foreach mode $modes {
    set file $out/${corner}_$mode.txt
    if {![file exists $file]} {
      puts "FAIL $corner $mode: no measurement"
      exit 1
    }
    set rows [split [string trim [read [set channel [open $file]]]] \n]
    close $channel
    set latest_core ""
    foreach row $rows {
      lassign $row tree clock count earliest latest sink_slew tree_slew
      if {$tree eq "core"} {
        set latest_core $latest
      }
      set faults {}
      if {$tree ne "dfi_out"} {
        if {$latest - $earliest > $limit_skew} {
          lappend faults skew
        }
        if {[dict exists $limit_insertion $clock] && $latest > [dict get $limit_insertion $clock]} {
          lappend faults insertion
        }
        if {$slew_limit ne "" && $tree_slew > $slew_limit} {
          lappend faults slew
        }
        if {[dict exists $limit_pin_slew $corner] && $sink_slew > [dict get $limit_pin_slew $corner]} {
          lappend faults pin_slew
        }
      } elseif {$mode eq "func" && $corner eq "ss_100C_1v60"} {
        if {$latest > $dfi_latest_top || $earliest < $latest_core - $dfi_below_latest} {
          lappend faults window
        }
      }
      set result [expr {$faults eq "" ? "pass" : "FAIL [join $faults ,]"}]
      if {$faults ne ""} {
        incr failures
      }
      set line [format "%-13s %-8s %-5s %-10s %6d %9.3f %8.3f %8.3f %9.0f %9.0f  %s" $corner $mode $tree $clock $count \
        $earliest $latest [expr {$latest - $earliest}] [expr {$sink_slew * 1000}] [expr {$tree_slew * 1000}] $result]
      puts $report $line
      puts $line
    }
  }
}
# CLK_CTL AGAINST CLK_CORE AND THE EXCLUDED REGISTERS
foreach {corner rc} $corners {
  set file $out/${corner}_func.txt
  set rows [split [string trim [read [set channel [open $file]]]] \n]
  close $channel
  foreach row $rows {
    lassign $row tree clock count earliest latest
    set range($tree) [list $earliest $latest]
  }
  set line [format "%-13s func     clk_ctl %.3f to %.3f ns against clk_core %.3f to %.3f ns" $corner \
    {*}$range(ctl) {*}$range(core)]
  puts $report $line
  puts $line
}
set file $out/ss_100C_1v60_func_excluded.txt
set entries [split [string trim [read [set channel [open $file]]]] \n]
close $channel
if {$entries eq ""} {
  puts "FAIL no controller registers found ahead of the AND-OR"
  exit 1
}
foreach entry $entries {
  lassign $entry name arrival loads
  set line [format "excluded, on the free clock: %-45s %.3f ns (ss, func), drives %s" $name $arrival [join $loads " "]]
  puts $report $line
  puts $line
}

foreach {corner rc} $corners {
  foreach mode {shift capture} {
    set file $out/${corner}_${mode}_scan_en.txt
    if {![file exists $file]} {
      puts "FAIL no scan_en arrivals for $corner in $mode"
      exit 1
    }
    foreach entry [split [string trim [read [set channel [open $file]]]] \n] {
      lassign $entry controller select_latest shift_earliest
      set margin [expr {$scan_en_lead + $shift_earliest - $select_latest}]
      set result [expr {$margin >= 0.0 ? "pass" : "FAIL scan_en"}]
      if {$margin < 0.0} {
        incr failures
      }
      set line [format "%-13s %-8s %-12s scan_en at the shift selects %.3f ns, clk_shift %.3f ns, margin %.3f ns  %s" \
        $corner $mode $controller $select_latest $shift_earliest $margin $result]
      puts $report $line
      puts $line
    }
    close $channel
  }
}

# STAGE TABLE OF THE LATEST CLK_CORE SINK
foreach mode {func capture} {
  set file $out/ss_100C_1v60_${mode}_stages.txt
  if {![file exists $file]} {
    puts "FAIL no stage table for ss, $mode"
    exit 1
  }
  set lines [split [string trim [read [set channel [open $file]]]] \n]
  close $channel
  lassign [lindex $lines 0] - sink latest
  set line [format "latest clk_core sink at ss in %s: %s at %.3f ns" $mode $sink $latest]
  puts $report $line
  puts $line
  set line [format "  %-48s %-30s %8s %8s %8s %8s %6s %8s" cell master delay_ns slew_ns load_fF wire_um fanout out_ns]
  puts $report $line
  puts $line
  foreach stage [lrange $lines 1 end] {
    lassign $stage name master delay slew load length fanout arrival
    set line [format "  %-48s %-30s %8.3f %8.3f %8.1f %8.0f %6d %8.3f" $name $master $delay $slew $load $length $fanout $arrival]
    puts $report $line
    puts $line
  }
}

# WORST CLOCK-PATH SLEW PER TREE
foreach {corner rc} $corners {
  foreach mode $modes {
    set file $out/${corner}_${mode}_slew.txt
    if {![file exists $file]} {
      puts "FAIL no clock-path slew for $corner, $mode"
      exit 1
    }
    foreach entry [split [string trim [read [set channel [open $file]]]] \n] {
      lassign $entry tree slew pin
      set line [format "%-13s %-8s %-5s worst clock-path slew %.0f ps at %s" $corner $mode $tree [expr {$slew * 1000}] $pin]
      puts $report $line
      puts $line
    }
    close $channel
  }
}

# CLK_NAND AS READ
set grade [expr {[info exists ::env(CLOCK_GRADE)] ? $::env(CLOCK_GRADE) : 1}]
set nand_period [string trim [read [set channel [open $out/ss_100C_1v60_func_nand.txt]]]]
close $channel
set line [format "constraints of speed grade %s: clk_nand at %.3f ns in func" $grade $nand_period]
puts $report $line
puts $line
set limits [format "limits: insertion %s ns, skew %.2f ns, DFI outputs %.2f ns below the latest sink to %.2f ns (func, ss), clock-pin slew 150 ps at tt, clock-path slew %s at every corner, scan_en at the shift selects ahead of clk_shift with %.1f ns of lead" \
  [join [lmap {clock value} $limit_insertion {format "%s %.2f" $clock $value}] ", "] $limit_skew $dfi_below_latest $dfi_latest_top \
  "$slew_limit ns" $scan_en_lead]
puts $report $limits
puts $limits
close $report
if {$failures > 0} {
  puts "clock report: $failures rows over a limit"
  exit 1
}
puts "clock report: every row within its limits"
