# Previous-band stream, west edge

# Inputs from the DMA across the vision cluster
set_input_delay {*}$outside -max 470 [get_ports {prev_valid prev_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {prev_valid prev_data[*]}]

# Ready back to the DMA
set_output_delay {*}$outside -max 423 [get_ports prev_ready]
set_output_delay {*}$outside -min 0 [get_ports prev_ready]
