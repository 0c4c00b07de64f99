source [file join [file dirname [info script]] pre_detail_place.tcl]

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]

# DFI OUTPUT REGISTERS
# Each register that drives a DFI output, and the buffers after it, moves
# under its pin in the top rows. The output budget leaves about 1.2 ns from
# the clock pin to the block pin, and the placer had left some registers
# 800 um from their pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_row [expr {[[$block getCoreArea] yMax] - round(2 * 2.72 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match dfi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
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
    $driver setLocation [expr {$pin_x - [[$driver getMaster] getWidth] / 2}] $top_row
    if {[$driver findITerm CLK] ne "NULL"} {
      incr moved
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
puts "DFI output registers moved under their pins: $moved"

source [file join [file dirname [info script]] clock_sinks.tcl]

# DFI OUTPUT REGISTER AND PORT BUFFER SIZES
source [file join [file dirname [info script]] dfi_outputs.tcl]
dfi_output_sizes 0
detailed_placement

# CLK_CORE AND CLK_NAND TREES
source [file join [file dirname [info script]] clock_trunk.tcl]

# SCAN_EN TO THE CLOCK CONTROLLERS
# After the trees, which move each controller's shift select beside its
# AND-OR copies.
source [file join [file dirname [info script]] scan_en_tree.tcl]

# GATED BRANCHES OF CLK_CTL
# Built ahead of the stage's own call, which then builds the tree from the
# root and balances it against these branches.
if {[lindex $::clock_tree_nets 0] ne ""} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lindex $::clock_tree_nets 0]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lindex $::clock_tree_nets 1]]]
