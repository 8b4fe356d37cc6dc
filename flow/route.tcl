# Routing

source [file dirname [info script]]/back.tcl

proc route_layer_adjustments {} {
  global route_layer_adjustments
  dict for { layer adjustment } $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

switch $::env(FLOW_STEP) {
  global {
    load_back_stage 4_1_cts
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
