# Final database and hand-off views

source [file dirname [info script]]/back.tcl

switch $::env(FLOW_STEP) {
  final {
    # Read the parasitics ahead of the constraints, so that the port budgets
    # count from the register of the hand-off constraints, the one nearest
    # the mean arrival of the routed tree
    define_corners_back
    read_db $results/5_3_eco.odb
    set_routing_layers -signal $signal_layers
    read_spef $results/5_3_eco.spef
    read_constraints_behind_tree
    report_back_stage 6_final
    flow_hook final

    # Database, DEF and netlist without the fill
    save_stage 6_final
    write_verilog -remove_cells $fill_cells $results/6_final.v

    # One set of extraction rules serves every corner, so one SPEF does too
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/6_final.spef
  }
  views {
    # Time the block at one corner alone, so that no view takes another
    # corner's delays, and from constraints without the port drivers, which
    # the parent design supplies
    set corner $::env(FLOW_VIEW_CORNER)
    set scene [string tolower $corner]
    if { $corner ne "SS" } {
      foreach lib [corner_libs $corner] {
        read_liberty $lib
      }
    }
    define_scene $scene -liberty [corner_libs $corner]

    set view_sdc_dir $results/views/constraints
    file delete -force $view_sdc_dir
    file mkdir $view_sdc_dir
    foreach file [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set text [regsub -all -line {^\s*set_driving_cell.*$} $text {}]
      set channel [open $view_sdc_dir/[file tail $file] w]
      puts -nonewline $channel $text
      close $channel
    }
    set ::env(FLOW_SDC) $view_sdc_dir/[file tail $::env(FLOW_SDC)]

    set ::clock_tree_built 1
    load_stage 6_final
    set_propagated_clock [all_clocks]
    read_spef $results/6_final.spef
    flow_hook views

    set view_lib $results/views/$::env(FLOW_TOP)_$corner.lib
    write_timing_model -scene $scene -library_name $::env(FLOW_TOP)_$corner \
      -cell_name $::env(FLOW_TOP) $view_lib

    # Give the view the corner's voltage and temperature in place of the
    # writer's defaults, taken from the kit's library of that corner
    set channel [open [lindex [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib] 0]]
    set kit_text [read $channel]
    close $channel
    set channel [open $view_lib]
    set text [read $channel]
    close $channel
    foreach key {nom_voltage nom_temperature} {
      regexp "$key : (\[^;\]+);" $kit_text -> value
      set text [regsub "$key : \[^;\]+;" $text "$key : $value;"]
    }
    set channel [open $view_lib w]
    puts -nonewline $channel $text
    close $channel
    if { $corner eq "SS" } {
      write_abstract_lef $results/views/$::env(FLOW_TOP).lef
    }
  }
}
