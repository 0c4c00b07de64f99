# DFI PORTS
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]

# The PHY sees the clock at the pin, so functional mode counts the tree's latency against the budget.
if {$sdc_mode eq "func"} {
  set outside [list -clock $core_port_clock]
} else {
  set outside [at_mean_arrival $core_port_clock]
}

set_input_delay {*}$outside -max 8.7 $dfi_inputs
set_input_delay {*}$outside -min 1.5 $dfi_inputs
if {$sdc_mode eq "capture"} {
  # The tester holds the DFI inputs steady from the fall of scan_en until after the second pulse, so no capture path starts there.
  set_false_path -from $dfi_inputs
}

set_output_delay {*}$outside -max 8.7 $dfi_outputs
set_output_delay {*}$outside -min -0.3 $dfi_outputs
if {$sdc_mode ne "func"} {
  # In shift and capture the PHY is idle and the tester does not strobe the DFI pins; their registers are observed through the scan chains.
  set_false_path -to $dfi_outputs
}
