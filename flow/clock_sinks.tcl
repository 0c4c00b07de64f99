# Register and macro clock pins below a net, through buffers, inverters,
# delay cells and clock gates; with every set, all input pins on the way.
proc clock_sinks {net {every 0}} {
  set sinks {}
  set nets [list $net]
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

proc sink_latencies {net} {
  set latencies {}
  foreach iterm [clock_sinks $net] {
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
