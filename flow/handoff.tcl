# Hand-off constraints of one mode

source [file dirname [info script]]/back.tcl

# Read the parasitics ahead of the mode's constraints, as sign-off does, so
# that the budgets take the register nearest the mean arrival of the routed
# tree. Both corners are loaded, as in the final report.
set mode $::env(FLOW_MODE)
foreach lib [corner_libs TT] {
  read_liberty $lib
}
define_corners_back
read_db $results/6_final.odb
set_routing_layers -signal $signal_layers
read_spef $results/6_final.spef
read_constraints_behind_tree

# Stop if the reference pin is more than 1 ps from the mean clock arrival,
# since a larger gap moves every port budget by more than the hand-off
# timing check allows
proc check_reference { reference scene corner } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $reference]
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at [get_full_name $reference]"
  }
  set arrival [expr {($early + $late) / 2}]
  set mean [mean_clock_arrival core_clk $scene]
  puts [format "  %s: reference %.2f ps, mean %.2f ps" $corner $arrival $mean]
  if { abs($arrival - $mean) > 1.0 } {
    error "the reference pin is [format %.2f [expr {$arrival - $mean}]] ps from the mean at $corner"
  }
}

# Report the reference pin against the mean at each corner
set reference [lindex [at_mean_arrival core_clk] end]
puts "Mode $mode: port budgets count from [get_full_name $reference]"
dict for { scene corner } $corner_names {
  check_reference $reference $scene $corner
}

# Write the constraints as the timer holds them, every reference resolved
set sdc_file $results/views/$::env(FLOW_TOP)_$mode.sdc
file mkdir [file dirname $sdc_file]
write_sdc -map_hpins -digits 4 $sdc_file.written
set channel [open $sdc_file.written]
set text [read $channel]
close $channel
file delete $sdc_file.written

# Drop the library from the port drivers, because its name is that of the
# slow corner's library and would match nothing at the other corners
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]

# Drop the writer's line that names the router
set text [regsub -all -line {^# generated-by:.*\n} $text {}]

# Stop unless every budget names the pin reported above
set names {}
foreach { match name } [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set names $name 1
}
if { [dict keys $names] ne [list [get_full_name $reference]] } {
  error "the written budgets name the reference pins [dict keys $names]"
}

# Give the file its units and the origin of its budgets
set channel [open $sdc_file w]
puts $channel "# $::env(FLOW_TOP) constraints, mode $mode"
puts $channel "# Written from the final database and [file tail $::env(FLOW_SDC)]."
puts $channel "# Port budgets count from the clock pin of the register nearest the mean"
puts $channel "# clock arrival at both SS and FF: [get_full_name $reference]."
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
puts "Wrote $sdc_file"

# Check the pin at TT too. Its scene is added only once the file is written,
# because the pin is chosen at SS and FF, as in the final report.
define_scene tt -liberty [corner_libs TT]
read_spef -corner tt $results/6_final.spef
check_reference $reference tt TT
