read_db $::env(CELL_DB)
set block [ord::get_db_block]
set out [open $::env(CELL_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"

# DESIGN AREA
# The tool's own sum, in um2, against which the parts are checked.
puts $out "design_area [format %.3f [expr {[rsz::design_area] * 1e12}]]"

# MASTERS
# Sizes stay in database units, so that the areas add up exactly.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  puts $out "master [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
}

# INSTANCES
foreach inst [$block getInsts] {
  puts $out "inst [$inst getName] [[$inst getMaster] getName]"
}

# CONNECTIONS
# Only where asked for: each signal net with its half perimeter at this
# database's placement, and every pin and port on a signal net.
if {[info exists ::env(CELL_NETS)] && $::env(CELL_NETS) eq "1"} {
  source [file join [file dirname [file normalize [info script]]] .. flow net_span.tcl]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "net [$net getName] [$net getSigType] [format %.3f [net_span $net]]"
    foreach iterm [$net getITerms] {
      set direction [expr {[$iterm isOutputSignal] ? "out" : ([$iterm isInputSignal] ? "in" : "inout")}]
      puts $out "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $direction [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]"
    }
  }
}
close $out
puts "cell sources: [llength [$block getInsts]] instances of $::env(CELL_DB)"
