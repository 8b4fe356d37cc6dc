# burrow_rhe scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# Clock at 100 MHz
set core_clk_period 10000
source $constraints_dir/core_clk.sdc

# Shift holds scan_en high, so every flop takes its scan input and every clock
# gate stays open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc

# Budgets of 4 ns on every port, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_inputs [get_ports {luma_valid luma_data[*] prev_valid prev_data[*] res_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source $constraints_dir/reset.sdc
