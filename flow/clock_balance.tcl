# The trees of all three domains are balanced at the slow corner by delay
# cells, first ahead of each leaf buffer to the latest leaf of its branch
# (leaves of registers without a gate lack one stage), then ahead of each
# branch buffer to the latest branch of its trunk, then ahead of each trunk
# buffer to the latest trunk of the domain. The DFI trunk
# stop at their own target instead, since the output budget counts their
# latency from the pin.
# The clk_ctl tree, whose registers exchange data with clk_core, is then
# delayed after its mux towards the mean latency of clk_core. Arrivals are read without
# derates; the constraints are read again afterwards.

source [file join [file dirname [info script]] clock_sinks.tcl]

proc latest {net} {
  return [tcl::mathfunc::max {*}[sink_latencies $net]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delays every sink below a net by delay cells until its latest sink comes
# within the tolerance of the target. The cells go ahead of the pin given,
# or after the net's driver. Each kind of cell is first taken at its guessed
# delay and then at the delay that it was seen to add.
proc delay_to {net pin target} {
  set inserted 0
  for {set round 0} {$round < 16} {incr round} {
    set before [latest $net]
    set short [expr {$target - $before}]
    if {$short <= $::balance_tolerance} {
      break
    }
    set cell ""
    dict for {name delay} $::balance_guess {
      if {$delay <= $short + $::balance_tolerance && ($cell eq "" || $delay > [dict get $::balance_guess $cell])} {
        set cell $name
      }
    }
    if {$cell eq ""} {
      break
    }
    if {$pin ne ""} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_balance
    } else {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clk_balance
    }
    estimate_parasitics -placement
    set added [expr {[latest $net] - $before}]
    if {$added > 0} {
      dict set ::balance_guess $cell $added
    }
    incr inserted
  }
  return $inserted
}

# Plain clock buffers track the rest of the tree over the corners; the long
# delay cells came out twice as slow at the slow corner as at the fast one.
# The guesses are what each cell added ahead of a clkbuf_16 on the first
# trees; smaller ones overshot the target.
set ::balance_guess [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.3 \
  sky130_fd_sc_hd__clkbuf_2 0.4 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45]
set ::balance_tolerance 0.04

set ::block [ord::get_db_block]
set block $::block
unset_timing_derate
estimate_parasitics -placement

proc driven_net {inst} {
  return [[$inst findITerm X] getNet]
}

# Pads each group of buffers, ahead of each member's input, to the latest
# sink below any member of its group.
proc balance_group {members} {
  set target 0.0
  foreach inst $members {
    set target [expr {max($target, [latest [driven_net $inst]])}]
  }
  set cells 0
  foreach inst $members {
    incr cells [delay_to [driven_net $inst] [get_pins [$inst getName]/A] $target]
  }
  return $cells
}

proc balance_domain {domain root} {
  global block
  set trunks {}
  set branches [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${domain}_trunk_* $name]} {
      lappend trunks $inst
    } elseif {[regexp "^${domain}_branch_\\w+?_(\\d+)_\\d+$" $name -> trunk]} {
      dict lappend branches $trunk $inst
    } elseif {[regexp "^${domain}_leaf_\\w+?_(\\d+_\\d+)_\\d+$" $name -> branch]} {
      dict lappend leaves $branch $inst
    }
  }
  if {$trunks eq ""} {
    utl::error FLW 975 "no trunk buffers of $domain"
  }

  # LEAVES, THEN BRANCHES
  set cells 0
  dict for {branch members} $leaves {
    incr cells [balance_group $members]
  }
  dict for {trunk members} $branches {
    incr cells [balance_group $members]
  }

  # TRUNKS
  set target 0.0
  foreach trunk $trunks {
    if {![string match *_trunk_dfi_* [$trunk getName]]} {
      set target [expr {max($target, [latest [driven_net $trunk]])}]
    }
  }
  set dfi_target [expr {min($::dfi_latest, $target - $::dfi_lead)}]
  foreach trunk $trunks {
    set trunk_target [expr {[string match *_trunk_dfi_* [$trunk getName]] ? $dfi_target : $target}]
    incr cells [delay_to [driven_net $trunk] [get_pins [$trunk getName]/A] $trunk_target]
  }
  set latencies [sink_latencies [driven_net [$block findInst $root]]]
  puts [format "%s balanced to %.3f ns with %d cells: %.3f to %.3f ns, mean %.3f ns" $domain $target $cells \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies]]
  return [mean $latencies]
}

# The DFI port registers are held at 2.2 ns on these estimates, about
# 2.4 ns once routed, so that the output budget closes with their own
# clock-to-output and buffer, and so that the read data needs little hold
# delay against the pin; they are clocked apart from the rest of the domain
# for pin timing. The lead is only a bound for a very fast tree.
set ::dfi_lead 0.3
set ::dfi_latest 2.2
set core_mean [balance_domain clk_core u_core_clock.u_shift_mux.u_cell]
balance_domain clk_nand u_nand_clock.u_shift_mux.u_cell
set ctl_mean [balance_domain clk_ctl u_ctl_clock.u_cell]

# CLK_CTL ROOT
set ctl_net [[[$block findInst u_ctl_clock.u_cell] findITerm X] getNet]
set cells [delay_to $ctl_net "" [expr {[latest $ctl_net] + $core_mean - $ctl_mean}]]
puts [format "clk_ctl mean %.3f ns delayed towards clk_core's %.3f ns with %d cells" $ctl_mean $core_mean $cells]
