# The tree builder balances each tap of the clk_core trunk on its own, so
# the taps end at different latencies. Each tap is delayed here, by delay
# cells ahead of its buffer, to the latest tap's latency at the slow corner.
# Taps that clock DFI output registers stop at the DFI target instead, since
# the output budget leaves those registers at most 2.99 ns of latency; the
# plan allows them to lead the latest sink by up to 0.6 ns.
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
set dfi_target 2.9

set block [ord::get_db_block]
unset_timing_derate
estimate_parasitics -placement

# CLK_CORE TAPS
set tap_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match clk_core_tap_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {[sink_latencies $net] ne ""} {
      dict set tap_nets $inst $net
    }
  }
}
set target 0.0
dict for {tap net} $tap_nets {
  set tap_latest [latest $net]
  set target [expr {max($target, $tap_latest)}]
  puts [format "%-28s %5d sinks, latest %.3f ns" [$tap getName] [llength [sink_latencies $net]] $tap_latest]
}
set dfi_registers [dfi_output_registers]
set cells 0
dict for {tap net} $tap_nets {
  set tap_target $target
  foreach iterm [clock_sinks $net] {
    if {[[$iterm getInst] getName] in $dfi_registers} {
      set tap_target [expr {min($target, $dfi_target)}]
      break
    }
  }
  incr cells [delay_to $net [get_pins [$tap getName]/A] $tap_target]
}
puts [format "clk_core taps delayed to %.3f ns with %d cells" $target $cells]

# CLK_CTL ROOT
set core_latencies {}
dict for {tap net} $tap_nets {
  lappend core_latencies {*}[sink_latencies $net]
}
set core_mean [mean $core_latencies]
set ctl_net [[[$block findInst u_ctl_clock.u_cell] findITerm X] getNet]
set ctl_mean [mean [sink_latencies $ctl_net]]
set cells [delay_to $ctl_net "" [expr {[latest $ctl_net] + $core_mean - $ctl_mean}]]
puts [format "clk_ctl mean %.3f ns delayed towards clk_core's %.3f ns with %d cells" $ctl_mean $core_mean $cells]
