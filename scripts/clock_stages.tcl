# Length of a net's global route in um.
proc global_route_length {name} {
  utl::teeStringBegin
  report_wire_length -net $name -global_route
  set text [utl::teeStringEnd]
  if {![regexp {length: ([0-9.]+)} $text -> length]} {
    error "no global route for $name"
  }
  return $length
}

# STAGES OF ONE CLOCK PATH
# From a sink up to the clock port, each cell with its delay (output arrival
# less input arrival), output slew, load, wire and fan-out. A routed net gives
# its routed length, a globally routed one its global route, and a placed one
# its bounding box.
proc clock_stages {sink} {
  set block [ord::get_db_block]
  set corner [sta::cmd_corner]
  set stages {}
  set pin [get_pins $sink]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        error "clock path from $sink ends at [get_full_name $net] with no driver"
      }
      set stages [linsert $stages 0 [list [get_full_name $port] port 0.0 \
        [get_property $port slew_max] 0.0 0 0 [get_property $port arrival_max_rise]]]
      return $stages
    }
    set inst [get_cells -of_objects $driver]
    set db_net [$block findNet [get_full_name $net]]
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / 1000.0}]
    } elseif {[info exists ::global_routes] && $::global_routes} {
      set length [global_route_length [get_full_name $net]]
    } else {
      set box [$db_net getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    }
    set sta_net [sta::find_net [get_full_name $net]]
    set load [expr {[$sta_net capacitance $corner max] * 1e15}]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    # The functional input of a mux or an AND-OR, the shift one in shift.
    set clock_inputs {A A0 CLK}
    if {[string match *__a22o_* [get_property $inst ref_name]]} {
      set clock_inputs [expr {[info exists ::sdc_mode] && $::sdc_mode eq "shift" ? "B1" : "A1"}]
    }
    set input ""
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
      set port_name [get_property $candidate lib_pin_name]
      if {$port_name in $clock_inputs} {
        set input $candidate
        if {$port_name eq "A0"} {
          break
        }
      }
    }
    if {$input eq ""} {
      error "clock path from $sink passes [get_full_name $inst], which has no clock input"
    }
    set out_arrival [get_property $driver arrival_max_rise]
    set in_arrival [get_property $input arrival_max_rise]
    set stages [linsert $stages 0 [list [get_full_name $inst] [get_property $inst ref_name] \
      [expr {$out_arrival - $in_arrival}] [get_property $driver slew_max] $load $length $fanout $out_arrival]]
    set pin $input
  }
  error "clock path from $sink is deeper than 32 cells"
}
