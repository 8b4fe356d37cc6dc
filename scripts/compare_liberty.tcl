# Port timing of the routed block at one corner

source [file join [file dirname [info script]] handoff_read.tcl]

# Keep the mode's clock, derates, case analysis and exceptions, but not its
# budgets, port drivers, loads or uncertainty, which the views leave to the
# parent design
puts "== constraints"
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set text [regsub -all -line {^set_(input_delay|output_delay|driving_cell|load|clock_uncertainty)\M.*$} $text {}]
set block_sdc [file join $::env(VIEW_WORK) block.sdc]
set channel [open $block_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $block_sdc
puts "read $::env(HANDOFF_SDC) without budgets, drivers, loads and uncertainty"

# Time every port from the clock edge at the block's clock pin
set clock [get_clocks $::env(VIEW_CLOCK)]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
set_load $::env(VIEW_LOAD) [all_outputs]
puts "ports timed from the clock edge at 0 ps, outputs loaded with $::env(VIEW_LOAD) fF"

puts "== parasitics"
read_spef $::env(HANDOFF_SPEF)
puts "read $::env(HANDOFF_SPEF)"

# Say whether a path passes through a bank, whose view is typical only
proc through_bank { path_end } {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { ![$pin is_top_level_port] && [[[$pin instance] cell] name] eq $::env(VIEW_BANK) } {
      return 1
    }
  }
  return 0
}

# Worst path of a search over every path group, gating checks among them
proc worst_path { args } {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

proc print_figure { arc edge value bank } {
  puts [format "FIGURE %s %s %.2f %s" $arc $edge $value [expr { $bank ? "bank" : "cells" }]]
}

puts "== figures"
set period [get_property $clock period]

# Setup and hold of inputs: how long before and after the clock edge the data
# must be stable at the pin. Each path is read before the next search, which
# frees it.
foreach port $::env(VIEW_INPUTS) {
  foreach edge {rise fall} {
    foreach { check side } {setup max hold min} {
      set path [worst_path -${edge}_from [get_ports $port] -path_delay $side]
      if { $path eq "" } {
        puts "OPEN $port: no timed $check path from the $edge edge"
        continue
      }
      set slack [get_property $path slack]
      set value [expr { $check eq "setup" ? $period - $slack : -$slack }]
      print_figure $check:$port $edge $value [through_bank $path]
    }
  }
}

# Clock to output, late and early, and the clock insertion
# The views give these delays without derates, which the parent design applies
# to the block's arcs as to any cell.
unset_timing_derate

foreach port $::env(VIEW_OUTPUTS) {
  foreach side {max min} {
    set path [worst_path -to [get_ports $port] -path_delay $side]
    if { $path eq "" } {
      puts "OPEN $port: no timed path"
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    print_figure output_$side:$port any $arrival [through_bank $path]
  }
}

# Take the earliest and latest rise at a register clock pin
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
print_figure insertion_min:$::env(VIEW_CLOCK) rise [tcl::mathfunc::min {*}$early] 0
print_figure insertion_max:$::env(VIEW_CLOCK) rise [tcl::mathfunc::max {*}$late] 0
puts "== end"
