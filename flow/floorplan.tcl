# Floorplan

source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap { value step } {
  return [expr {round($value / $step) * $step}]
}

# Measure the cells and the banks
set cell_area 0.0
set bank_area 0.0
set scan_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend banks $inst
    set bank_area [expr {$bank_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if { [regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix] } {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set banks [lmap name [lsort -dictionary [lmap bank $banks { $bank getName }]] { $block findInst $name }]
puts [format "Cells %.1f um2, scan flops add %.1f um2, %d banks %.1f um2" \
  $cell_area $scan_area [llength $banks] $bank_area]

# Size the core for the starting utilization
set placed_area [expr {($cell_area + $scan_area) * $cell_growth}]
set core_area [expr {($placed_area + $bank_area) / ($target_utilization / 100.0)}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $core_height_step]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
if { [llength $frozen_core] == 2 } {
  lassign $frozen_core core_width core_height
  puts [format "Core frozen at %.3f x %.3f um, against %.0f um2 sized from the netlist" \
    $core_width $core_height $core_area]
}
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_margin_x [snap [expr {($aspect_ratio * $die_height - $core_width) / 2}] $core_margin_x_step]
if { $core_margin_x < $core_margin_x_least } {
  error "core is too wide for the outline: margin $core_margin_x um"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Place the banks in two rows of face-to-face pairs
# The west bank of a pair is mirrored so that its pins face the channel. With
# an odd count a row, the last bank stands at the row's west or east end, its
# pin column facing a channel of its own next to the pairs.
set bank_master_db [$db findMaster $bank_master]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set channel [snap $bank_channel $site_width]
set pair_gap [snap $bank_pair_gap $site_width]
set row_count [expr {[llength $banks] / 2}]
set orients {}
set spaces {}
for {set pair 0} {$pair < $row_count / 2} {incr pair} {
  lappend orients MY R0
  lappend spaces [expr {$pair == 0 ? 0 : $pair_gap}] $channel
}
if { $row_count % 2 } {
  if { $bank_single_side eq "west" } {
    set orients [linsert $orients 0 MY]
    set spaces [lreplace $spaces 0 0 $channel]
    set spaces [linsert $spaces 0 0]
  } else {
    lappend orients R0
    lappend spaces $channel
  }
}
set offsets {}
foreach space $spaces {
  if { [llength $offsets] == 0 } {
    lappend offsets 0
    continue
  }
  set last [lindex $offsets end]
  lappend offsets [expr {ceil(($last + $bank_width + $space) / $site_width - 1e-6) * $site_width}]
}
set group_width [expr {[lindex $offsets end] + $bank_width}]
set group_lx [expr {$core_lx + [snap [expr {($core_width - $group_width) / 2}] $site_width]}]
set row_ys [list $core_ly [expr {$core_uy - $bank_height}]]
set index 0
foreach y $row_ys {
  foreach offset $offsets orient $orients {
    set bank [lindex $banks $index]
    set x [expr {$group_lx + $offset}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    incr index
  }
}

# Put every bank's pin column midway between two M5 tracks
# The banks' M4 pins are 24 nm wide, and the bank's supply stripes on M4 end
# 24 nm behind them. A via dropped onto a pin from an M5 track that crosses it
# reaches past the pin's inner edge, close enough to those stripes to break the
# spacing rules, so no M5 track may cross a pin. Midway between two tracks, the
# nearest track on the channel side lies 12 nm beyond the pin's outer edge,
# and the router joins each pin by a short M4 stub outward. Each bank moves
# east or west by at most half a track pitch, so the channels and the gaps
# between backs change by less than one site.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_pitch
foreach bank $banks {
  set pin_x {}
  foreach iterm [$bank getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      set box [$iterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set pin_x [lsort -unique $pin_x]
  if { [llength $pin_x] != 1 } {
    error "[$bank getName] has its pins at more than one x: $pin_x"
  }
  set shift [expr {($track_origin + $track_pitch / 2 - $pin_x) % $track_pitch}]
  if { $shift > $track_pitch / 2 } {
    set shift [expr {$shift - $track_pitch}]
  }
  set box [$bank getBBox]
  set x [expr {double([$box xMin] + $shift) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  $bank setPlacementStatus PLACED
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [$bank getOrient] -exact
  $bank setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s, moved %+d nm, pins centred at %.3f" \
    [$bank getName] $x $y [$bank getOrient] [expr {$shift * 1000 / $dbu}] [expr {double($pin_x + $shift) / $dbu}]]
}

# Keep M5 off the track just inside each bank's pin column
# A net that runs along a bank's edge on that track drops its via onto a pin
# from the inside, and the via's M4 then reaches the bank's supply stripes.
# With that track blocked, every pin is joined from the channel side.
if { [info exists bank_inner_track_blocked] && $bank_inner_track_blocked } {
  set m5 [[ord::get_db_tech] findLayer M5]
  set half_width [expr {[$m5 getWidth] / 2}]
  foreach bank $banks {
    set box [$bank getBBox]
    set iterm [lindex [lmap iterm [$bank getITerms] {
      expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }] 0]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set inward [expr {([$box xMin] + [$box xMax]) / 2 > $pin_x ? 1 : -1}]
    set track_x [expr {$pin_x + $inward * $track_pitch / 2}]
    odb::dbObstruction_create $block $m5 [expr {$track_x - $half_width}] [$box yMin] \
      [expr {$track_x + $half_width}] [$box yMax]
    puts [format "%s: M5 track at %.3f blocked" [$bank getName] [expr {double($track_x) / $dbu}]]
  }
}

# Place the clock in the middle of the west edge
set die_mid_y [expr {$die_height / 2}]
place_pin -pin_name $clock_port -layer [lindex $pin_layers_horizontal 0] \
  -location [list 0 $die_mid_y] -force_to_die_boundary

# Spread the scan pins along the south edge
# Chain stitching moves them later to the ends of their chains.
set south_names [lsort -dictionary [lmap port [get_ports $south_ports] { get_property $port name }]]
set step [expr {$core_width / ([llength $south_names] + 1)}]
set x [expr {$core_lx + $step}]
foreach name $south_names {
  place_pin -pin_name $name -layer [lindex $pin_layers_vertical 0] \
    -location [list $x 0] -force_to_die_boundary -placed_status
  set x [expr {$x + $step}]
}

# Place the stream pins on their edges
set west_names [lmap port [get_ports $west_ports] { get_property $port name }]
set east_names [lmap port [get_ports $east_ports] { get_property $port name }]
set_io_pin_constraint -pin_names $west_names -region left:*
set_io_pin_constraint -pin_names $east_names -region right:*
set_io_pin_constraint -pin_names $south_names -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Copy every signal pin from a released layout, for a grade that takes its slot
if { [info exists pin_table] } {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set channel [open $pin_table]
  set copied 0
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    lappend pins $line
  }
  close $channel
  if { [info exists pin_spread_from] } {
    source [file dirname [info script]]/spread_pins.tcl
    set pins [spread_pins $pins $pin_spread_from [list $die_width $die_height]]
  }
  foreach line $pins {
    lassign $line name layer status x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "pin $name of $pin_table is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    # The database calls the DEF's FIXED status FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  puts "Copied $copied pins from $pin_table"
}

# Cut the rows around the banks and add the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1]

flow_hook floorplan
save_stage 2_1_floorplan
