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

# CONTACT QUERY
# The contact round has work only where a router contact breaks the deck's
# contact rules against a cell's own contact. With none found, its input
# goes on as it is.
if {$::env(ECO_MODE) eq "contacts"} {
  source $flow_dir/contact_query.tcl
  set contact_table [cell_contact_table $block $::env(CONTACT_CELL_GDS) $::env(ECO_REPORTS)]
  set contact_faults [contact_faults $block $contact_table]
  foreach fault $contact_faults {
    puts "eco: [contact_fault_line $fault]"
  }
  if {[llength $contact_faults] == 0} {
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit 0
  }
}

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
# routed again and the tree keeps the latencies that sign-off measured. The
# re-balance rounds alone change the tree.
set clock_round [string match clock* $::env(ECO_MODE)]
set held_nets {}
set held_insts {}
foreach net [$block getNets] {
  if {$clock_round || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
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
if {[llength $held_nets] == 0 && !$clock_round} {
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
# The contact round times nothing and reads none.
if {$::env(ECO_MODE) ne "contacts"} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
  puts "eco: before repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# REPAIR
remove_fillers
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# CLOCK ROUNDS
# The first mends the slew of long tree nets alone, so that the re-balance
# rounds after it read their arrivals on a fresh extraction of the mended
# tree: with repeaters moved in the same round, the arrivals read 4.22 ns
# at the latest sink (r37).
if {$clock_round} {
  source $flow_dir/clock_sinks.tcl
  hold_enable_latches
  set window $::env(ECO_CLOCK_WINDOW)
  set dfi_registers [dict create]
  foreach name [concat [dfi_output_registers] [dfi_input_registers]] {
    dict set dfi_registers $name 1
  }
  unset_timing_derate
  proc driver_of_pin {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        return [$candidate getInst]
      }
    }
  }
  # SLEW ON LONG TREE NETS
  # A run segment that routed 27 % longer than it was placed reached
  # 0.52 ns of slew at the slow corner against the 0.5 ns limit (r32), and
  # runs in the crowded centre channel routed up to 60 % longer, 330 um to
  # the side (r37). Where such a segment ends in a run of single repeaters,
  # they all move back by a third of the segment, as long as the last one's
  # own net stays within 1,150 um, which adds no stage: a split halfway
  # added 0.45 ns to a run and made its padded branches the latest sinks
  # (r37). Any other tree net over 0.49 ns gets a
  # clkbuf_16 halfway along its path, down the centre channel and then
  # across, on the same wide rule. Nets within the limit are left as they
  # are.
  set tree_nets [dict create]
  foreach iterm [clock_sinks [domain_nets u_core_clock] 1] {
    dict set tree_nets [$iterm getNet] 1
  }
  # The repeaters of a run below a net, down to the one at its fork.
  proc run_repeaters {net} {
    set chain {}
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $loads] != 1} {
        break
      }
      set repeater [[lindex $loads 0] getInst]
      if {![regexp {^clk_core_repeater_} [$repeater getName]] || [[$repeater findITerm X] getNet] eq "NULL"} {
        break
      }
      lappend chain $repeater
      set net [[$repeater findITerm X] getNet]
    }
    return $chain
  }
  set split 0
  set moved [dict create]
  foreach net [expr {$::env(ECO_MODE) eq "clock_slew" ? [dict keys $tree_nets] : {}}] {
    set driver [driver_of_pin [lindex [$net getITerms] 0]]
    if {$driver eq "" || ![string match *__clkbuf_16 [[$driver getMaster] getName]]} {
      continue
    }
    set worst 0.0
    set far ""
    set far_distance -1
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
        set far_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set far [list $x $y]
      }
    }
    if {$worst <= 0.49 || [dict exists $moved [$driver getName]]} {
      continue
    }
    lassign $far far_x far_y
    set shift [expr {$far_distance / 3}]
    set chain [run_repeaters $net]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$chain ne "" && [net_span [[[lindex $chain end] findITerm X] getNet]] + double($shift) / $dbu <= 1150.0} {
      set moves {}
      foreach repeater $chain {
        set input [[$repeater findITerm A] getNet]
        set source [driver_of_pin [lindex [$input getITerms] 0]]
        lassign [$source getLocation] from_x from_y
        lassign [$repeater getLocation] to_x to_y
        set along [expr {abs($to_x - $from_x) + abs($to_y - $from_y) - $shift}]
        if {$along <= abs($to_y - $from_y)} {
          set x $from_x
          set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
        } else {
          set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - abs($to_y - $from_y))}]
          set y $to_y
        }
        lappend moves $repeater $x $y
      }
      foreach {repeater x y} $moves {
        $repeater setLocation $x $y
        dict set moved [$repeater getName] 1
      }
      puts [format "eco: %d repeaters after %s moved %.0f um back, %.3f ns of slew at ss" [llength $chain] \
        [$net getName] [expr {double($shift) / $dbu}] $worst]
      continue
    }
    set half [expr {$far_distance / 2}]
    if {$half <= abs($far_y - $driver_y)} {
      set x $driver_x
      set y [expr {$driver_y + ($far_y > $driver_y ? $half : -$half)}]
    } else {
      set x [expr {$driver_x + ($far_x > $driver_x ? 1 : -1) * ($half - abs($far_y - $driver_y))}]
      set y $far_y
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set buffer [odb::dbInst_create $block $master "clk_rebalance_split_$split"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clk_rebalance_split_${split}_net"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    if {[$net getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    puts [format "eco: %s split halfway, %.3f ns of slew at ss" [$net getName] $worst]
    incr split
  }

}

# RE-BALANCE OF CLK_CORE
# On the slow corner's extraction, every leaf of clk_core outside the DFI
# subtrees whose latest register lies more than the window below the
# latest sink of the tree, and every macro clock pin there, is padded up to
# that floor by delay cells ahead of it. Routing spread the placed arrivals
# from 0.30 ns to about 0.6 ns, which only the extraction shows.
if {$clock_round && $::env(ECO_MODE) ne "clock_slew"} {
  set nets [domain_nets u_core_clock]
  set latencies [sink_latencies $nets]
  set latest [tcl::mathfunc::max {*}$latencies]
  set floor [expr {$latest - $window}]
  puts [format "eco: clk_core %.3f to %.3f ns before the re-balance, floor %.3f ns" \
    [tcl::mathfunc::min {*}$latencies] $latest $floor]
  # Delays that each cell was seen to add ahead of a leaf buffer at the slow
  # corner on the first layouts (r32); each is measured again as it goes
  # in, on the pin loads of the new net. No cell adds less than about
  # 0.25 ns there, so a pad is taken only where it overshoots the floor by
  # 0.08 ns at most.
  set guesses [dict create sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__clkbuf_2 0.30 \
    sky130_fd_sc_hd__clkbuf_16 0.28 sky130_fd_sc_hd__clkbuf_1 0.27]
  proc latest_below {inst} {
    return [tcl::mathfunc::max {*}[sink_latencies [[$inst findITerm X] getNet]]]
  }
  set padded 0
  set cells 0
  foreach iterm [clock_sinks $nets 1] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set is_macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    if {!$is_macro && ![string match clk_core_leaf_* $name]} {
      continue
    }
    # The DFI subtrees are balanced each as one, at its root.
    if {!$is_macro && [dict exists $dfi_registers [[[lindex [clock_sinks [[$inst findITerm X] getNet]] 0] getInst] getName]]} {
      continue
    }
    set target $floor
    if {$is_macro} {
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    } else {
      set pin [get_pins $name/A]
    }
    set inserted 0
    for {set round 0} {$round < 4} {incr round} {
      set arrival [expr {$is_macro ? [get_property $pin arrival_max_rise] : [latest_below $inst]}]
      set short [expr {$target - $arrival}]
      set cell ""
      dict for {candidate delay} $guesses {
        if {$delay <= $short + 0.08 && ($cell eq "" || $delay > [dict get $guesses $cell])} {
          set cell $candidate
        }
      }
      if {$cell eq "" || $short < 0.2} {
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_rebalance
      set added [expr {($is_macro ? [get_property $pin arrival_max_rise] : [latest_below $inst]) - $arrival}]
      if {$added > 0} {
        dict set guesses $cell $added
      }
      incr inserted
      incr cells
    }
    if {$inserted > 0} {
      incr padded
    }
    # The cell next to a macro pin is at least a clkbuf_4: a clkbuf_1 there
    # put 0.1505 ns on the pin at tt.
    set driver [driver_of_pin [$inst findITerm [[$iterm getMTerm] getName]]]
    if {$is_macro && $inserted > 0 && ![regexp {__clkbuf_(4|8|16)$} [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clk_rebalance* [$inst getName]]} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }
  puts "eco: $padded leaves and macro pins of clk_core padded with $cells cells"
  release_enable_latches
}

# CONTACTS
# Each cell contact that the query found gets an obstruction on the contact
# layer, which the router keeps its own contacts off by the contact
# spacing. The nets of that cell and the router contact's net are routed
# again, the latter even where it is a clock net, since nothing else moves
# the contact. The incremental global route takes a net as changed once
# one of its pins is connected again, so held cells and nets are released
# for that.
if {$::env(ECO_MODE) eq "contacts"} {
  set contact_layer [[ord::get_db_tech] findLayer mcon]
  set rerouted [dict create]
  foreach fault $contact_faults {
    odb::dbObstruction_create $block $contact_layer {*}[dict get $fault cell]
    set inst [$block findInst [dict get $fault inst]]
    set nets [list [$block findNet [dict get $fault net]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend nets $net
      }
    }
    foreach net $nets {
      if {[dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      set iterm [lindex [$net getITerms] 0]
      set pin_inst [$iterm getInst]
      set inst_held [$pin_inst isDoNotTouch]
      set net_held [$net isDoNotTouch]
      $pin_inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $net_held
      $pin_inst setDoNotTouch $inst_held
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: cell contacts kept from the router: [llength $contact_faults], nets routed again: [join [dict keys $rerouted] {, }]"
}

# AREA RECOVERY
if {$::env(ECO_MODE) eq "recover"} {
  source $flow_dir/eco_recover.tcl
}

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
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster $stronger
          $inst setDoNotTouch $held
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

# Hold is judged on the extraction itself here, with a margin of 0.025 ns:
# this extraction reads hold slack at ff 0.017 to 0.025 ns (p99) higher than
# sign-off's, and its worst shift end 0.023 ns higher (r36).
if {![string match slew* $::env(ECO_MODE)] && $::env(ECO_MODE) ni {contacts recover} && !$clock_round} {
  repair_timing -hold -hold_margin 0.025
}

# RESET NETS OF THE ROUND
# The repairs of a round can put new buffers on the reset nets. They take
# the triple spacing and the driver sizes that the reset nets got at global
# route, and a net over 100 um takes size 8 at least: a buf_4 that a slew
# repair added on 227 um of a reset net reached 0.304 of the supply at ff
# (r33), and one on 146 um 0.333 once the rounds had routed its neighbours
# again.
source $flow_dir/reset_spacing.tcl
set upsized 0
foreach name $::reset_net_names {
  set net [$block findNet $name]
  set span [net_span $net]
  set size_wanted [expr {$span > 200.0 ? 16 : ([llength [$net getITerms]] > 17 || $span > 100.0 ? 8 : 0)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(sky130_fd_sc_hd__(clk)?(buf|inv)_)(\d+)$} [[$inst getMaster] getName] -> stem - - size] && $size < $size_wanted} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}$size_wanted]
      incr upsized
    }
  }
}
puts "eco: $upsized drivers of reset nets upsized"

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
# The contact round's input still holds the contacts that it repairs, so
# there a violation left stops the stage.
if {$remaining > 0} {
  if {$::env(ECO_MODE) eq "contacts"} {
    utl::error FLW 969 "$remaining routing violations remain after the contact repair"
  }
  puts "eco: $remaining routing violations remain after the incremental route, so the repaired database is not written"
  exit 0
}

# CONTACTS AFTER REPAIR
if {$::env(ECO_MODE) eq "contacts"} {
  set contact_table [cell_contact_table $block $::env(CONTACT_CELL_GDS) $::env(ECO_REPORTS)]
  set contact_faults [contact_faults $block $contact_table]
  foreach fault $contact_faults {
    puts "eco: after repair, [contact_fault_line $fault]"
  }
  if {[llength $contact_faults] > 0} {
    utl::error FLW 969 "router contacts that still break the deck's contact rules after the repair: [llength $contact_faults]"
  }
}

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
