# DFI OUTPUT PATHS AT THE SLOW CORNER
# Breaks the worst path of every DFI output register into its parts: the
# clock's arrival and transition at the register, the register's delay
# from clock to output at its load, that load (pins and wire), the port
# buffer, the wire to the pin, and what the 5 % derate adds on the data
# path. The latest clock arrival that the register can take with setup
# slack 0 follows from its slack. Arrivals are given as sign-off times them
# (derated) and as the clock report gives them (without derates, which on
# the clock path scale every delay by 1.05).
#
# DFI_DB       database (routed or placed)
# DFI_SPEF     the slow corner's extraction, or empty for the flow's
#              placement estimates
# DFI_SRAM_LIB the SRAM's Liberty file
# DFI_OUT      folder for paths.txt and summary.txt
# DFI_SIZES    optional: register sizes to try in place (for example "2 1"),
#              each reported as one more summary line
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow clock_sinks.tcl]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(DFI_SRAM_LIB)
read_db $::env(DFI_DB)
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]
set_propagated_clock [all_clocks]
if {$::env(DFI_SPEF) ne ""} {
  read_spef $::env(DFI_SPEF)
} else {
  source $::env(WIRE_ESTIMATES)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set derate 1.05
set budget_clock_to_output 0.70
set budget_buffer_and_wire 0.35
set out $::env(DFI_OUT)
file mkdir $out

proc location {pin} {
  set name [get_full_name $pin]
  global block dbu
  if {[set bterm [$block findBTerm $name]] ne "NULL"} {
    set box [$bterm getBBox]
  } else {
    set inst [$block findInst [file dirname [string map {\\ {}} $name]]]
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# One row per register: its worst path to a DFI output port.
proc trace {} {
  global block derate
  set rows {}
  foreach name [dfi_output_registers] {
    set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
    if {$clock_pin eq ""} {
      error "no clock pin on $name"
    }
    set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set found 0
    foreach path_end $ends {
      set port [get_property $path_end endpoint]
      if {![string match dfi_* [get_full_name $port]]} {
        continue
      }
      set found 1
      set pins [lreverse [[$path_end path] pins]]
      set names [lmap pin $pins {get_full_name $pin}]
      set q [lsearch -exact -inline -glob $names "*/Q"]
      set edge [expr {[get_property $port arrival_max_rise] >= [get_property $port arrival_max_fall] ? "rise" : "fall"}]
      set arrivals [dict create]
      foreach pin $pins {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_$edge]
      }
      # The clock's own arrival at the register is a rise.
      set clock_arrival [get_property $clock_pin arrival_max_rise]
      set clock_slew [get_property $clock_pin slew_max]
      set q_pin [get_pins -quiet [string map {[ \\[ ] \\]} $q]]
      set q_arrival [get_property $q_pin arrival_max_$edge]
      set q_net [get_nets -of_objects $q_pin]
      set q_cap [expr {[$q_net capacitance [sta::cmd_corner] max] * 1e15}]
      set q_wire [expr {[sta::Net_wire_capacitance $q_net [sta::cmd_corner] max] * 1e15}]
      set buffer_in [lindex $pins [expr {[lsearch -exact $names $q] + 1}]]
      set buffer_out [lindex $pins [expr {[lsearch -exact $names $q] + 2}]]
      set buffer_cell [get_property [get_cells -of_objects $buffer_out] ref_name]
      set port_arrival [get_property $port arrival_max_$edge]
      set others {}
      set far 0.0
      foreach load [get_pins -of_objects $q_net -filter "direction == input"] {
        set far [expr {max($far, [distance [location $q_pin] [location $load]])}]
        if {$load ne $buffer_in} {
          lappend others [get_full_name $load]
        }
      }
      set slack [get_property $path_end slack]
      set register_cell [get_property [get_cells -of_objects $q_pin] ref_name]
      lappend rows [list $name [get_full_name $port] $register_cell $edge \
        $clock_arrival [expr {$clock_arrival / $derate}] $clock_slew \
        [expr {$q_arrival - $clock_arrival}] $q_cap $q_wire [llength $others] $far \
        $buffer_cell [expr {[get_property $buffer_in arrival_max_$edge] - $q_arrival}] \
        [expr {[get_property $buffer_out arrival_max_$edge] - [get_property $buffer_in arrival_max_$edge]}] \
        [expr {$port_arrival - [get_property $buffer_out arrival_max_$edge]}] \
        [distance [location $q_pin] [location $port]] $slack \
        [expr {($clock_arrival + $slack) / $derate}] $others]
    }
    if {!$found} {
      error "no path from $name to a DFI output port"
    }
  }
  return $rows
}

proc stats {rows index} {
  set values [lmap row $rows {lindex $row $index}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc summary {channel tag rows} {
  global derate budget_clock_to_output budget_buffer_and_wire
  set worst [lindex [lsort -real -index 17 $rows] 0]
  puts $channel "== $tag: [llength $rows] registers"
  foreach {label index unit} {
    "clock arrival, derated"                 4 ns
    "clock arrival, without derates"         5 ns
    "clock transition at the register"       6 ns
    "clock to output, derated"               7 ns
    "load on the output"                     8 fF
    "of which wire"                          9 fF
    "loads besides the port buffer"         10 {}
    "farthest load from the register"       11 um
    "wire to the port buffer"               13 ns
    "port buffer, derated"                  14 ns
    "wire to the pin, derated"              15 ns
    "register to pin"                       16 um
    "setup slack"                           17 ns
    "latest clock arrival at slack 0, without derates" 18 ns
  } {
    lassign [stats $rows $index] low mean high
    puts $channel [format "  %-50s %8.3f %8.3f %8.3f %s" $label $low $mean $high $unit]
  }
  lassign $worst name port cell edge arrival plain slew clock_to_output cap wire others far buffer wire_in buffer_delay wire_out span slack cap_arrival
  set data [expr {$clock_to_output + $wire_in + $buffer_delay + $wire_out}]
  puts $channel [format "  worst: %s (%s, %s, %s edge) to %s, slack %.3f ns" $name $cell $buffer $edge $port $slack]
  puts $channel [format "    clock to output %.3f ns derated, %.3f without (budget %.2f)" $clock_to_output \
    [expr {$clock_to_output / $derate}] $budget_clock_to_output]
  puts $channel [format "    buffer and wire %.3f ns derated, %.3f without (budget %.2f)" [expr {$wire_in + $buffer_delay + $wire_out}] \
    [expr {($wire_in + $buffer_delay + $wire_out) / $derate}] $budget_buffer_and_wire]
  puts $channel [format "    derate on the data path %.3f ns; latest clock arrival at slack 0 %.3f ns without derates" \
    [expr {$data - $data / $derate}] $cap_arrival]
}

set rows [trace]
set channel [open $out/paths.txt w]
puts $channel [join {register port cell edge clock_arrival clock_arrival_underated clock_slew clock_to_output
  q_cap_ff q_wire_ff other_loads farthest_load_um buffer wire_in buffer_delay wire_out register_to_pin_um slack
  latest_arrival_underated other_load_pins} "\t"]
foreach row [lsort -real -index 17 $rows] {
  puts $channel [join [lmap value $row {expr {[string is double -strict $value] ? [format %.4f $value] : $value}}] "\t"]
}
close $channel
set channel [open $out/summary.txt w]
summary $channel "as in the database" $rows
if {[info exists ::env(DFI_SIZES)]} {
  foreach size $::env(DFI_SIZES) {
    foreach name [dfi_output_registers] {
      set inst [$block findInst $name]
      regsub {_\d+$} [[$inst getMaster] getName] "_$size" master
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    summary $channel "registers at size $size, in place (what-if)" [trace]
  }
}
close $channel
puts [read [set channel [open $out/summary.txt]]]
close $channel
