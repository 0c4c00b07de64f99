set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir scan_domains.tcl]
source [file join $flow_dir density.tcl]

# DATABASE
# CHECK_STAGE is floorplan or place. CHECK_EDIT names a script that spoils
# the database first, to show that the check fails.
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set results {}
set failures 0

# PENDING ROWS
# A miss listed in signoff/pending under floorplan/NAME (spaces in NAME as
# underscores, * allowed) is reported as open and does not fail the check.
# A listed row under which nothing fails is itself a failure.
set pending_rows {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match floorplan/* $key]} {
      dict set pending_rows [string range $key 10 end] 0
    }
  }
  close $handle
}

set passed_names {}

proc record {name ok detail} {
  global results failures pending_rows passed_names
  if {$ok} {
    lappend passed_names [string map {" " _} $name]
  }
  set listed ""
  if {!$ok} {
    dict for {pattern used} $pending_rows {
      if {[string match $pattern [string map {" " _} $name]]} {
        dict set pending_rows $pattern 1
        set listed $pattern
      }
    }
  }
  if {$ok} {
    set verdict pass
  } elseif {$listed ne ""} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr failures
  }
  lappend results [format "%-6s %-28s %s" $verdict $name $detail]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# TARGETS
# Widths of the strips, gaps and corridors are the specification's, from
# the wiring that runs along each (Floorplan); the gaps may differ by the
# 6.9 um routing grid that the macros' top edges snap to.
set utilization_target 45.0
set utilization_tolerance 1.0
set ratio_target 1.30
set ratio_tolerance 0.03
set corridor_width 25.3
set gap_widths {300.0 170.0 130.0}
set gap_tolerance 3.5
set north_strip_height 253.0
set south_strip_height 220.0
set halo 10.0
set density_limit 65.0
set chain_count 16
set chain_length 600
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return "(unset)"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# OUTLINE
# The core stands 1.30:1 (height to width), with the routing corridors to
# port 1's side pins between the die and the core on the west and east.
set ratio [expr {double([$core dy]) / [$core dx]}]
record outline_ratio [expr {abs($ratio - $ratio_target) <= $ratio_tolerance}] \
  [format "core height/width %.3f (target %.2f +- %.2f)" $ratio $ratio_target $ratio_tolerance]
set west_corridor [um [expr {[$core xMin] - [$die xMin]}]]
set east_corridor [um [expr {[$die xMax] - [$core xMax]}]]
record corridors [expr {abs($west_corridor - $corridor_width) <= 0.5 && abs($east_corridor - $corridor_width) <= 0.5}] \
  [format "west %.2f um, east %.2f um (target %.1f)" $west_corridor $east_corridor $corridor_width]

# MACROS
# Eight SRAMs, fixed, in two columns of four: west MY flush with the core's
# west edge, east R0 flush with its east edge; the framer rings in rows 1-2,
# the directory in rows 3-4; top edges 0.8 um above a multiple of 6.9 um.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend macros $inst
  }
}
record macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"

set columns [dict create west {} east {}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set side [expr {[$box xMin] + [$box xMax] < 2 * $middle ? "west" : "east"}]
  dict lappend columns $side [list [$box yMin] $inst]

  record "fixed [$inst getName]" [$inst isFixed] [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  record "in_core $name" $inside ""
  set orient [$inst getOrient]
  if {$side eq "west"} {
    record "orient $name" [expr {$orient eq "MY"}] "west column, $orient"
    record "flush $name" [expr {[$box xMin] == [$core xMin]}] [format "%.3f um from the core edge" [um [expr {[$box xMin] - [$core xMin]}]]]
  } else {
    record "orient $name" [expr {$orient eq "R0"}] "east column, $orient"
    record "flush $name" [expr {[$box xMax] == [$core xMax]}] [format "%.3f um from the core edge" [um [expr {[$core xMax] - [$box xMax]}]]]
  }
  set top [um [$box yMax]]
  set offset [expr {fmod($top - 0.8, 6.9)}]
  set offset [expr {min($offset, 6.9 - $offset)}]
  record "top_edge $name" [expr {$offset < 0.01}] [format "top %.3f um" $top]
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [overlap_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          [list [$o xMin] [$o yMin] [$o xMax] [$o yMax]]] > 0} {
      record "overlap $name" 0 "overlaps [$other getName]"
    }
  }
}

dict for {side entries} $columns {
  set rows [lsort -integer -decreasing -index 0 $entries]
  record "column_$side" [expr {[llength $rows] == 4}] "[llength $rows] SRAMs"
  for {set r 0} {$r < [llength $rows]} {incr r} {
    set inst [lindex $rows $r 1]
    set name [string map {\\ {}} [$inst getName]]
    set kind [expr {$r < 2 ? "framer" : "directory"}]
    record "row [expr {$r + 1}] $side" [string match "*$kind*" $name] $name
    if {$r > 0} {
      set gap [um [expr {[[[lindex $rows [expr {$r - 1}] 1] getBBox] yMin] - [[$inst getBBox] yMax]}]]
      set want [lindex $gap_widths [expr {$r - 1}]]
      record "gap [expr {$r}]-[expr {$r + 1}] $side" [expr {abs($gap - $want) <= $gap_tolerance}] [format "%.2f um (target %.0f)" $gap $want]
    }
  }
}

# ROW EDGES
# Top and bottom of each row over both columns, in database units, for the
# strips, the pin stretches and the unit regions below.
set row_edges {}
if {[llength [dict get $columns west]] == 4 && [llength [dict get $columns east]] == 4} {
  set west_rows [lsort -integer -decreasing -index 0 [dict get $columns west]]
  set east_rows [lsort -integer -decreasing -index 0 [dict get $columns east]]
  foreach west_entry $west_rows east_entry $east_rows {
    set west_box [[lindex $west_entry 1] getBBox]
    set east_box [[lindex $east_entry 1] getBBox]
    lappend row_edges [list [expr {max([$west_box yMax], [$east_box yMax])}] [expr {min([$west_box yMin], [$east_box yMin])}]]
  }
  set channel_x0 [expr {max([[[lindex $west_rows 0 1] getBBox] xMax], [[[lindex $west_rows 3 1] getBBox] xMax]) + round($halo * $dbu)}]
  set channel_x1 [expr {min([[[lindex $east_rows 0 1] getBBox] xMin], [[[lindex $east_rows 3 1] getBBox] xMin]) - round($halo * $dbu)}]

  set north_strip [um [expr {[$core yMax] - [lindex $row_edges 0 0]}]]
  set south_strip [um [expr {[lindex $row_edges 3 1] - [$core yMin]}]]
  record north_strip [expr {abs($north_strip - $north_strip_height) <= $gap_tolerance}] \
    [format "%.2f um (target %.0f)" $north_strip $north_strip_height]
  record south_strip [expr {abs($south_strip - $south_strip_height) <= $gap_tolerance}] \
    [format "%.2f um (target %.0f)" $south_strip $south_strip_height]
}

# HALOS
# No row, and at placement no cell, within 10 um of an SRAM.
set halo_dbu [expr {round($halo * $dbu) - 1}]
set rows_in_halo 0
set cells_in_halo 0
foreach inst $macros {
  set b [$inst getBBox]
  set keepout [list [expr {[$b xMin] - $halo_dbu}] [expr {[$b yMin] - $halo_dbu}] [expr {[$b xMax] + $halo_dbu}] [expr {[$b yMax] + $halo_dbu}]]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[overlap_area $keepout [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]] > 0} {
      incr rows_in_halo
    }
  }
  if {$stage eq "place"} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getType] eq "BLOCK" || ![$cell isPlaced]} {
        continue
      }
      set c [$cell getBBox]
      if {[overlap_area $keepout [list [$c xMin] [$c yMin] [$c xMax] [$c yMax]]] > 0} {
        incr cells_in_halo
      }
    }
  }
}
record halo_rows [expr {$rows_in_halo == 0}] "$rows_in_halo rows within $halo um of an SRAM"
if {$stage eq "place"} {
  record halo_cells [expr {$cells_in_halo == 0}] "$cells_in_halo cells within $halo um of an SRAM"
}

# STARTING UTILIZATION
# Every instance of the synthesized netlist, the SRAMs included, over the
# whole core, as the floorplan step counts it. Taps are left out, and a
# scan register counts at the area of the register that it replaced.
if {$stage eq "floorplan"} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_\d+)$} [$master getName] -> plain] && [$master findMTerm SCD] ne "NULL"} {
      set original [[ord::get_db] findMaster sky130_fd_sc_hd__$plain]
      if {$original ne "NULL"} {
        set master $original
      }
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $cells / (double([$core dx]) * [$core dy])}]
  record utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f %% (target %.0f +- %.0f)" $utilization $utilization_target $utilization_tolerance]
}

# DENSITY PER REGION
if {$stage eq "place"} {
  if {[catch {region_densities} densities]} {
    record density 0 $densities
  } else {
    foreach entry $densities {
      lassign $entry name rows cells
      set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
      record "density $name" [expr {$density <= $density_limit}] [format "%.1f %%" $density]
    }
  }
}

# UNIT PLACEMENT
# The unit fences hold during global placement only, so the legalized
# registers are judged against the fence regions widened by 30 um. A
# register is a cell with a CLK pin, clock gates included, and belongs to
# the unit whose name it starts with. Channel-port registers go by the
# controller mux that their clock comes from.
if {$stage eq "place"} {
  source [file join $flow_dir clock_sinks.tcl]
  set unit_margin 30.0
  set unit_share 95.0
  set read_reach 120.0
  set read_count 32

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc domain_registers {mux} {
    global block
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
      error "no clock mux $mux"
    }
    set found [dict create]
    foreach iterm [clock_sinks [[$inst findITerm X] getNet] 1] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set found [$iterm getInst] 1
      }
    }
    return $found
  }

  # Directory read registers
  # Repair may have buffered the dout1 nets, so the loads are followed
  # through buffers to the registers' D pins.
  set read_registers [dict create]
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match *directory* $name]} {
      continue
    }
    set ends {}
    set members {}
    foreach iterm [$inst getITerms] {
      if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set nets [list [$iterm getNet]]
      while {$nets ne ""} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isOutputSignal] || $cell eq $inst} {
              continue
            }
            if {[regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$cell getMaster] getName]]} {
              lappend next [[$cell findITerm X] getNet]
            } elseif {[[$load getMTerm] getName] eq "D" && [[$cell getMaster] findMTerm CLK] ne "NULL"} {
              lappend members $cell
              dict set read_registers $cell 1
            }
          }
        }
        set nets $next
      }
    }
    if {$ends eq ""} {
      record "read_registers $name" 0 "no dout1 pins connected"
      continue
    }
    set ends [lsort -integer -index 0 $ends]
    set channel_end [expr {[lindex $ends 0 0] + [lindex $ends end 0] < 2 * $middle ? [lindex $ends end] : [lindex $ends 0]}]
    set farthest 0.0
    foreach cell $members {
      lassign [centre $cell] x y
      set farthest [expr {max($farthest, hypot($x - [lindex $channel_end 0], $y - [lindex $channel_end 1]))}]
    }
    set farthest [um $farthest]
    record "read_registers $name" [expr {[llength $members] == $read_count && $farthest <= $read_reach}] \
      [format "%d registers (%d wanted), farthest %.1f um from the channel end of dout1 (at most %.0f)" \
        [llength $members] $read_count $farthest $read_reach]
  }

  # Unit regions
  # North half: the centre channel from the top of row 3 up, and the north
  # strip. Tracker and walker: the channel between rows 2 and 3.
  # Nand halves: the south strip. The tracker's read registers stand in the
  # gaps above their macros, so they are judged above and left out here.
  if {[llength $row_edges] != 4} {
    record unit_regions 0 "no macro rows to find the regions from"
  } elseif {[catch {list [domain_registers u_core_clock.u_clock_select.u_cell] [domain_registers u_nand_clock.u_clock_select.u_cell]} domains]} {
    record unit_regions 0 $domains
  } else {
    lassign $domains core_registers nand_registers
    set halo_width [expr {round($halo * $dbu)}]
    set row3_top [lindex $row_edges 2 0]
    set row2_bottom [lindex $row_edges 1 1]
    set regions [dict create \
      north_units [list \
        [list $channel_x0 [expr {$row3_top + $halo_width}] $channel_x1 [$core yMax]] \
        [list [$core xMin] [expr {[lindex $row_edges 0 0] + $halo_width}] [$core xMax] [$core yMax]]] \
      tracker_walker [list [list $channel_x0 $row3_top $channel_x1 $row2_bottom]] \
      nand_halves [list [list [$core xMin] [$core yMin] [$core xMax] [expr {[lindex $row_edges 3 1] - $halo_width}]]]]

    set units {
      framers          north_units    {^g_channel\[\d+\]\.u_framer\.}  any
      channel_core     north_units    {^g_channel\[\d+\]\.u_channel\.} core
      datapath         north_units    {^u_datapath\.}                  any
      vault            north_units    {^u_vault\.}                     any
      budget           north_units    {^u_budget\.}                    any
      sequencer        north_units    {^u_sequencer\.}                 any
      control_regs     north_units    {^u_ctl_regs\.}                  any
      tracker          tracker_walker {^u_tracker\.}                   any
      walker           tracker_walker {^u_walker\.}                    any
      channel_nand     nand_halves    {^g_channel\[\d+\]\.u_channel\.} nand
    }
    set margin [expr {round($unit_margin * $dbu)}]
    foreach {unit region pattern domain} $units {
      set total 0
      set inside 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [dict exists $read_registers $inst]
            || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
          continue
        }
        if {($domain eq "core" && ![dict exists $core_registers $inst])
            || ($domain eq "nand" && (![dict exists $nand_registers $inst] || [is_outbound [$inst getName]]))} {
          continue
        }
        incr total
        if {![$inst isPlaced]} {
          continue
        }
        lassign [centre $inst] x y
        foreach box [dict get $regions $region] {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            incr inside
            break
          }
        }
      }
      set share [expr {$total > 0 ? 100.0 * $inside / $total : 0.0}]
      record "unit $unit" [expr {$total > 0 && $share >= $unit_share}] \
        [format "%.1f %% of %d registers in %s (at least %.0f)" $share $total $region $unit_share]
    }
  }
}

# CHANNEL PORTS
# The read stages (the clk_nand registers of each outbound FIFO and its
# read register) lie in the centre channel between rows 2 and 3, within
# 1.5 mm of route from the clk_nand pin. The storage lies at most 150 um
# above that gap. The output buffers, beat registers and sent counts lie in
# the south strip, within 500 um across of the middle of their channel's
# stream pins. No clk_core register lies south of the lowest clock pin of
# the directory macros. Positions are the legalized ones, with the unit
# margin on the boxes.
if {$stage eq "place" && [llength $row_edges] == 4 && [info exists core_registers]} {
  set read_limit 1500.0
  set storage_rise 150.0
  set buffer_reach 500.0
  set margin [expr {round($unit_margin * $dbu)}]
  set gap_bottom [lindex $row_edges 2 0]
  set gap_top [lindex $row_edges 1 1]
  set strip_top [expr {[lindex $row_edges 3 1] - round($halo * $dbu)}]
  set nand_pin [[$block findBTerm clk_nand] getBBox]
  set nand_x [expr {([$nand_pin xMin] + [$nand_pin xMax]) / 2}]
  set nand_y [expr {([$nand_pin yMin] + [$nand_pin yMax]) / 2}]

  # Middle of each channel's stream pins
  set pin_middle [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^ch_tx_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      set box [$bterm getBBox]
      dict lappend pin_middle [expr {$bit / 16}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  dict for {channel xs} $pin_middle {
    dict set pin_middle $channel [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  }

  # Lowest directory clock pin
  set clock_floor [$core yMax]
  foreach inst $macros {
    if {![string match *directory* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk0 clk1}} {
        set box [$iterm getBBox]
        set clock_floor [expr {min($clock_floor, ([$box yMin] + [$box yMax]) / 2)}]
      }
    }
  }

  set counts [dict create read 0 read_out 0 storage 0 storage_out 0 buffer 0 buffer_out 0 core_low 0]
  set farthest_read 0
  set worst_buffer 0
  set lowest_core [$core yMax]
  set lowest_core_name ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || ![$inst isPlaced]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    lassign [centre $inst] x y
    if {[dict exists $core_registers $inst] && $y < $lowest_core} {
      set lowest_core $y
      set lowest_core_name $name
    }
    if {[dict exists $core_registers $inst] && $y < $clock_floor} {
      dict incr counts core_low
    }
    if {![regexp {^g_channel\[(\d+)\]\.u_channel\.(.*)$} $name -> channel local]} {
      continue
    }
    if {[is_outbound $name] && [dict exists $nand_registers $inst]} {
      dict incr counts read
      set route [expr {abs($x - $nand_x) + abs($y - $nand_y)}]
      set farthest_read [expr {max($farthest_read, $route)}]
      if {$route > round($read_limit * $dbu) || $y < $gap_bottom - $margin || $y > $gap_top + $margin
          || $x < $channel_x0 - $margin || $x > $channel_x1 + $margin} {
        dict incr counts read_out
      }
    } elseif {[is_outbound $name] && [dict exists $core_registers $inst]} {
      dict incr counts storage
      if {$y < $gap_bottom - $margin || $y > $gap_top + round($storage_rise * $dbu) + $margin} {
        dict incr counts storage_out
      }
    } elseif {[regexp {^(g_tx_entry|tx_buffer_|ch_tx_|tx_beat_|tx_credit_return|tx_high_taken|tx_sent)} $local]
              && [dict exists $nand_registers $inst]} {
      dict incr counts buffer
      set across [expr {abs($x - [dict get $pin_middle $channel])}]
      set worst_buffer [expr {max($worst_buffer, $across)}]
      if {$y > $strip_top + $margin || $across > round($buffer_reach * $dbu)} {
        dict incr counts buffer_out
      }
    }
  }
  record "channel read_stages" [expr {[dict get $counts read] > 0 && [dict get $counts read_out] == 0}] \
    [format "%d of %d registers outside the gap or beyond %.0f um of route from clk_nand, farthest %.1f um" \
      [dict get $counts read_out] [dict get $counts read] $read_limit [um $farthest_read]]
  record "channel storage" [expr {[dict get $counts storage] > 0 && [dict get $counts storage_out] == 0}] \
    [format "%d of %d registers outside the gap and the %.0f um above it" \
      [dict get $counts storage_out] [dict get $counts storage] $storage_rise]
  record "channel output_buffers" [expr {[dict get $counts buffer] > 0 && [dict get $counts buffer_out] == 0}] \
    [format "%d of %d registers outside the south strip or beyond %.0f um of their pins, farthest %.1f um across" \
      [dict get $counts buffer_out] [dict get $counts buffer] $buffer_reach [um $worst_buffer]]
  record "clk_core south_limit" [expr {[dict get $counts core_low] == 0}] \
    [format "%d registers below the lowest directory clock pin at y %.1f um, lowest %s at %.1f um" \
      [dict get $counts core_low] [um $clock_floor] $lowest_core_name [um $lowest_core]]
} elseif {$stage eq "place"} {
  record "channel ports" 0 "no macro rows or clock domains to judge them by"
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}
proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set wanted {
  {^dfi_}                               north
  {^(clk_core|rst_core_n)$}             north
  {^ch_}                                south
  {^(clk_nand|rst_nand_n)$}             south
  {^(ctl_|mark_|power_fail$)}           west
  {^(clk_ctl|rst_ctl_n)$}               west
  {^(clk_shift|test_mode|scan_|capture_)} east
}
set wrong {}
set unplaced {}
set high {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set side ""
  foreach {pattern edge} $wanted {
    if {[regexp $pattern $name]} {
      set side $edge
      break
    }
  }
  set actual [pin_side $bterm]
  if {$actual eq ""} {
    lappend unplaced $name
  } elseif {$actual ne $side} {
    lappend wrong "$name on $actual, wanted [expr {$side eq "" ? "none" : $side}]"
  }
  foreach layer [pin_layers $bterm] {
    if {$layer ni {met1 met2 met3 met4}} {
      lappend high "$name on $layer"
    }
  }
}
record pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] of $pin_count signal pins unplaced [lrange $unplaced 0 4]"
record pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] on the wrong side [lrange $wrong 0 4]"
record pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above met4 [lrange $high 0 4]"

# PIN STRETCHES
# The marks enter the west edge in the gap between rows 2 and 3, beside the
# tracker, and power_fail in the north strip with the control port.
proc pin_stretch {pattern} {
  global block
  set low ""
  set high ""
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
      }
    }
  }
  return [list $count $low $high]
}
if {[llength $row_edges] != 4} {
  record mark_pins 0 "no macro rows to place the pins against"
  record power_fail_pin 0 "no macro rows to place the pin against"
} else {
  set gap_low [lindex $row_edges 2 0]
  set gap_high [lindex $row_edges 1 1]
  lassign [pin_stretch {^mark_}] count low high
  record mark_pins [expr {$count > 0 && $low ne "" && $low >= $gap_low && $high <= $gap_high}] \
    [format "%d pins at %s to %s um, gap 2-3 from %.2f to %.2f um" $count \
      [expr {$low eq "" ? "-" : [format %.2f [um $low]]}] [expr {$high eq "" ? "-" : [format %.2f [um $high]]}] \
      [um $gap_low] [um $gap_high]]
  set strip_low [lindex $row_edges 0 0]
  lassign [pin_stretch {^power_fail$}] count low high
  record power_fail_pin [expr {$count == 1 && $low ne "" && $low >= $strip_low}] \
    [format "at %s um, north strip from %.2f um" [expr {$low eq "" ? "-" : [format %.2f [um $low]]}] [um $strip_low]]
}

# ROUTING LAYERS AND GRID
# Signals on met1 to met4, the grid on met1, met4 and met5, block supply
# pins on met5 at the west and east edges, and every SRAM's met4 supply
# straps crossed at least four times per net by met5.
record signal_layers [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"}] \
  "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"

foreach net_name {VDD VSS} pin_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    record "grid $net_name" 0 "no net"
    continue
  }
  set layers {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {$layer eq "met5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set layers [lsort -unique $layers]
  record "grid_layers $net_name" [expr {$layers eq {met1 met4 met5}}] "$layers"

  set edges {}
  foreach bterm [$net getBTerms] {
    if {[pin_layers $bterm] eq "met5"} {
      lappend edges {*}[pin_side $bterm]
    }
  }
  set edges [lsort -unique $edges]
  record "grid_pins $net_name" [expr {$edges eq {east west}}] "met5 pins on: $edges"

  foreach inst $macros {
    set crossings 0
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "met4"} {
          continue
        }
        set rect [$geometry getBox]
        $transform apply $rect
        foreach strap $straps {
          if {[overlap_area $strap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] > 0} {
            incr crossings
          }
        }
      }
    }
    record "crossings $net_name [string map {\\ {}} [$inst getName]]" [expr {$crossings >= 4}] "$crossings met5 crossings"
  }
}

# SCAN CHAINS
# Sixteen chains of at most 600 flops, or of the flow's shorter bound. A
# chain keeps to one clock domain unless the per-domain rounding needs more
# than sixteen chains, and then it crosses each join through a lockup latch
# on the launching register's clock net, transparent while that clock is
# low, with no falling-edge register behind it. No chain or segment ends on
# a synchronizer's first stage, and the netlist is wired as the description
# says.
if {$stage eq "place"} {
  set bound $chain_length
  if {[info exists ::env(SCAN_MAX_LENGTH)] && $::env(SCAN_MAX_LENGTH) ne ""} {
    set bound $::env(SCAN_MAX_LENGTH)
  }
  record scan_bound [expr {$bound <= $chain_length}] "chains of at most $bound flops against $chain_length"

  set domain_of [dict create]
  set falling [dict create]
  set scan_registers {}
  set plain {}
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_scan [expr {[$master findMTerm SCD] ne "NULL"}]

    # Spare flops are left out by name, because their clock stays tied low
    # until a metal change uses them and they belong to no domain or chain.
    if {$is_scan && [string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {!$is_scan && [scan_twin [$master getName]] eq ""} {
      continue
    }
    lassign [scan_clock_root $inst] port through_mux inverted
    if {$is_scan} {
      dict set domain_of [$inst getName] $port
      dict set falling [$inst getName] $inverted
      lappend scan_registers [$inst getName]
    } elseif {$through_mux} {
      lappend plain [$inst getName]
    }
  }
  record scan_coverage [expr {[llength $plain] == 0}] "[llength $plain] registers behind a clock mux left unscanned [lrange $plain 0 4]"

  set sizes [dict create]
  dict for {name port} $domain_of {
    dict incr sizes $port
  }
  set needed 0
  dict for {port size} $sizes {
    incr needed [expr {($size + $bound - 1) / $bound}]
  }
  set total [dict size $domain_of]
  record scan_capacity [expr {$total <= $chain_count * $bound}] \
    "$total flops in $chain_count chains of $bound, per-domain rounding $needed ($sizes)"

  # A chain is its index, clock label, length, ports, members and segments;
  # each segment is its domain, its listed size, its first member's position
  # and the lockup latch ahead of it.
  set chains {}
  set current ""
  if {[catch {open $::env(CHECK_CHAINS)} file]} {
    record scan_description 0 $file
  } else {
    set lockup ""
    foreach line [split [read $file] \n] {
      if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index clock length in out]} {
        if {$current ne ""} {
          lappend chains $current
        }
        if {$lockup ne ""} {
          record scan_description 0 "lockup $lockup with no segment behind it"
        }
        set current [list $index $clock $length $in $out {} {}]
        set lockup ""
      } elseif {[regexp {^\s+segment (\S+) (\d+)$} $line -> domain size] && $current ne ""} {
        lset current 6 [concat [lindex $current 6] [list [list $domain $size [llength [lindex $current 5]] $lockup]]]
        set lockup ""
      } elseif {[regexp {^\s+lockup (\S+)$} $line -> name] && $current ne ""} {
        set lockup $name
      } elseif {[regexp {^\s+(\S+)$} $line -> member] && $current ne ""} {
        lset current 5 [concat [lindex $current 5] [list $member]]
      } elseif {[string trim $line] ne ""} {
        record scan_description 0 "unread line: $line"
      }
    }
    close $file
    if {$current ne ""} {
      lappend chains $current
    }
    if {$lockup ne ""} {
      record scan_description 0 "lockup $lockup with no segment behind it"
    }
  }
  set scan_in_ports [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^scan_in\[}]]
  record chain_count [expr {[llength $chains] == $chain_count && $scan_in_ports == $chain_count}] \
    "[llength $chains] chains, $scan_in_ports scan inputs"

  # The net a signal starts on, behind the buffers and pairs of inverters
  # that repair added; an odd number of inverters gives no net.
  proc source_net {net} {
    set inverted 0
    for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {__(clk)?(buf|inv|dlygate4sd\d)_} [[$driver getMaster] getName] -> clock kind]} {
        break
      }
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    }
    return [expr {$inverted ? "NULL" : $net}]
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set seen [dict create]
  set crossing 0
  foreach chain $chains {
    lassign $chain index clock length in out members segments
    set faults {}
    if {[llength $members] != $length} {
      lappend faults "lists [llength $members] flops"
    }
    if {$length > $bound} {
      lappend faults "longer than $bound"
    }

    # Domain of each position, and the lockup latch ahead of a segment.
    if {$segments eq ""} {
      set segments [list [list $clock $length 0 ""]]
    } elseif {$clock ne [join [lmap segment $segments {lindex $segment 0}] ,]} {
      lappend faults "clock $clock against segments [join [lmap segment $segments {lindex $segment 0}] ,]"
    }
    set expected {}
    set lockup_at [dict create]
    set segment_ends {}
    foreach segment $segments {
      lassign $segment domain size start lockup
      if {[llength $expected] != $start} {
        lappend faults "segment $domain listed as $size flops"
      }
      if {$start > 0} {
        dict set lockup_at $start [list $lockup [lindex $expected end] $domain]
        lappend segment_ends [expr {$start - 1}]
      }
      for {set i 0} {$i < $size} {incr i} {
        lappend expected $domain
      }
    }
    if {[llength $expected] != [llength $members]} {
      lappend faults "segments give [llength $expected] flops"
    }
    if {[llength $segments] > 1} {
      incr crossing
    }

    set net [[$block findBTerm $in] getNet]
    set position 0
    set previous ""
    foreach name $members {
      dict incr seen $name
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        lappend faults "$name is no scan register"
        set net ""
        incr position
        continue
      }
      if {[dict get $domain_of $name] ne [lindex $expected $position]} {
        lappend faults "$name is on [dict get $domain_of $name]"
      }

      # The latch must sit on the launching register's own clock net and
      # be transparent while it is low (GATE_N).
      if {[dict exists $lockup_at $position]} {
        lassign [dict get $lockup_at $position] lockup from to
        set latch [expr {$lockup eq "" ? "NULL" : [$block findInst $lockup]}]
        if {$lockup eq ""} {
          lappend faults "crosses from $from to $to without a lockup latch"
        } elseif {$latch eq "NULL" || ![regexp {__dlx[tb]n_\d+$} [[$latch getMaster] getName]]} {
          lappend faults "$lockup is no latch transparent while its clock is low"
        } else {
          if {[source_net [[$latch findITerm D] getNet]] ne $net} {
            lappend faults "$lockup is not fed by $previous"
          }
          set launching [$block findInst $previous]
          set launch_clock "NULL"
          if {$launching ne "NULL"} {
            set launch_clock [$launching findITerm CLK]
            if {$launch_clock eq "NULL"} {
              set launch_clock [$launching findITerm CLK_N]
            }
          }
          if {$launch_clock eq "NULL" || [[$latch findITerm GATE_N] getNet] ne [$launch_clock getNet]} {
            lappend faults "$lockup is not on the clock net of $previous"
          }
          set net [[$latch findITerm Q] getNet]
        }
        if {[dict get $falling $name]} {
          lappend faults "$name behind a lockup latch is on the falling edge"
        }
      } elseif {$position > 0 && [lindex $expected $position] ne [lindex $expected $position-1]} {
        lappend faults "crosses to [lindex $expected $position] at $name without a segment"
      }
      if {[source_net [[$inst findITerm SCD] getNet]] ne $net} {
        lappend faults "$name is not fed by the previous link"
      }
      if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
        lappend faults "$name has no scan_en"
      }
      set net [[$inst findITerm Q] getNet]
      set previous $name
      incr position
    }
    if {[source_net [[$block findBTerm $out] getNet]] ne $net} {
      lappend faults "$out is not driven by the last flop"
    }
    foreach end [concat $segment_ends [list [expr {[llength $members] - 1}]]] {
      set last [$block findInst [lindex $members $end]]
      if {$last ne "NULL" && [scan_first_stage $last $domain_of]} {
        lappend faults "a segment ends on the first stage of a synchronizer, [lindex $members $end]"
      }
    }
    record "chain $index" [expr {[llength $faults] == 0}] "$clock, $length flops [lrange $faults 0 2]"
  }
  record scan_crossing [expr {$crossing == 0 || $needed > $chain_count}] \
    "$crossing chains cross domains, per-domain rounding needs $needed of $chain_count"
  set missing 0
  set repeated 0
  foreach name $scan_registers {
    if {![dict exists $seen $name]} {
      incr missing
    } elseif {[dict get $seen $name] > 1} {
      incr repeated
    }
  }
  record chain_members [expr {$missing == 0 && $repeated == 0}] \
    "$missing scan registers in no chain, $repeated in several, $spares spare flops left out"
}

# REPORT
# A row whose check this stage does not make is left to the other stage.
dict for {pattern used} $pending_rows {
  if {!$used && [lsearch -glob $passed_names $pattern] >= 0} {
    lappend results [format "%-6s %-28s %s" FAIL "pending floorplan/$pattern" "listed, but nothing under it fails"]
    incr failures
  }
}
set report [open $::env(CHECK_REPORT) w]
puts $report "floorplan check, $stage stage: [file tail $::env(CHECK_ODB)]"
foreach line $results {
  puts $report $line
}
puts $report "$failures failed"
close $report
foreach line $results {
  if {[string match FAIL* $line] || [string match OPEN* $line]} {
    puts $line
  }
}
puts "$stage: [llength $results] checks, $failures failed"
if {$failures > 0} {
  exit 1
}
