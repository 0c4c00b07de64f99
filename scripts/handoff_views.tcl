set root_dir [file dirname [file dirname [file normalize [info script]]]]
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set top $::env(HANDOFF_TOP)

# SPEED GRADE
# The constraints and models of a grade are named after its sign-off
# configuration. The constraints run at this level and set variables of
# their own (name, selects), so the view name keeps a prefix.
if {[info exists ::env(HANDOFF_GRADE)]} {
  set speed_grade $::env(HANDOFF_GRADE)
}
set handoff_name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $top}]

# LIBRARIES AND DATABASE
# The SRAM has a typical view only, which serves every corner.
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "ss_100C_1v60"}]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_DB)

# PARASITICS
if {$step eq "extract"} {
  set rc [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $out/spef/${top}_$corner.spef
}

# CONSTRAINTS AS READ
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/$mode.sdc
  write_sdc $out/sdc/${handoff_name}_$mode.sdc
}

# TIMING MODEL
# The input drivers of the constraints are dropped, so that no arc carries
# the clock port's driving cell, which the top replaces with its own tree.
if {$step eq "model"} {
  set mode $::env(HANDOFF_MODE)
  read_spef $out/spef/${top}_$corner.spef
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${handoff_name}_${mode}_$corner -cell_name $top $out/lib/${handoff_name}_${mode}_$corner.lib
}

# ABSTRACT AND NETLISTS
# The abstract blocks every layer in use, met5 too, which would cover the
# supply pins; its obstructions are cut back to met4, and met5 is blocked
# only between the straps, which stay as the supply pins.
if {$step eq "abstract"} {
  set lef $out/lef/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef.full

  # met5 between the supply straps
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set gaps {}
  set bottom [$die yMin]
  foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap low high
    if {$low > $bottom} {
      lappend gaps [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $units}] [expr {double($bottom) / $units}] \
        [expr {double([$die xMax]) / $units}] [expr {double($low) / $units}]]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < [$die yMax]} {
    lappend gaps [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $units}] [expr {double($bottom) / $units}] \
      [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  }

  set source [open $lef.full]
  set target [open $lef w]
  set in_obstruction 0
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
      puts $target "    LAYER met5 ;"
      puts $target [join $gaps "\n"]
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {li1 met1 met2 met3 met4}}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $lef.full

  # Fill, tap and antenna cells go only into the netlist with supplies.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/netlist/$top.v
  write_verilog -include_pwr_gnd $out/netlist/${top}_power.v
}
