# Back-end settings

# Corners
# Setup and hold are repaired at both ends of the kit, each with its own
# libraries. The bank has one view, which serves both.
set corner_names {ss SS ff FF}
set corner_lib_groups {
  AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz
}

# Clock tree
# The kit's clock wire estimate is about two and a half times the resistance
# of M5, on which the trunks run, so the tree is planned with M5's values.
set clock_layers M4-M7
set clock_estimate_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_sink_cluster_size 24
set cts_sink_cluster_diameter 40
set bank_clock_pins {rclk wclk}
set bank_gate_cell ICGx4_ASAP7_75t_L
set bank_gate_lift 3

# Scan chains after the tree
# Clock arrivals at FF are grouped in steps of this many ps when the chains
# are ordered. A link within one step keeps hold with the flop's clock to
# output of about 30 ps.
set scan_order_step 5

# Repair after the tree
# The banks need 50 ps of hold on every input, which hold repair meets
# with delay cells in front of them. The repair's own hold slack already
# allows for switching neighbours and reads about 5 ps worse at FF than
# sign-off, and with any margin at or above zero the repair pads every
# endpoint that meets hold narrowly in that view, about 1,000 more cells.
# A margin just under zero leaves that padding out.
set setup_margin 5
set hold_margin -0.5
set hold_buffer_percent 30
# Hold repair may use the kit's delay cells, which the earlier stages bar
# with the other small cells. One of them holds as much as several buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair_utilization 75

# Global route
# Lower layers lose more capacity, since the cells' pins and the rails
# already crowd them.
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 100

# Detailed route
set route_end_iteration 64
set route_top_layer M7

# Fill
# The filler of each row must be of the flavour of its neighbours' implant,
# so every flavour's fill cells are offered.
set fill_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

