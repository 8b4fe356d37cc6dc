# Placement

source [file dirname [info script]]/setup.tcl

# Free the SLVT cells for repair, leaving the other bars in place
proc allow_slvt {} {
  global dont_use slvt_cells
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
}

# Swap the SLVT cells with the most slack for their LVT twins until at most
# the given share of the cells is SLVT
proc limit_slvt_share { target } {
  set cells {}
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] || [string match TAPCELL* $master] } {
      continue
    }
    lappend cells $inst
    if { [string match *_ASAP7_75t_SL $master] } {
      set slack 1e30
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
      lappend slvt [list $slack $inst]
    }
  }
  set excess [expr {[llength $slvt] - int(floor($target / 100.0 * [llength $cells]))}]
  puts [format "SLVT cells %d of %d (%.1f%%), %d to swap" [llength $slvt] [llength $cells] \
    [expr {100.0 * [llength $slvt] / [llength $cells]}] [expr {max($excess, 0)}]]
  set db [ord::get_db]
  foreach entry [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set twin [regsub {_SL$} [[$inst getMaster] getName] _L]
    $inst swapMaster [$db findMaster $twin]
  }
}

switch $::env(FLOW_STEP) {
  global {
    load_stage 2_3_scan

    # Spread the cells for wire length alone, which the chains are stitched by
    global_placement -density $place_density

    # Move the stream pins next to their cells
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
      -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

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
    repair_timing -setup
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
