source [file join [file dirname [file normalize [info script]]] sdc_strict.tcl]

# CORNERS
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(ECO_SRAM_LIB)
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(ECO_SRAM_LIB)
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef

# SLACK AND SLEW BY CELL
# Worst setup and hold slack over a cell's signal pins, both corners
# together, and the worst slew on its outputs; a dash where the mode times
# none of them.
set table [open $::env(ECO_SLACKS) w]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set setup ""
  set hold ""
  set slew ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      continue
    }
    foreach {kind value} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {$value ne "" && [string is double -strict $value] && abs($value) < 1e6 && ([set $kind] eq "" || $value < [set $kind])} {
        set $kind $value
      }
    }
    if {[$iterm isOutputSignal]} {
      set value [get_property $pin slew_max]
      if {$value ne "" && ($slew eq "" || $value > $slew)} {
        set slew $value
      }
    }
  }
  puts $table [format "%s %s %s %s" [$inst getName] \
    [expr {$setup eq "" ? "-" : [format %.4f $setup]}] [expr {$hold eq "" ? "-" : [format %.4f $hold]}] \
    [expr {$slew eq "" ? "-" : [format %.4f $slew]}]]
  incr cells
}
close $table
puts "eco slacks: $cells cells in $::env(ECO_SDC) at grade $::env(SPEED_GRADE)"
