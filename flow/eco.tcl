# Routed repairs

source [file dirname [info script]]/back.tcl
load_back_stage 5_2_route
read_spef $results/5_2_route.spef

proc violations {} {
  global corner_names
  set count 0
  dict for { scene corner } $corner_names {
    foreach side {max min} {
      if { [worst_slack -$side -scene $scene] < 0 } {
        incr count
      }
    }
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    incr count [sta::${kind}_violation_count]
  }
  return $count
}

# Master, place and orientation of every cell
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nets on the pins of new, moved or resized cells
proc touched_nets { before } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

set found [violations]
puts "Routed design: $found kinds of timing or limit violations"

if { $found == 0 } {
  puts "Nothing to repair, the routed design goes on unchanged"
  set touched {}
} else {
  # Repair on the extracted routes, with the fill out of the way
  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  read_constraints_behind_tree
  read_spef $results/5_2_route.spef
  repair_and_legalize

  # Route the touched nets anew
  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "Rerouting [llength $touched] nets"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $route_top_layer \
    -droute_end_iter $route_end_iteration -verbose 1
}
flow_hook eco

# Count what the router and the antenna check left
set antennas [check_antennas -report_file $reports/5_3_antenna.rpt]
set markers 0
if { [llength $touched] > 0 } {
  set markers [llength [regexp -all -inline -line {^violation type:} \
    [read_report $reports/5_3_eco_drc.rpt]]]
}
puts "Router DRC markers: $markers, antenna violations: $antennas"
save_stage 5_3_eco

# Time the result at both corners
if { [llength $touched] > 0 } {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/5_3_eco.spef
  read_spef $results/5_3_eco.spef
} else {
  file copy -force $results/5_2_route.spef $results/5_3_eco.spef
}
report_back_stage 5_3_eco
set channel [open $reports/5_3_eco.summary a]
puts $channel "touched_nets [llength $touched]"
puts $channel "router_drc_markers $markers"
puts $channel "antenna_violations $antennas"
close $channel
if { $markers > 0 || $antennas > 0 } {
  error "$markers router DRC markers and $antennas antenna violations remain"
}
