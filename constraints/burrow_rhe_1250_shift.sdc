# burrow_rhe 1.25 GHz grade, scan shift mode
# Shift runs at 100 MHz with 4 ns budgets, as in release 1.1; only the reset
# bound follows the grade's functional period.

set constraints_dir [file dirname [file normalize [info script]]]
set reset_bound 800
source $constraints_dir/burrow_rhe_shift.sdc
