set script [file normalize [info script]]
set root_dir [file dirname [file dirname $script]]

# RULE
# The SRAM view limits its address and mask pins to 0.04 ns, beyond which
# its tables do not reach and which no kit cell can drive, so sign-off
# waives that limit. These pins are held instead to 0.6 ns at the slow
# corner on the final extraction, in every mode. SRAM_SLEW_LIMIT sets
# another limit.
set limit [expr {[info exists ::env(SRAM_SLEW_LIMIT)] && $::env(SRAM_SLEW_LIMIT) ne "" ? $::env(SRAM_SLEW_LIMIT) : 0.6}]

set corner ss_100C_1v60
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set modes {func shift capture}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set pin_patterns {addr0* addr1* wmask0*}
set out $::env(SRAM_SLEW_OUT)
file mkdir $out

proc load_design {} {
  global corner
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_SLEW_SRAM_LIB)
  read_db $::env(SRAM_SLEW_DB)
}

# ONE SESSION: PARASITICS
if {[info exists ::env(SRAM_SLEW_STEP)] && $::env(SRAM_SLEW_STEP) eq "extract"} {
  load_design
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out/$corner.spef
  exit 0
}

# ONE SESSION: ONE MODE
# Each macro pin is written with its slew, or with the tie cell that holds
# it, or as untimed. The caller judges the rows.
if {[info exists ::env(SRAM_SLEW_STEP)] && $::env(SRAM_SLEW_STEP) eq "measure"} {
  set mode $::env(SRAM_SLEW_MODE)
  load_design

  # An edit changes cells only after the extraction, so that the wires
  # still reach their pins.
  if {[info exists ::env(SRAM_SLEW_EDIT)] && $::env(SRAM_SLEW_EDIT) ne ""} {
    source $::env(SRAM_SLEW_EDIT)
  }
  set ::clock_tree_built 1
  if {[info exists ::env(SRAM_SLEW_GRADE)]} {
    set speed_grade $::env(SRAM_SLEW_GRADE)
  }
  read_sdc [file join $root_dir constraints $mode.sdc]
  set_propagated_clock [all_clocks]
  read_spef $::env(SRAM_SLEW_SPEF)

  set rows [open $out/$mode.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $pin_patterns {
        if {[string match $pattern $name]} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      set pin_name "[$inst getName]/$name"
      set shown [string map {\\ {}} $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $rows [list $shown open {}]
        continue
      }
      set tie ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
          set tie "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
      }
      if {$tie ne ""} {
        puts $rows [list $shown tied $tie]
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        puts $rows [list $shown unknown {}]
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.0} {
        puts $rows [list $shown untimed {}]
        continue
      }
      puts $rows [list $shown slew $slew]
    }
  }
  close $rows
  exit 0
}

# ALL MODES
set executable [info nameofexecutable]
set threads [expr {[info exists ::env(SRAM_SLEW_THREADS)] ? $::env(SRAM_SLEW_THREADS) : 2}]
if {[info exists ::env(SRAM_SLEW_SPEF)] && $::env(SRAM_SLEW_SPEF) ne ""} {
  set spef $::env(SRAM_SLEW_SPEF)
  set steps $modes
} else {
  set spef $out/$corner.spef
  set steps [concat extract $modes]
}
set ::env(SRAM_SLEW_SPEF) $spef
foreach step $steps {
  set ::env(SRAM_SLEW_STEP) [expr {$step eq "extract" ? "extract" : "measure"}]
  set ::env(SRAM_SLEW_MODE) $step
  set log $out/$step.log
  if {[catch {exec $executable -threads $threads -exit $script > $log 2>@1} message]} {
    puts "FAIL $step: session failed, see $log"
    exit 1
  }
}

# JUDGE
# A pin that is open, unknown to the timer or untimed in a mode fails, since
# its slew is not known. A pin held by a tie cell has no edge to judge.
set report [open $out/sram_pin_slew.txt w]
set failures 0
set header [format "%-8s %6s %6s %6s %9s  %-60s %s" mode pins timed tied worst_ns worst_pin result]
puts $report $header
puts $header
foreach mode $modes {
  set file $out/$mode.txt
  if {![file exists $file]} {
    puts "FAIL $mode: no measurement"
    exit 1
  }
  set channel [open $file]
  set entries [split [string trim [read $channel]] \n]
  close $channel
  set pins 0
  set timed 0
  set tied 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach entry $entries {
    lassign $entry pin kind value
    incr pins
    switch $kind {
      slew {
        incr timed
        if {$value > $worst} {
          set worst $value
          set worst_pin $pin
        }
        if {$value > $limit} {
          incr over
          set line [format "FAIL %-8s %-60s %.3f ns over %.3f ns" $mode $pin $value $limit]
          puts $report $line
          puts $line
        }
      }
      tied {
        incr tied
      }
      default {
        incr over
        set line [format "FAIL %-8s %-60s %s" $mode $pin $kind]
        puts $report $line
        puts $line
      }
    }
  }
  if {$pins == 0} {
    puts "FAIL $mode: no SRAM address or mask pin found"
    exit 1
  }
  set result [expr {$over == 0 ? "pass" : "FAIL ($over pins)"}]
  incr failures $over
  set line [format "%-8s %6d %6d %6d %9.3f  %-60s %s" $mode $pins $timed $tied $worst $worst_pin $result]
  puts $report $line
  puts $line
}
set line [format "limit: %.3f ns at %s on the address and mask pins of every %s" $limit $corner $sram_master]
puts $report $line
puts $line
close $report
if {$failures > 0} {
  puts "SRAM pin slew: $failures pins over the limit or not timed"
  exit 1
}
puts "SRAM pin slew: every pin within the limit"
