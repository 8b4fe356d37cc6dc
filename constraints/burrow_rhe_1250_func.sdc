# burrow_rhe 1.25 GHz grade, functional mode
# The interface files are release 1.1's: their budgets are in picoseconds and
# stay as they are, since the wiring and logic beyond the pins do not speed up
# with the clock (specification, section Release 1.2).

set constraints_dir [file dirname [file normalize [info script]]]

# Clock at 1.25 GHz, and the reset pin bounded to one period
set core_clk_period 800
set reset_bound 800
source $constraints_dir/core_clk.sdc

# Functional operation keeps scan_en low, so every flop takes its functional
# input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source $constraints_dir/luma.sdc
source $constraints_dir/prev.sdc
source $constraints_dir/result.sdc
source $constraints_dir/scan.sdc

source $constraints_dir/reset.sdc
