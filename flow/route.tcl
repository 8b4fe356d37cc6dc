# Routing

source [file dirname [info script]]/back.tcl

proc route_layer_adjustments {} {
  global route_layer_adjustments
  dict for { layer adjustment } $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Keep wires off the strip between each bank's M4 pins and its obstruction
# A via onto a pin from an M5 track in that strip reaches, with its M4
# enclosure, the bank's own supply stripes, and so does a patch of M4 that
# the router adds to a short pin wire. That happens on banks whose pins no
# M5 track crosses.
proc block_bank_pin_strips {} {
  global bank_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $bank_master]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m5 [[ord::get_db_tech] findLayer M5]

  # Find the pin column and the obstruction's edge in the bank's own frame
  set pins_x 0
  set pins_y0 [$master getHeight]
  set pins_y1 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $m4 } {
          set pins_x [expr {max($pins_x, [$box xMax])}]
          set pins_y0 [expr {min($pins_y0, [$box yMin])}]
          set pins_y1 [expr {max($pins_y1, [$box yMax])}]
        }
      }
    }
  }
  set obstruction_x [$master getWidth]
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] eq $m4 } {
      set obstruction_x [expr {min($obstruction_x, [$box xMin])}]
    }
  }

  # Reach a via's size past the first and last pins
  set reach [expr {2 * [$m5 getPitch]}]
  set pins_y0 [expr {$pins_y0 - $reach}]
  set pins_y1 [expr {$pins_y1 + $reach}]

  set count 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $master } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] in {R0 MX} } {
      set x0 [expr {[$box xMin] + $pins_x}]
      set x1 [expr {[$box xMin] + $obstruction_x}]
    } else {
      set x0 [expr {[$box xMax] - $obstruction_x}]
      set x1 [expr {[$box xMax] - $pins_x}]
    }
    foreach layer [list $m4 $m5] {
      odb::dbObstruction_create $block $layer $x0 [expr {[$box yMin] + $pins_y0}] \
        $x1 [expr {[$box yMin] + $pins_y1}]
    }
    incr count
  }
  puts "Blocked M4 and M5 beside the pins of $count banks"
}

switch $::env(FLOW_STEP) {
  global {
    load_back_stage 4_1_cts
    block_bank_pin_strips
    route_layer_adjustments
    global_route -congestion_iterations $congestion_iterations \
      -congestion_report_file $reports/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_back_stage 5_0_global

    # Repair what the routes cost, and route the changed nets again
    global_route -start_incremental
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design
    read_constraints_behind_tree
    estimate_parasitics -global_routing
    repair_and_legalize
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

    estimate_parasitics -global_routing
    set antennas [check_antennas -report_file $reports/5_1_antenna.rpt]
    puts "Antenna violations after global route: $antennas"
    flow_hook global_route
    report_back_stage 5_1_global
    save_stage 5_1_global
  }
  detail {
    load_back_stage 5_1_global

    # Fill the rows first, so that the routes keep clear of the decap cells' metal
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    detailed_route -output_drc $reports/5_2_route_drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer $route_top_layer \
      -droute_end_iter $route_end_iteration -verbose 1
    flow_hook detail_route

    # Count what the router and the antenna check left
    set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
    set markers [llength [regexp -all -inline -line {^violation type:} \
      [read_report $reports/5_2_route_drc.rpt]]]
    puts "Router DRC markers: $markers, antenna violations: $antennas"

    # Save before extraction, which drops the router's patches
    save_stage 5_2_route

    # Time the extracted routes at both corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/5_2_route.spef
    read_spef $results/5_2_route.spef
    report_back_stage 5_2_route
    set channel [open $reports/5_2_route.summary a]
    puts $channel "router_drc_markers $markers"
    puts $channel "antenna_violations $antennas"
    close $channel
    if { $markers > 0 || $antennas > 0 } {
      error "$markers router DRC markers and $antennas antenna violations remain"
    }
  }
}
