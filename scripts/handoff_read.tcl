# Liberty and netlist of the hand-off

# Read each step under its own heading, for the check of the log
puts "== Liberty"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
  puts "read $lib"
}

puts "== netlist"
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "read $::env(HANDOFF_NETLIST)"
