# RESET PINS
set reset_inputs [get_ports {rst_core_n rst_ctl_n rst_nand_n}]

if {$sdc_mode eq "func"} {
  # The resets assert asynchronously and release through a synchronizer in each domain, so the pins are bounded like any asynchronous input.
  set_max_delay -ignore_clock_latency 10.0 -from $reset_inputs
  # No hold or removal check applies to an asynchronous pin.
  set_false_path -hold -from $reset_inputs
  # rst_nand_n is also data to the channel reset's two-flop synchronizer on clk_core. The zero input delay only starts its paths in the timer, and the bound above limits them.
  set_input_delay 0.0 -clock clk_core [get_ports rst_nand_n]
} elseif {$sdc_mode eq "shift"} {
  # Test mode bypasses the synchronizers, so the tester drives the resets on clk_shift like the scan inputs.
  set outside [at_mean_arrival clk_shift]
  set_input_delay {*}$outside -max 10.0 $reset_inputs
  set_input_delay {*}$outside -min 0.0 $reset_inputs
} else {
  # The tester holds every reset released from the fall of scan_en through both capture pulses.
  set_case_analysis 1 $reset_inputs
}
