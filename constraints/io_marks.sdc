# REGION MARKS
set mark_inputs [get_ports {mark_region* mark_valid}]
set outside [at_mean_arrival $core_port_clock]

set_input_delay {*}$outside -max 6.0 $mark_inputs
set_input_delay {*}$outside -min 0.0 $mark_inputs
