set script [file normalize [info script]]

# RULE
# Every net between an asynchronous set or reset pin and the first cell
# that is not a buffer or inverter is judged against the coupling of the
# routed wires. The victim is held by its driver's output resistance R
# across its total capacitance C (wire, couplings and load pins), so
# tau = R * C. A neighbour with coupling Cc whose edge takes t lifts it by
#   v = (Cc / C) * (tau / t) * (1 - exp(-t / tau))
# of the supply, which never exceeds the charge-sharing share Cc / C. The
# figure of a net adds v over all its neighbours, as if they switched
# together in one direction, since a reset net is quiet at any time. The
# limit is 0.30 of the supply: the receiving input switches near half the
# supply, and 0.20 of it is kept as that input's noise margin across the
# corners. NOISE_LIMIT sets another limit.
set limit [expr {[info exists ::env(NOISE_LIMIT)] && $::env(NOISE_LIMIT) ne "" ? $::env(NOISE_LIMIT) : 0.30}]

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
  ss_100C_1v60 max
  ff_n40C_1v95 min
}
set out $::env(NOISE_OUT)
file mkdir $out

# ONE CORNER
if {[info exists ::env(NOISE_CORNER)]} {
  set corner $::env(NOISE_CORNER)
  set library $cell_libs/sky130_fd_sc_hd__$corner.lib
  read_liberty $library
  read_liberty $::env(NOISE_SRAM_LIB)
  read_db $::env(NOISE_DB)
  set block [ord::get_db_block]

  # PARASITICS
  # The corner's own extraction of the routed layout, couplings kept, or
  # the file that NOISE_SPEF_DIR holds for the corner.
  if {[info exists ::env(NOISE_SPEF_DIR)] && $::env(NOISE_SPEF_DIR) ne ""} {
    set spef $::env(NOISE_SPEF_DIR)/$corner.spef
  } else {
    set spef $out/$corner.spef
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.[dict get $corners $corner].calibre
    write_spef $spef
  }
  if {![file exists $spef]} {
    error "no parasitics for $corner: $spef"
  }

  # Slews of the neighbours in the functional mode, with the test pins
  # free, since they switch in the test modes.
  set ::clock_tree_built 1
  if {[info exists ::env(NOISE_GRADE)]} {
    set speed_grade $::env(NOISE_GRADE)
  }
  read_sdc $::env(NOISE_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {test_mode scan_en}]
  read_spef $spef

  # ASYNCHRONOUS PINS
  # Taken from the clear and preset functions of the corner's Liberty.
  set async_pins [dict create]
  set channel [open $library]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*(clear|preset)\s*:\s*"([^"]+)"} $line -> kind expression]} {
      foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression] {
        dict set async_pins $cell $pin 1
      }
    }
  }
  close $channel
  if {[dict size $async_pins] == 0} {
    error "no clear or preset function in $library"
  }

  # Buffers and inverters: one input, one output, function A or !A.
  set repeaters [dict create]
  proc is_repeater {master} {
    global repeaters
    set name [$master getName]
    if {![dict exists $repeaters $name]} {
      set inputs 0
      set outputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT {incr inputs}
          OUTPUT {lappend outputs [$mterm getName]}
        }
      }
      set result 0
      if {$inputs == 1 && [llength $outputs] == 1} {
        set port [get_lib_pins -quiet */$name/[lindex $outputs 0]]
        if {$port ne "" && [get_property [lindex $port 0] function] in {A !A}} {
          set result 1
        }
      }
      dict set repeaters $name $result
    }
    return [dict get $repeaters $name]
  }

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Names are compared without the escapes that SPEF adds.
  proc plain {name} {
    return [string map {\\ ""} $name]
  }

  # VICTIM NETS
  # From each pin back through buffers and inverters to the first other
  # driver; every net on the way is a victim.
  set victims [dict create]
  set victim_nets [dict create]
  set pin_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $async_pins $master]} {
      continue
    }
    # Spare flops hold no state until a metal change uses them, and their
    # pins sit on a tie net.
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    foreach pin [dict keys [dict get $async_pins $master]] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
      }
      incr pin_count
      set chain {}
      while {$net ne "NULL" && $net ni $chain} {
        lappend chain $net
        dict lappend victims [plain [$net getName]] [$inst getName]/$pin
        dict set victim_nets [plain [$net getName]] $net
        set driver [net_driver $net]
        set net NULL
        if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
          foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
              set net [$iterm getNet]
            }
          }
        }
      }
    }
  }
  if {[dict size $victims] == 0} {
    error "no net ahead of an asynchronous set or reset pin"
  }

  # An input port is held by the driving cell that the constraints give
  # every input.
  set port_cell ""
  foreach file [glob [file join [file dirname $::env(NOISE_SDC)] *]] {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]} $text -> port_cell port_pin]} {
      break
    }
  }
  if {$port_cell eq ""} {
    error "no driving cell of the inputs in the constraints"
  }
  set port_resistance [get_property [lindex [get_lib_pins */$port_cell/$port_pin] 0] drive_resistance]

  # SPEF
  # The name map, then the capacitance section of every victim. Couplings
  # stand in the sections of both nets; the node that is not on the
  # victim names the neighbour.
  set names [dict create]
  set totals [dict create]
  set couplings [dict create]
  set couplings_in_file 0
  set channel [open $spef]
  set state header
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP} {
        set state map
        continue
      }
      {\*D_NET *} {
        set index [lindex $line 1]
        set name [plain [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
        set state other
        if {[dict exists $victims $name]} {
          set state victim
          dict set totals $name 0.0
          dict set couplings $name {}
        }
        continue
      }
      {\*CAP} {
        append state _cap
        continue
      }
      {\*RES} - {\*END} {
        set state header
        continue
      }
    }
    switch $state {
      map {
        if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
          dict set names $index $name
        } elseif {[string trim $line] ne ""} {
          set state header
        }
      }
      other_cap {
        if {[llength $line] == 4} {
          incr couplings_in_file
        }
      }
      victim_cap {
        switch [llength $line] {
          3 {
            dict set totals $name [expr {[dict get $totals $name] + [lindex $line 2]}]
          }
          4 {
            incr couplings_in_file
            dict set totals $name [expr {[dict get $totals $name] + [lindex $line 3]}]
            dict lappend couplings $name [lrange $line 1 3]
          }
          default {
            error "unparsed line in the section of $name: $line"
          }
        }
      }
    }
  }
  close $channel
  if {$couplings_in_file == 0} {
    error "no coupling capacitance in $spef"
  }

  # The net of a node: an internal node (*net:n), a pin (*inst:pin) or a
  # port.
  proc node_net {node} {
    global names block
    if {![regexp {^([^:]+)(?::(.+))?$} $node -> head suffix]} {
      error "unparsed node $node"
    }
    set raw [expr {[dict exists $names $head] ? [dict get $names $head] : $head}]
    set net NULL
    foreach name [list [plain $raw] $raw] {
      if {$suffix eq ""} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      } elseif {[string is digit $suffix]} {
        set net [$block findNet $name]
      } else {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $suffix] ne "NULL"} {
          set net [[$inst findITerm $suffix] getNet]
        }
      }
      if {$net ne "NULL"} {
        return $net
      }
    }
    error "no net for node $node"
  }

  proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc lib_pin {iterm} {
    set port [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
    if {$port eq ""} {
      error "no Liberty pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lindex $port 0]
  }

  # Fastest edge at the neighbour's driver; an edge of zero, where no
  # slew is known, gives the charge-sharing share.
  proc edge_time {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0.0
    }
    set slew [get_property [pin_of $driver] slew_min]
    return [expr {$slew eq "" ? 0.0 : $slew}]
  }

  # FIGURES
  set rows [open $out/$corner.txt w]
  set detail [open $out/${corner}_neighbours.txt w]
  set unknown_edges 0
  dict for {name total} $totals {
    set net [dict get $victim_nets $name]
    set capacitance $total
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set capacitance [expr {$capacitance + [get_property [lib_pin $iterm] capacitance]}]
      }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set holder [[[$driver getInst] getMaster] getName]
      set resistance [get_property [lib_pin $driver] drive_resistance]
    } elseif {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set holder $port_cell
      set resistance $port_resistance
    } else {
      error "$name has neither a cell nor an input port as its driver"
    }
    if {$resistance eq "" || $resistance <= 0.0} {
      error "no holding strength for [[$driver getInst] getName], the driver of $name"
    }
    set tau [expr {$resistance * $capacitance}]

    set neighbours [dict create]
    foreach coupling [dict get $couplings $name] {
      lassign $coupling first second value
      set other [node_net $first]
      if {$other eq $net} {
        set other [node_net $second]
      }
      if {$other eq $net} {
        error "coupling of $name to itself: $coupling"
      }
      if {[dict exists $neighbours $other]} {
        set value [expr {[dict get $neighbours $other] + $value}]
      }
      dict set neighbours $other $value
    }

    set coupled 0.0
    set figure 0.0
    set worst_name -
    set worst_share 0.0
    set worst_coupling 0.0
    dict for {other value} $neighbours {
      set edge [edge_time $other]
      if {$edge <= 0.0} {
        incr unknown_edges
        set share [expr {$value / $capacitance}]
      } else {
        set share [expr {$value / $capacitance * $tau / $edge * (1.0 - exp(-$edge / $tau))}]
      }
      puts $detail [list $name [$other getName] [expr {$value * 1000}] $edge $share]
      set coupled [expr {$coupled + $value}]
      set figure [expr {$figure + $share}]
      if {$share > $worst_share} {
        set worst_name [$other getName]
        set worst_share $share
        set worst_coupling $value
      }
    }
    puts $rows [list $name $holder [llength [lsort -unique [dict get $victims $name]]] \
      [expr {$capacitance * 1000}] $resistance [dict size $neighbours] [expr {$coupled * 1000}] \
      [expr {$coupled / $capacitance}] $figure $worst_name [expr {$worst_coupling * 1000}] $worst_share]
  }
  close $rows
  close $detail

  set missing [expr {[dict size $victims] - [dict size $totals]}]
  set summary [open $out/${corner}_summary.txt w]
  puts $summary [list pins $pin_count nets [dict size $victims] missing $missing couplings $couplings_in_file unknown_edges $unknown_edges]
  close $summary
  if {$missing > 0} {
    error "$missing victim nets have no section in $spef"
  }
  exit 0
}

# ALL CORNERS
# One session a corner, so that no figure mixes two corners' libraries.
set executable [info nameofexecutable]
set threads [expr {[info exists ::env(NOISE_THREADS)] ? $::env(NOISE_THREADS) : 2}]
foreach {corner rc} $corners {
  set ::env(NOISE_CORNER) $corner
  set log $out/$corner.log
  file delete $out/$corner.txt $out/${corner}_summary.txt
  if {[catch {exec $executable -threads $threads -exit $script > $log 2>@1} message]} {
    puts "FAIL $corner: session failed, see $log"
    exit 1
  }
}

set report [open $out/reset_noise.txt w]
set failures 0
set header [format "%-13s %-40s %-26s %5s %8s %7s %4s %8s %7s %7s  %-40s %8s  %s" corner net driver pins c_ff r_kohm nbrs cc_ff \
  charge held worst_neighbour worst_cc result]
puts $report $header
foreach {corner rc} $corners {
  set rows [lsort -real -decreasing -index 8 [split [string trim [read [set channel [open $out/$corner.txt]]]] \n]]
  close $channel
  set summary [string trim [read [set channel [open $out/${corner}_summary.txt]]]]
  close $channel
  if {$rows eq ""} {
    puts "FAIL $corner: no net ahead of a set or reset pin"
    exit 1
  }
  foreach row $rows {
    lassign $row name cell pins capacitance resistance count coupled charge figure worst coupling share
    set result pass
    if {$figure > $limit} {
      set result FAIL
      incr failures
    }
    set line [format "%-13s %-40s %-26s %5d %8.2f %7.3f %4d %8.3f %7.3f %7.3f  %-40s %8.3f  %s" $corner $name \
      [string map {sky130_fd_sc_hd__ ""} $cell] $pins $capacitance $resistance $count $coupled $charge $figure $worst $coupling $result]
    puts $report $line
    if {$result ne "pass"} {
      puts $line
    }
  }
  lassign [lindex $rows 0] name - - - - - - charge figure
  set line [format "%s: %d nets ahead of %d set or reset pins, worst %.3f of the supply on %s (charge sharing %.3f), %d neighbours without a known edge" \
    $corner [dict get $summary nets] [dict get $summary pins] $figure $name $charge [dict get $summary unknown_edges]]
  puts $report $line
  puts $line
}
set line [format "limit: %.2f of the supply" $limit]
puts $report $line
puts $line
close $report
if {$failures > 0} {
  puts "reset noise: $failures rows over the limit"
  exit 1
}
puts "reset noise: every net within the limit"
