# AXI4-LITE
set ctl_inputs [get_ports -filter "direction == input" ctl_*]
set ctl_outputs [get_ports -filter "direction == output" ctl_*]
set outside [at_mean_arrival $ctl_port_clock]

set_input_delay {*}$outside -max 13.0 $ctl_inputs
set_input_delay {*}$outside -min 0.0 $ctl_inputs
set_output_delay {*}$outside -max 13.0 $ctl_outputs
set_output_delay {*}$outside -min 0.0 $ctl_outputs
