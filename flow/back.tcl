# Back-end session

source [file dirname [info script]]/setup.tcl
if { [info exists ::env(FLOW_SETTINGS_BACK)] } {
  source $::env(FLOW_SETTINGS_BACK)
} else {
  source [file dirname [info script]]/settings_back.tcl
}

if { [info commands flow_options] eq "" } {
  proc flow_options { step } { return {} }
}

proc corner_libs { corner } {
  global lib_dir flavours flavour_names corner_lib_groups bank_lib
  set libs {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    dict for { group ending } $corner_lib_groups {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$ending
    }
  }
  lappend libs $bank_lib
  return $libs
}

# Add the fast corner beside the slow one that the setup has read
proc define_corners_back {} {
  global corner_names
  dict for { scene corner } $corner_names {
    if { $corner ne "SS" } {
      foreach lib [corner_libs $corner] {
        read_liberty $lib
      }
    }
  }
  dict for { scene corner } $corner_names {
    define_scene $scene -liberty [corner_libs $corner]
  }
}

proc clock_wire_rc {} {
  global signal_layers clock_layers clock_estimate_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_estimate_layer
}

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
proc read_constraints_behind_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  clock_wire_rc
}

# Repair setup, then hold at both corners, and legalize what repair added
proc repair_and_legalize {} {
  global setup_margin repair_utilization hold_delay_cells hold_margin hold_buffer_percent
  global slvt_share_back slvt_cells

  # A grade may repair setup with SLVT cells, and gives back those with most
  # slack down to its share afterwards
  if { [info exists slvt_share_back] } {
    allow_slvt
  }
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
  if { [info exists slvt_share_back] } {
    limit_slvt_share $slvt_share_back
    set_dont_use $slvt_cells
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_utilization
  detailed_placement
  check_placement -verbose
}

proc load_back_stage { name { tree 1 } } {
  define_corners_back
  if { $tree } {
    set ::clock_tree_built 1
  }
  load_stage $name
  if { $tree } {
    set_propagated_clock [all_clocks]
  }
  clock_wire_rc
}

proc count_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] ||
         [string match DECAP* [$master getName]] } {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cells $area $fill]
}

# Write the stage's figures at both corners, its worst paths and its limits
proc report_back_stage { stage } {
  global reports corner_names
  lassign [count_cells] cells area fill
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $reports/$stage.summary w]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "fill_cells %d" $fill]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  dict for { scene corner } $corner_names {
    puts $channel [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $channel [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $channel [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
    puts $channel [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  close $channel

  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/$stage.hold.rpt
  report_checks -path_delay max -group_path_count 50 -format end > $reports/$stage.endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  report_clock_skew > $reports/$stage.skew.rpt
  report_clock_skew -hold >> $reports/$stage.skew.rpt
  report_clock_latency > $reports/$stage.latency.rpt
  puts [read_report $reports/$stage.summary]
  puts [read_report $reports/$stage.skew.rpt]
}
