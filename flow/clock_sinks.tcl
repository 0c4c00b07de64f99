# Register and macro clock pins below one net or a list of nets, through
# buffers, inverters, delay cells and clock gates; with every set, all input
# pins on the way.
proc clock_sinks {nets {every 0}} {
  set sinks {}
  while {$nets ne ""} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__diode_} $master]} {
          continue
        }
        if {$every} {
          lappend sinks $iterm
        }
        if {[regexp {__s?dlclkp_} $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {!$every} {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# LATENCY FIGURES
# The timer carries the enable latch's data arrival through the AND-OR to
# every clock pin below it, where arrival figures would take it for the
# clock's. While latencies are read, the latches' outputs are held at 1,
# their value in func; in shift they stay cut.
proc hold_enable_latches {} {
  if {[info exists ::sdc_mode] && $::sdc_mode eq "shift"} {
    return
  }
  foreach latch {u_core_clock.u_enable_latch.u_cell u_nand_clock.u_enable_latch.u_cell} {
    set_case_analysis 1 [get_pins $latch/Q]
  }
}

proc release_enable_latches {} {
  if {[info exists ::sdc_mode] && $::sdc_mode eq "shift"} {
    return
  }
  foreach latch {u_core_clock.u_enable_latch.u_cell u_nand_clock.u_enable_latch.u_cell} {
    unset_case_analysis [get_pins $latch/Q]
  }
}

proc sink_latencies {nets} {
  set latencies {}
  foreach iterm [clock_sinks $nets] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend latencies $arrival
      }
    }
  }
  return $latencies
}

# Registers that drive a DFI output, through buffers.
proc dfi_output_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match dfi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        lappend found [$driver getName]
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $found
}

# Registers that a DFI input reaches, through buffers and delay cells.
proc dfi_input_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match dfi_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && $nets ne ""} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend found [$inst getName]
          } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# CONTROLLER OUTPUTS
# The AND-OR of a controller and its copies, found on the enable latch's
# output, and the nets that they drive.
proc select_cells {controller} {
  set latch [[ord::get_db_block] findInst $controller.u_enable_latch.u_cell]
  if {$latch eq "NULL"} {
    utl::error FLW 982 "no enable latch in $controller"
  }
  set cells {}
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {__a22o_} [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  if {$cells eq ""} {
    utl::error FLW 983 "no AND-OR on the enable latch of $controller"
  }
  return $cells
}

proc domain_nets {controller} {
  return [lmap cell [select_cells $controller] {[$cell findITerm X] getNet}]
}

# OUTBOUND READ STAGES
# The outbound FIFO of each channel port and its read register, by
# instance name. Its clk_nand registers are the read stage, its clk_core
# ones the storage.
proc is_outbound {name} {
  return [regexp {^g_channel\[\d+\]\.u_channel\.(u_tx_fifo\.|tx_read_|tx_credits)} [string map {\\ {}} $name]]
}
