# Power grid

source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan

proc strap { grid layer values } {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
    -offset [dict get $values offset]
}

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Bank grid: M5 straps across the bank's M4 supply stripes
define_pdn_grid -name banks -voltage_domains Core -macro -cells $bank_master \
  -halo [concat $bank_halo $bank_halo] -grid_over_boundary
strap banks M5 $bank_strap_m5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

flow_hook pdn
save_stage 2_2_pdn
