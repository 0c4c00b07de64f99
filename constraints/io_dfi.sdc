# DFI PORTS
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]

# The PHY sees the clock at the pin, so functional mode counts the tree's latency against the budget.
# In capture the read data is launched from the same pin edges that make the pulses, so the inputs count from the pin there too.
if {$sdc_mode eq "func"} {
  set outside [list -clock $core_port_clock]
  set inside $outside
} elseif {$sdc_mode eq "capture"} {
  set outside [at_mean_arrival $core_port_clock]
  set inside [list -clock $core_port_clock]
} else {
  set outside [at_mean_arrival $core_port_clock]
  set inside $outside
}

if {$sdc_mode eq "func"} {
  set_output_delay {*}$outside -max 8.7 $dfi_outputs
  set_output_delay {*}$outside -min -0.3 $dfi_outputs
} else {
  # In test modes the PHY is idle and only the tester reads the DFI outputs, so they take the scan ports' quarter of the shift period.
  set_output_delay {*}$outside -max 10.0 $dfi_outputs
  set_output_delay {*}$outside -min 0.0 $dfi_outputs
}

if {$sdc_mode eq "shift"} {
  # In shift only the tester drives the DFI inputs, like the scan inputs.
  set_input_delay {*}$inside -max 10.0 $dfi_inputs
  set_input_delay {*}$inside -min 0.0 $dfi_inputs
} else {
  set_input_delay {*}$inside -max 8.7 $dfi_inputs
  set_input_delay {*}$inside -min 1.5 $dfi_inputs
}
