# CHANNEL STREAMS
set channel_inputs [get_ports {ch_tx_ready* ch_rx_data* ch_rx_valid* ch_rx_last*}]
set channel_outputs [get_ports {ch_tx_data* ch_tx_valid* ch_tx_last* ch_rx_ready*}]
set outside [at_mean_arrival $nand_port_clock]

set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min 0.0 $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0.0 $channel_outputs
