# RESET NETS
# Every net from an asynchronous set or reset pin back through buffers and
# inverters is routed at three times the minimum spacing, so that switching
# neighbours cannot lift it past the receiving input's threshold: on
# release 1.0 four such nets reached 0.33 to 0.39 of the supply at the fast
# corner against a limit of 0.30, one beside the directory SRAM.
if {[[ord::get_db_block] findNonDefaultRule reset_spacing] eq "NULL"} {
  create_ndr -name reset_spacing -spacing {*3}
}
set reset_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && ![dict exists $reset_nets [$net getName]]} {incr depth} {
      if {[$net getSigType] ne "SIGNAL"} {
        break
      }
      dict set reset_nets [$net getName] 1
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
foreach name [dict keys $reset_nets] {
  if {[[[ord::get_db_block] findNet $name] getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr reset_spacing -net $name
  }
}
puts "reset nets at triple spacing: [dict size $reset_nets]"
set ::reset_net_names [dict keys $reset_nets]
