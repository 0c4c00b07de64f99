set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/sdc_strict.tcl

# CORNERS
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(ECO_SRAM_LIB)
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(ECO_SRAM_LIB)
set_dont_use $::env(ECO_DONT_USE)

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $flow_dir/net_span.tcl

# CONSTRAINTS
# As sign-off reads them: the round's mode on the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ROUTING SETTINGS
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $flow_dir/pre_global_route.tcl

# CLOCK NETS UNTOUCHED
# The clock nets and every cell on them are held, so that no tree wire is
# routed again and the tree keeps the latencies that sign-off measured.
set held_nets {}
set held_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
}
puts "eco: [llength $held_nets] clock nets and [llength $held_insts] cells on them held"
if {[llength $held_nets] == 0} {
  error "no net of the routed database is marked as a clock net"
}

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# PARASITICS
# Each corner's extraction of the routed layout, read ahead of the
# incremental global route; the nets that the repair adds or changes are
# estimated from their global routes.
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
puts "eco: before repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# REPAIR
remove_fillers
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# SLEW, LOAD AND SETUP
# Slew, load and setup in the functional round; the rounds in shift and
# capture mode repair the hold misses that only those modes time, after the
# functional round's changes, and a last round mends the slew of the wires
# that the earlier ones added or moved, on a fresh extraction.
if {$::env(ECO_MODE) eq "func" || [string match slew* $::env(ECO_MODE)]} {
  # SLEW AND LOAD
  # The driver of every pin over its slew or load limit in the slow corner's
  # extraction takes the next drive strength. repair_design works from global
  # route estimates, which miss the router's detours: it found 12 of 32
  # misses, and the buffers that it added broke the limit themselves.
  set upsized 0
  set seen [dict create]
  # The slow corner's reports of both modes, functional and shift.
  set lines {}
  foreach file [glob $::env(ECO_SPEF_DIR)/ss_100C_1v60*_electrical.rpt] {
    set report [open $file]
    lappend lines {*}[split [read $report] \n]
    close $report
  }
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      # Port buffers are kept from repair, but not from a stronger size.
      if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![string match port_buffer* [$inst getName]]) || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        continue
      }
      foreach bigger {2 4 6 8 12 16} {
        set stronger [[ord::get_db] findMaster $stem$bigger]
        if {$bigger > $size && $stronger ne "NULL" && [$stronger getType] eq "CORE"} {
          $inst swapMaster $stronger
          incr upsized
          break
        }
      }
    }
  }
  puts "eco: $upsized drivers of pins over their slew or load limit upsized"

  # Long nets that a stronger driver does not mend, such as the scan wires
  # between distant registers and the test pins' nets, get buffers; the
  # test pins are freed from the functional mode's case analysis for it,
  # and the first slew round runs in shift mode, where the scan wires are
  # timed. The margin is the p99 gap of long nets between global-route
  # estimates and the routed extraction (24 %).
  # The later slew rounds only upsize, since the buffers of the first one
  # brought new misses on their own routed wires.
  if {$::env(ECO_MODE) eq "func"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin 25 -cap_margin 10
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  if {$::env(ECO_MODE) eq "slew"} {
    repair_design -slew_margin 25 -cap_margin 10
  }

  if {$::env(ECO_MODE) eq "func"} {
    repair_timing -setup
  }
}

# Hold is judged on the extraction itself here, so only ends that miss are
# repaired. At a margin of 0 or more the repair also pads ends that meet
# hold narrowly: the shift round of the first layouts on the new tree found
# no miss and still added 655 to 1,040 buffers.
if {![string match slew* $::env(ECO_MODE)]} {
  repair_timing -hold -hold_margin -0.001
}

# LEGALIZE NEW AND RESIZED CELLS
# Cells that kept their master and place are locked for the legalizer and
# released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
      && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr free
  }
}
puts "eco: $free new or changed cells free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed 0
set changed_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  if {[$net getSigType] eq "CLOCK"} {
    incr changed_clock
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets to route again, $changed_clock of them clock nets"

# INCREMENTAL ROUTE
global_route -end_incremental
set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ANTENNAS
# Rerouted long nets can break the antenna rules again.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.rpt

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# ROUTING LEFT CLEAN
# A round that leaves routing violations is not written, and the stage
# goes on with the router's own result.
set remaining 0
set drc [open $drc_report]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr remaining
  }
}
close $drc
if {$remaining > 0} {
  puts "eco: $remaining routing violations remain after the incremental route, so the repaired database is not written"
  exit 0
}

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
