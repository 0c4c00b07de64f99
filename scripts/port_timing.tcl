set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(PORT_CORNER)

# LIBRARIES, DATABASE, PARASITICS
# One corner a session, as for the timing models.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PORT_SRAM_LIB)
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

# CONSTRAINTS
# The functional mode's clocks, case analysis, loads, crossings and
# derates, without input drivers as for the models. The ports under study
# get zero delay against the clock at the pin and the uncertainty is taken
# off, so that each slack gives the port's own figure.
set sdc_mode func
set shift_period 40.0
set constraints_dir $root_dir/constraints
source $constraints_dir/grade.tcl
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach part {clocks_core.tcl clocks_ctl.tcl clocks_nand.tcl clocks_shift.tcl} {
  source $constraints_dir/$part
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $constraints_dir/electrical.tcl
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.tcl
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

set groups {
  clk_core {dfi_*}
  clk_nand {ch_tx_data[0] ch_tx_data[1] ch_tx_data[2] ch_tx_data[3] ch_tx_data[4] ch_tx_data[5] ch_tx_data[6]
            ch_tx_data[7] ch_tx_data[8] ch_tx_data[9] ch_tx_data[10] ch_tx_data[11] ch_tx_data[12] ch_tx_data[13]
            ch_tx_data[14] ch_tx_data[15] ch_tx_valid[0] ch_tx_last[0] ch_tx_ready[0]
            ch_rx_data[0] ch_rx_data[1] ch_rx_data[2] ch_rx_data[3] ch_rx_data[4] ch_rx_data[5] ch_rx_data[6]
            ch_rx_data[7] ch_rx_data[8] ch_rx_data[9] ch_rx_data[10] ch_rx_data[11] ch_rx_data[12] ch_rx_data[13]
            ch_rx_data[14] ch_rx_data[15] ch_rx_valid[0] ch_rx_last[0] ch_rx_ready[0]}
  clk_ctl  {ctl_*}
}

# PORT FIGURES
# Inputs: setup = period - setup slack, hold = - hold slack. Outputs: latest
# clock to output = period - setup slack, earliest = hold slack.
proc worst_slack {direction port delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $::env(PORT_OUT) w]
set missing 0
foreach {clock patterns} $groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    set direction [get_property $port direction]
    set late [worst_slack $direction $port max]
    set early [worst_slack $direction $port min]
    # a port tied off or left unread has no path; the table holds the model to that
    if {$late eq "" && $early eq ""} {
      puts $out "$name $direction $clock none"
      continue
    }
    if {$late eq "" || $early eq ""} {
      puts "port_timing: $name has a path on one side only"
      incr missing
      continue
    }
    if {$direction eq "input"} {
      puts $out [format "%s input %s setup %.4f hold %.4f" $name $clock [expr {$period - $late}] [expr {-$early}]]
    } else {
      puts $out [format "%s output %s max %.4f min %.4f" $name $clock [expr {$period - $late}] $early]
    }
  }
}
close $out
if {$missing > 0} {
  puts "port_timing: $missing ports timed on one side only"
  exit 1
}
