# Flow settings

# Kit
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

proc kit_libs { corner } {
  global lib_dir flavours flavour_names
  set libs {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $libs
}

set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Bank macro
set bank_master fakeregfile_128x64
set bank_lef $platform_dir/lef/$bank_master.lef
set bank_lib $lib_dir/$bank_master.lib

# Wire resistance that the kit leaves out above M7, from its extraction rules
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Synthesis and repair
# Every flop must be a DFFHQN, which has a scan twin of the same polarity.
# The small xp cells stay barred, as in the kit's own flow, to ease routing.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}
# Placement may use SLVT cells and then trades those with the most slack for
# their LVT twins down to this share of the cells. Later stages add none, so
# the share stays within the specification's 28%.
set slvt_cells {*_ASAP7_75t_SL}
set slvt_share_target 26.0
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
# The cells grow by the port buffers, repair and taps between synthesis and
# the placed design, which is what the starting utilization counts.
set target_utilization 53.0
# Core width and height in microns, frozen at RTL freeze from the netlist of
# that commit at 53% and 2.2:1 (specification, section Size and floorplan)
set frozen_core {197.856 88.560}
set aspect_ratio 2.2
set cell_growth 1.06
set site_width 0.054
# Core heights go in steps of eight rows, so that both bank rows sit flush
# with the core edges with their M4 pins on track.
set core_height_step 2.16
set core_margin_y 2.16
set core_margin_x_least 2.0
set core_margin_x_step 0.108
set bank_channel 10.0
set bank_pair_gap 2.16
set bank_halo {1.08 1.08}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set clock_port core_clk
set west_ports {luma_* prev_* core_rst_n}
set east_ports {res_*}
set south_ports {scan_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set signal_layers M2-M7

# Power grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose
# straps are the block's supply pins. Sizes are in microns.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set mesh_m8 {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set mesh_m9 {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set bank_strap_m5 {width 0.12 spacing 0.6 pitch 1.8 offset 0.6}
# M6 and M8 both run east-west, so short M7 straps join them. The default
# via arrays on V6 and V8 break the kit's spacing rules.
set strap_m7 {width 0.544 spacing 0.512 pitch 10.8 offset 4.4}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
# Every DFFHQN becomes the SDFH of the same size and flavour, which also
# drives QN, so the polarity of each register stays as synthesized.
set scan_chains 10
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_pattern {^SDFHx\d_ASAP7_75t_\w+$}
# Synchroniser first stages, found by their D input, stay plain flops outside
# the chains: a chain would give their output a second reader, which the
# crossing rules of sign-off and of the equivalence check refuse.
set async_ports {core_rst_n}

# Placement
set place_density 0.62
set port_buffer_cell BUFx4_ASAP7_75t_L
