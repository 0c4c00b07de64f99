# DFI OUTPUT PATHS
# Each DFI output port with the cells from its register to the pin:
# {register cells}, the register first and the port buffer last.
proc dfi_output_paths {} {
  set block [ord::get_db_block]
  set paths {}
  foreach bterm [$block getBTerms] {
    if {![string match dfi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set cells {}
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
      set cells [linsert $cells 0 $driver]
      if {[$driver findITerm CLK] ne "NULL"} {
        lappend paths $cells
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $paths
}

# REGISTER AND PORT BUFFER SIZES
# The register takes size 1 and its port buffer a clkbuf_2. The larger
# output stages of sizes 2 and 4 are slower at these loads: on one final
# extraction the worst clock to output at the slow corner was 0.778 ns at
# size 1 with a clkbuf_2 and 0.840 ns at size 2 with a buf_6 (r37g), and
# 1.060 ns at size 4 in r34 (r35). Size 1 slows down quickly with a long scan wire, so
# such loads are buffered off the output (below). With hold set, both cells
# and the net to the pin are kept from later repairs, which size every cell
# for area, and buffers that the repair after the tree put between them
# are removed: a clkbuf_1 there cost one output 0.18 ns (r37a).
proc dfi_output_sizes {hold} {
  set db [ord::get_db]
  set count 0
  if {$hold} {
    set between {}
    foreach path [dfi_output_paths] {
      foreach inst [lrange $path 1 end-1] {
        lappend between [$inst getName]
      }
    }
    if {$between ne ""} {
      remove_buffers [get_cells $between]
    }
    puts "buffers removed between DFI output registers and port buffers: [llength $between]"
  }
  foreach path [dfi_output_paths] {
    set register [lindex $path 0]
    set buffer [lindex $path end]
    regsub {_\d+$} [[$register getMaster] getName] {_1} chosen
    foreach {inst master} [list $register [$db findMaster $chosen] $buffer [$db findMaster sky130_fd_sc_hd__clkbuf_2]] {
      if {$master eq "NULL"} {
        utl::error FLW 985 "no size 1 for [$inst getName]"
      }
      if {[$inst getMaster] ne $master} {
        $inst setDoNotTouch 0
        $inst swapMaster $master
      }
      if {$hold} {
        $inst setDoNotTouch 1
      }
    }
    if {$hold} {
      [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    incr count
  }
  puts "DFI output registers at size 1 and port buffers at clkbuf_2: $count[expr {$hold ? ", held" : ""}]"
}

# SCAN LOADS AWAY FROM THE OUTPUT
# Loads of a DFI output register other than its path to the pin that lie
# more than 20 um away take a buffer of their own beside the register, which
# keeps their wire off the output path: a scan wire put up to 25 fF and
# 0.09 ns there at the slow corner (r35).
proc isolate_dfi_output_loads {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach path [dfi_output_paths] {
    set register [lindex $path 0]
    set next [lindex $path 1]
    lassign [$register getLocation] x y
    set far {}
    foreach iterm [[[$register findITerm Q] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $next} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu} {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$far ne ""} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -buffer_name dfi_output_load -load_pins $far \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
  }
  puts "DFI output registers with far loads buffered: $count"
}
