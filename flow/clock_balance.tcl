# The trees of clk_core and clk_nand are balanced at the slow corner by delay
# cells, first ahead of each leaf buffer to the latest leaf of its branch
# (leaves of registers without a gate lack one stage), then ahead of each
# trunk buffer to the latest branch of the domain. DFI branches stop at their
# own target instead: the output budget leaves those registers at most
# 2.98 ns, and port timing wants them near the domain's mean.
# The clk_ctl tree, whose registers exchange data with clk_core, is delayed
# after its mux to the mean latency of clk_core. Arrivals are read without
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
set ::balance_guess [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.15 \
  sky130_fd_sc_hd__clkbuf_2 0.2 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.35]
set ::balance_tolerance 0.04

set ::block [ord::get_db_block]
set block $::block
unset_timing_derate
estimate_parasitics -placement

proc driven_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc balance_domain {domain} {
  global block
  set trunks {}
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${domain}_trunk_* $name]} {
      lappend trunks $inst
    } elseif {[regexp "^${domain}_leaf_\\w+?_(\\d+)_\\d+$" $name -> branch]} {
      dict lappend leaves $branch $inst
    }
  }
  if {$trunks eq ""} {
    utl::error FLW 975 "no trunk buffers of $domain"
  }

  # LEAVES
  set cells 0
  dict for {branch members} $leaves {
    set target 0.0
    foreach leaf $members {
      set target [expr {max($target, [latest [driven_net $leaf]])}]
    }
    foreach leaf $members {
      incr cells [delay_to [driven_net $leaf] [get_pins [$leaf getName]/A] $target]
    }
  }

  # BRANCHES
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
  set latencies [sink_latencies [driven_net [$block findInst [expr {$domain eq "clk_core" ? "u_core_clock" : "u_nand_clock"}].u_mode_mux.u_cell]]]
  puts [format "%s balanced to %.3f ns with %d cells: %.3f to %.3f ns, mean %.3f ns" $domain $target $cells \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies]]
  return [mean $latencies]
}

# The DFI port registers lead the latest sink by 0.3 ns and stop at 3.05 ns
# on these estimates. The routed tree came out 0.25 to 0.3 ns later than
# its estimate, and later still at the far branches, so this puts them
# within 0.5 ns of the routed mean, as sign-off's port timing wants, and as
# early as the output budget needs.
set ::dfi_lead 0.3
set ::dfi_latest 3.05
set core_mean [balance_domain clk_core]
balance_domain clk_nand

# CLK_CTL ROOT
set ctl_net [[[$block findInst u_ctl_clock.u_cell] findITerm X] getNet]
set ctl_mean [mean [sink_latencies $ctl_net]]
set cells [delay_to $ctl_net "" [expr {[latest $ctl_net] + $core_mean - $ctl_mean}]]
puts [format "clk_ctl mean %.3f ns delayed towards clk_core's %.3f ns with %d cells" $ctl_mean $core_mean $cells]
