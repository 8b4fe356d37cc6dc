# Synthesis of one unit for its equivalence check

set_thread_count $::env(UNIT_THREADS)
read_liberty {*}$::env(UNIT_LIBS)

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(UNIT_RESET_INPUT) ne ""} {
  set_reset_inputs $::env(UNIT_RESET_INPUT)
}

read_rtl -top $::env(UNIT_TOP) {*}$::env(UNIT_SOURCES)
synthesize -provable -stages $::env(UNIT_STAGES)
write_netlist $::env(UNIT_NETLIST)
