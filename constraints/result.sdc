# Result stream, east edge

# Outputs to the fusion block
set_output_delay {*}$outside -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Ready from the fusion block
set_input_delay {*}$outside -max 423 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
