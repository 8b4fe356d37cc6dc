# Synthesis of the block

source $::env(FLOW_SETTINGS)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, with the bank's view last since the first sets the units
read_liberty -dont_use $dont_use {*}[kit_libs SS] $bank_lib
read_lef $tech_lef {*}$cell_lefs $bank_lef
set_tie_cells -per_port -high $tie_high -low $tie_low

# Keep registers as written, so that they pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# Give values that the RTL leaves open at reading, so that the word-level
# reference below has none
read_rtl -top $top -ignore_assertions -undefined fixed {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Keep the inner stages and the design as read, in word-level cells with the
# netlist's flop names, for the equivalence check
synthesize -stages $::env(SYNTH_STAGES) -words $::env(SYNTH_WORDS)

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record $reports/registers.tsv
write_netlist $out
