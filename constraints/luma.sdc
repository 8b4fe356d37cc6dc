# Luma stream, west edge

# Inputs from the ISP line store, which abuts the block
set_input_delay {*}$outside -max 376 [get_ports {luma_valid luma_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {luma_valid luma_data[*]}]

# Ready back to the ISP
set_output_delay {*}$outside -max 423 [get_ports luma_ready]
set_output_delay {*}$outside -min 0 [get_ports luma_ready]
