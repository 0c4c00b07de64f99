# Traces a register's clock pin back to its port, through buffers, inverters,
# clock gates and the functional input (A0) of clock muxes. Returns the port,
# whether a clock mux was passed (only such registers can be shifted, the
# capture controllers' own flops sit on the raw clock) and whether the edge
# is inverted. An unknown cell on the way gives an empty port.
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  set through_mux 0
  set inverted [string match "*CLK_N" [[$iterm getMTerm] getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $through_mux $inverted]
    }
    set bterms [$net getBTerms]
    if {$bterms ne ""} {
      return [list [[lindex $bterms 0] getName] $through_mux $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list "" $through_mux $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {__(mux2i?)_} $master -> kind]} {
      set through_mux 1
      set iterm [$cell findITerm A0]
      if {$kind eq "mux2i"} {
        set inverted [expr {!$inverted}]
      }
    } elseif {[regexp {__a22o_} $master]} {
      set through_mux 1
      set iterm [$cell findITerm A1]
    } elseif {[regexp {__(s?dl?clkp)_} $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {__(clk)?(inv)_} $master]} {
      set iterm [$cell findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__(clk)?(buf|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+)_} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return [list "" $through_mux $inverted]
    }
  }
  return [list "" $through_mux $inverted]
}

# A register that must not end a chain: the first stage of a synchronizer
# wrapper, or any register whose data comes straight from a port or from a
# register of another clock domain.
proc scan_first_stage {inst domain_of} {
  if {[regexp {(^|\.)stage1\$} [$inst getName]]} {
    return 1
  }
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getBTerms] ne ""} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getName]
    if {[dict exists $domain_of $source]} {
      return [expr {[dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# Register masters and their scan twins.
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master_name -> base size]} {
    return ""
  }
  set db [ord::get_db]
  for {set s $size} {$s >= 1} {incr s -1} {
    set twin [$db findMaster "sky130_fd_sc_hd__s${base}_$s"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}
