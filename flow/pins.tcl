set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Bits of a port, lowest first.
proc port_bits {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend found [list $index $name]
    }
  }
  if {$found eq ""} {
    utl::error FLW 911 "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}]
}

# Spreads pins evenly over a stretch of one edge, in the order given: west to
# east on the north and south edges, top down on the west and east edges.
proc place_along {pins side lo hi} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  if {$side in {west east}} {
    set pins [lreverse $pins]
  }
  set pitch [expr {($hi - $lo) / double([llength $pins])}]
  set position [expr {$lo + $pitch / 2.0}]
  foreach pin $pins {
    switch $side {
      north { place_pin -pin_name $pin -layer met2 -location [list $position $die_y1] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer met2 -location [list $position 0] -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer met3 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer met3 -location [list $die_x1 $position] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# Spreads pins over several stretches, each taking a share by its length.
proc place_over {pins side stretches} {
  set total 0.0
  foreach stretch $stretches {
    set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set first 0
  set length 0.0
  foreach stretch $stretches {
    lassign $stretch lo hi
    set length [expr {$length + $hi - $lo}]
    set last [expr {round([llength $pins] * $length / $total)}]
    set share [lrange $pins $first [expr {$last - 1}]]
    if {$share ne ""} {
      place_along $share $side $lo $hi
    }
    set first $last
  }
}

# FREE STRETCHES OF THE SIDE EDGES
# The north strip, the row gaps and the south strip, top first, found from
# the SRAMs of the west column. A pin may face a halo, whose rows are empty.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < ($core_x0 + $core_x1) / 2.0} {
    lappend blocked [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set free {}
set top $core_y1
foreach span [lsort -real -decreasing -index 1 $blocked] {
  lassign $span lo hi
  if {$hi < $top} {
    lappend free [list $hi $top]
  }
  set top [expr {min($top, $lo)}]
}
lappend free [list $core_y0 $top]
set north_strip [lindex $free 0]
set middle_gap [lindex $free [expr {min(2, [llength $free] - 1)}]]

# NORTH: DFI AND THE CORE CLOCK
# Commands and write data run west of the centre, read data east of it, each
# in port order with buses in bit order; clk_core and rst_core_n sit at the
# centre beside the core clock controller.
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set dfi_out {}
foreach port {dfi_address dfi_bank dfi_bg dfi_act_n dfi_cs_n dfi_cke dfi_odt dfi_reset_n
              dfi_wrdata dfi_wrdata_en dfi_wrdata_mask dfi_rddata_en} {
  lappend dfi_out {*}[port_bits $port]
}
set dfi_in [concat [port_bits dfi_rddata] [port_bits dfi_rddata_valid]]
place_along $dfi_out north [expr {$core_x0 + 5.0}] [expr {$centre - 5.0}]
place_along {clk_core rst_core_n} north [expr {$centre - 5.0}] [expr {$centre + 5.0}]
place_along $dfi_in north [expr {$centre + 5.0}] [expr {$core_x1 - 5.0}]

# SOUTH: ONE STRETCH PER CHANNEL
# Channels 0 and 1 under the west column, 2 and 3 under the east column,
# each beside its nand half in the south strip, with clk_nand and
# rst_nand_n at the centre.
set macro_width [expr {[[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth] / double($dbu)}]
set channels [llength [port_bits ch_tx_valid]]
set half [expr {$macro_width / 2.0}]
for {set k 0} {$k < $channels} {incr k} {
  set pins {}
  foreach port {ch_tx_data ch_rx_data} valid {ch_tx_valid ch_rx_valid} last {ch_tx_last ch_rx_last} ready {ch_tx_ready ch_rx_ready} {
    lappend pins {*}[lrange [port_bits $port] [expr {16 * $k}] [expr {16 * $k + 15}]]
    lappend pins [lindex [port_bits $valid] $k] [lindex [port_bits $last] $k] [lindex [port_bits $ready] $k]
  }
  if {$k < $channels / 2} {
    set lo [expr {$core_x0 + $k * $half}]
  } else {
    set lo [expr {$core_x1 - $macro_width + ($k - $channels / 2) * $half}]
  }
  place_along $pins south [expr {$lo + 5.0}] [expr {$lo + $half - 5.0}]
}
place_along {clk_nand rst_nand_n} south [expr {$centre - 5.0}] [expr {$centre + 5.0}]

# WEST: CONTROL PORT, POWER FAIL, MARKS
# The register file and power_fail sit at the north-west corner. The marks
# enter at the gap between rows 2 and 3, beside the tracker at the north end
# of the directory rows.
set axi {clk_ctl rst_ctl_n}
foreach port {ctl_awaddr ctl_awvalid ctl_awready ctl_wdata ctl_wstrb ctl_wvalid ctl_wready
              ctl_bresp ctl_bvalid ctl_bready ctl_araddr ctl_arvalid ctl_arready
              ctl_rdata ctl_rresp ctl_rvalid ctl_rready ctl_irq} {
  lappend axi {*}[port_bits $port]
}
lappend axi power_fail
place_along $axi west {*}$north_strip
place_along [concat [port_bits mark_region] [port_bits mark_valid]] west {*}$middle_gap

# EAST: TEST
set test {clk_shift test_mode scan_en capture_core capture_nand}
lappend test {*}[port_bits scan_in] {*}[port_bits scan_out]
place_over $test east $free
