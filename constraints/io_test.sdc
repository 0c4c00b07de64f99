# CAPTURE SELECTS
set capture_selects [get_ports {capture_core capture_nand}]

# The selects are static test pins, each sampled by a two-flop synchronizer on the free-running clock of its controller.
# The zero input delays only start their paths in the timer; the bound below is what limits them.
set_input_delay 0.0 -clock clk_core [get_ports capture_core]
set_input_delay 0.0 -clock clk_nand [get_ports capture_nand]
set_max_delay -ignore_clock_latency 10.0 -from $capture_selects
# No hold check applies to an asynchronous pin.
set_false_path -hold -from $capture_selects

# SCAN PORTS
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# clk_shift reaches no register in functional mode, so there the scan ports count from its pin.
if {$sdc_mode eq "func"} {
  set outside [list -clock clk_shift]
} else {
  set outside [at_mean_arrival clk_shift]
}

if {$sdc_mode eq "shift"} {
  # The tester is given a quarter of the shift period on each side of the block.
  set_input_delay {*}$outside -max 10.0 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
} else {
  # scan_en is low in this mode, so the scan muxes never select scan_in and its value does not matter.
  set_case_analysis 0 $scan_inputs
}

set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

if {$sdc_mode ne "shift"} {
  # scan_out copies the last flop of each chain, which the tester reads only at the shift rate after capture.
  set_false_path -to $scan_outputs
}
