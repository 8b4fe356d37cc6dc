# Hand-off timing at one corner

source [file join [file dirname [info script]] handoff_read.tcl]

puts "== constraints"
read_sdc $::env(HANDOFF_SDC)
puts "read $::env(HANDOFF_SDC)"

# Read the parasitics after the constraints, because a port load set after
# them is timed wrongly until they are read again
puts "== parasitics"
read_spef $::env(HANDOFF_SPEF)
puts "read $::env(HANDOFF_SPEF)"

# List what the constraints leave open
# A port without a budget passes only if a path from it is still bounded,
# as the reset is by its maximum delay.
puts "== constraints check"
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set open {}
foreach line [split $report "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> heading] } {
    regexp {^There (?:is|are) \d+ (.*?)\.?$} $heading -> heading
    dict set open $heading {}
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    dict lappend open $heading $name
  }
}
dict for { heading names } $open {
  if { $names eq "" } {
    puts "OPEN $heading"
  }
  foreach name $names {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if { [string match "*missing set_input_delay*" $heading] && $port ne ""
         && [llength [find_timing_paths -from $port -path_delay max]] > 0 } {
      puts "bounded $name: no input delay, but its paths have a maximum delay"
    } else {
      puts "OPEN $name: $heading"
    }
  }
}

puts "== figures"
puts [format "FIGURE setup_wns_ps %.2f" [worst_slack -max]]
puts [format "FIGURE hold_wns_ps %.2f" [worst_slack -min]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "== end"
