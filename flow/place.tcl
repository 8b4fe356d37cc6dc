# Placement

source [file dirname [info script]]/setup.tcl

switch $::env(FLOW_STEP) {
  global {
    load_stage 2_3_scan

    # Spread the cells for wire length alone, which the chains are stitched by
    global_placement -density $place_density

    # Move the stream pins next to their cells, unless they are copied
    if { ![info exists pin_table] } {
      place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
    }

    flow_hook global
    save_stage 3_1_global
  }
  repair {
    load_stage 3_2_stitch
    estimate_parasitics -placement

    # Buffer every port
    buffer_ports -buffer_cell $port_buffer_cell

    # Repair slew, load and fanout, the scan enable too, with SLVT cells at hand
    # The functional constraints hold scan_en at 0, which would leave its net unbuffered.
    unset_case_analysis [get_ports $scan_enable_port]
    allow_slvt
    repair_design
    read_constraints

    flow_hook repair
    save_stage 3_3_repair
  }
  timing {
    load_stage 3_3_repair
    allow_slvt

    # Place again by timing, from the present places so that the chains stay short
    global_placement -timing_driven -incremental -density $place_density
    estimate_parasitics -placement
    repair_design

    flow_hook timing
    save_stage 3_4_timing
  }
  detail {
    load_stage 3_4_timing
    detailed_placement

    # Bring the SLVT share down, and repair what that costs with other cells
    estimate_parasitics -placement
    limit_slvt_share $slvt_share_target
    if { [info exists slvt_in_repair] } {
      # Repair with SLVT cells at hand, which costs no area, then give back
      # those with most slack down to the share. A second repair without
      # them would swap the critical ones out again.
      allow_slvt
      repair_timing -setup
      limit_slvt_share $slvt_share_target
      set_dont_use $slvt_cells
    } else {
      repair_timing -setup
    }
    detailed_placement
    check_placement -verbose

    # Report and check the placed design
    estimate_parasitics -placement
    report_placement 3_5_detail
    check_supplies
    check_constraints

    flow_hook detail
    write_verilog $results/3_5_detail.v
    save_stage 3_5_detail
  }
}
