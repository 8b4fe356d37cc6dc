# Slack of the range-end fix's paths and their distance to the spares

source [file dirname [info script]]/../flow/back.tcl

set stage $::env(FIX_PATHS_STAGE)
load_back_stage $stage
read_spef $results/$stage.spef
read_constraints_behind_tree
time_as_signoff

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set search u_back.u_search
set registers [concat \
  [list $search.s3_match\$_DFF_P_] \
  [lmap bit {0 1 2} { set name "$search.s3_best_offset\[$bit\]\$_DFF_P_" }] \
  [lmap bit {0 1 2 3 4} { set name "$search.s4_score\[$bit\]\$_DFF_P_" }]]

# Island centres
set sums {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+_\d+)_} [$inst getName] -> island] } {
    set box [$inst getBBox]
    dict lappend sums $island [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set islands {}
dict for { island points } $sums {
  set x 0.0
  set y 0.0
  foreach { px py } $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $points] / 2}]
  dict set islands $island [list [expr {$x / $count}] [expr {$y / $count}]]
}
if { [dict size $islands] == 0 } {
  error "no spare island in $stage"
}

proc nearest_island { inst } {
  global islands dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best {}
  dict for { island centre } $islands {
    set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / $dbu}]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $island $distance]
    }
  }
  return $best
}

set channel [open $reports/$stage.fix_paths.rpt w]
puts $channel "Fix paths of $stage: worst slack in ps over the corners (setup at SS, hold at FF), nearest spare island"
puts $channel [format "%-44s %10s %10s %10s %12s" register setup_ps hold_ps island distance_um]
foreach name $registers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "$name is not in $stage"
  }
  if { [string match *s4_score* $name] } {
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
  } else {
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/QN"]
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  lassign [nearest_island $inst] island distance
  puts $channel [format "%-44s %10.1f %10.1f %10s %12.2f" $name $setup $hold $island $distance]
}

# Gates that drive the score registers' inputs
foreach bit {0 1 2 3 4} {
  set flop [$block findInst "$search.s4_score\[$bit\]\$_DFF_P_"]
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    error "s4_score\[$bit\] has no driver"
  }
  set gate [$driver getInst]
  lassign [nearest_island $gate] island distance
  puts $channel [format "%-44s %10s %10s %10s %12.2f" "[$gate getName] (drives s4_score\[$bit\])" - - $island $distance]
}
close $channel

report_checks -path_delay max -to [get_pins -of_objects [get_cells "$search.s4_score*"] -filter "direction==input"] \
  -group_path_count 5 -format full_clock_expanded > $reports/$stage.fix_paths_setup.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells "$search.s4_score*"] -filter "direction==input"] \
  -group_path_count 5 -format full_clock_expanded > $reports/$stage.fix_paths_hold.rpt
puts [read_report $reports/$stage.fix_paths.rpt]
