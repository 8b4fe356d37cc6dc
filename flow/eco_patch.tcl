# Functional ECO on the routed release database

source [file dirname [info script]]/back.tcl

set routed_list $results/eco_changed_nets.txt

# New gates and nets of the patch are named with this prefix
set eco_net_prefix eco_

# New flops take the clock, scan enable and chain place of the nearest of these
set eco_port_register_pattern {u_back.u_output.res_fields*}

proc write_lines { file lines } {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_lines { file } {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_of { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "ECO: net $name is not in the database"
  }
  return $net
}

proc connect_pin { block inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "ECO: [$inst getName] has no pin $pin"
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Bounding box of some cells, grown by a margin
proc area_of { insts margin } {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Routed nets that the ECO leaves alone, with their wires
proc held_wires { block changed } {
  set wires {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      lappend wires $net $wire
    }
  }
  return $wires
}

# Routed shapes of the nets that the ECO leaves alone, on some layers, in an area
proc held_shapes { block changed area layers } {
  lassign $area x0 y0 x1 y1
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach { net wire } [held_wires $block $changed] {
    set box [$wire getBBox]
    if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
      continue
    }
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        set layer [expr {$layer eq "M1" ? "V1" : ($layer eq "M2" ? "V2" : "other")}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer in $layers } {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc under_held_metal { inst shapes } {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if { $sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1 } {
      return 1
    }
  }
  return 0
}

# Place each new cell at the mean of the pins it connects, placed ones first,
# a few rounds over, so that cones settle between their registers
proc spread_new_cells { insts fixed_points } {
  for { set round 0 } { $round < 20 } { incr round } {
    foreach inst $insts {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if { $owner eq $inst || [[$owner getMaster] isBlock] } {
            continue
          }
          if { [$owner getPlacementStatus] ne "NONE" } {
            lappend points [inst_center $owner]
          }
        }
        foreach bterm [$net getBTerms] {
          if { [dict exists $fixed_points [$bterm getName]] } {
            lappend points [dict get $fixed_points [$bterm getName]]
          }
        }
      }
      if { [llength $points] == 0 } {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
      $inst setPlacementStatus PLACED
    }
  }
}

switch $::env(FLOW_STEP) {
  place {
    define_corners_back
    read_db $::env(ECO_RELEASE_DB)
    set_routing_layers -signal $signal_layers
    source $::env(ECO_PATCH)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Record the release cells and their places
    set release_places {}
    foreach inst [$block getInsts] {
      dict set release_places [$inst getName] \
        [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    set changed {}

    # Remove the tie cells of the outputs that the ECO drives
    set removed {}
    foreach output $eco_outputs {
      lassign $output port internal tie
      set inst [$block findInst $tie]
      if { $inst eq "NULL" } {
        error "ECO: tie cell $tie of $port is not in the database"
      }
      if { [llength [[[$inst findITerm L] getNet] getITerms]] != 1 } {
        error "ECO: tie cell $tie drives more than $port"
      }
      odb::dbInst_destroy $inst
      lappend removed $tie
      dict set changed $port 1
    }

    # Create the cones' nets and cells and connect them
    foreach name $eco_nets {
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    set new_insts {}
    foreach cell $eco_cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        error "ECO: no master $master_name"
      }
      lappend new_insts [odb::dbInst_create $block $master $name]
    }
    foreach connection $eco_connections {
      lassign $connection name pin net_name
      connect_pin $block [$block findInst $name] $pin [net_of $block $net_name]
      dict set changed $net_name 1
    }

    # Drive each output through a port buffer of the release's kind, placed
    # beside its pin as the release's port buffers are
    set buffer_master {}
    foreach inst [$block getInsts] {
      if { [string match output* [$inst getName]] } {
        dict incr buffer_master [[$inst getMaster] getName]
      }
    }
    set buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $buffer_master] 0]
    set fixed_points {}
    set port_buffers {}
    foreach output $eco_outputs {
      lassign $output port internal tie
      set bterm [$block findBTerm $port]
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set pin_point [list [$pin_box xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      dict set fixed_points $port $pin_point
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] eco_$internal]
      connect_pin $block $buffer A [net_of $block $internal]
      connect_pin $block $buffer Y [$bterm getNet]
      $buffer setLocation [expr {[lindex $pin_point 0] - 4 * $dbu}] [lindex $pin_point 1]
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      lappend port_buffers $buffer
    }

    # Clock, scan enable and chain position of the new flops from the
    # release's result port register nearest to the new port buffers
    set port_center {0 0}
    foreach buffer $port_buffers {
      set port_center [list [expr {[lindex $port_center 0] + [lindex [inst_center $buffer] 0]}] \
        [expr {[lindex $port_center 1] + [lindex [inst_center $buffer] 1]}]]
    }
    set port_center [list [expr {[lindex $port_center 0] / [llength $port_buffers]}] \
      [expr {[lindex $port_center 1] / [llength $port_buffers]}]]
    set candidates {}
    foreach inst [$block getInsts] {
      if { [string match $eco_port_register_pattern [$inst getName]] } {
        lappend candidates [list [distance [inst_center $inst] $port_center] $inst]
      }
    }
    set anchor NULL
    foreach candidate [lsort -integer -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set successor NULL
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          set successor $iterm
        }
      }
      # A link through a hold buffer would need the buffer moved too
      if { $successor ne "NULL" } {
        set anchor $inst
        break
      }
    }
    if { $anchor eq "NULL" } {
      error "ECO: no register matching $eco_port_register_pattern drives a scan input directly"
    }
    set clock_net [[$anchor findITerm CLK] getNet]
    set enable_net [[$anchor findITerm SE] getNet]
    set anchor_out [[$anchor findITerm QN] getNet]
    puts "ECO: new flops on clock net [$clock_net getName], scan enable [$enable_net getName],\
      in the chain after [$anchor getName], before [[$successor getInst] getName]"
    dict set changed [$clock_net getName] 1
    dict set changed [$enable_net getName] 1
    dict set changed [$anchor_out getName] 1

    # Place the cones before the flops' scan order is chosen
    set cone_insts {}
    foreach inst $new_insts {
      if { [lsearch -exact $port_buffers $inst] < 0 } {
        lappend cone_insts $inst
      }
    }
    foreach flop $eco_flops {
      set inst [$block findInst $flop]
      connect_pin $block $inst CLK $clock_net
      connect_pin $block $inst SE $enable_net
    }
    spread_new_cells $cone_insts $fixed_points

    # Join the chain: anchor, the new flops nearest first, successor
    if { [llength $eco_flops] % 2 != 0 } {
      error "ECO: an odd number of new flops would reverse the chain's polarity"
    }
    set remaining {}
    foreach flop $eco_flops {
      lappend remaining [$block findInst $flop]
    }
    set previous_net $anchor_out
    set point [inst_center $anchor]
    set order {}
    while { [llength $remaining] > 0 } {
      set best 0
      for { set index 1 } { $index < [llength $remaining] } { incr index } {
        if { [distance [inst_center [lindex $remaining $index]] $point] <
             [distance [inst_center [lindex $remaining $best]] $point] } {
          set best $index
        }
      }
      set inst [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      connect_pin $block $inst SI $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set point [inst_center $inst]
      lappend order [$inst getName]
    }
    connect_pin $block [$successor getInst] SI $previous_net
    puts "ECO: chain order [join $order { }]"

    # Place only the new cells, every release cell locked
    remove_fillers
    foreach inst [$block getInsts] {
      if { [dict exists $release_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    }
    # A new cell must not sit under the held wiring of M2 or its vias, which
    # would short its pins and obstructions or shut its pins in, so that
    # wiring near the new cells blocks placement for the while
    set area_box [area_of $new_insts [expr {20 * $dbu}]]
    set held_metal [held_shapes $block $changed $area_box {M2 V1 V2}]
    puts "ECO: [llength $held_metal] held shapes of M2, V1 and V2 near the new cells"
    set keepouts {}
    foreach shape $held_metal {
      lappend keepouts [odb::dbBlockage_create $block {*}$shape]
    }
    detailed_placement

    # Size the copied cones, which come unsized from synthesis. Every release
    # cell and held net is kept as it is.
    read_constraints_behind_tree
    estimate_parasitics -placement
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst $new_insts {
      unset_dont_touch [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [string match $eco_net_prefix* [$net getName]] } {
          unset_dont_touch [get_nets [$net getName]]
        }
      }
    }
    foreach inst [concat $port_buffers [lmap flop $eco_flops { $block findInst $flop }]] {
      set_dont_touch [get_cells [$inst getName]]
    }
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization \
      -skip_buffer_removal -skip_last_gasp {*}[flow_options eco_repair]
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    set new_insts {}
    foreach inst [$block getInsts] {
      if { ![dict exists $release_places [$inst getName]] } {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] } {
            dict set changed [$net getName] 1
          }
        }
      }
    }
    foreach name [dict keys $changed] {
      if { [$block findNet $name] eq "NULL" } {
        dict unset changed $name
      }
    }
    foreach inst [$block getInsts] {
      if { [dict exists $release_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement

    # Cells that repair grew or added and that still meet held wiring are
    # placed again with their place blocked
    for { set round 0 } { $round < 40 } { incr round } {
      set conflicts {}
      foreach inst $new_insts {
        if { [under_held_metal $inst $held_metal] } {
          lappend conflicts $inst
        }
      }
      if { [llength $conflicts] == 0 } {
        break
      }
      puts "ECO: round $round, [llength $conflicts] new cells under held wiring"
      foreach inst $new_insts {
        if { [lsearch -exact $conflicts $inst] < 0 } {
          $inst setPlacementStatus LOCKED
        } else {
          set box [$inst getBBox]
          lappend keepouts [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $inst setPlacementStatus PLACED
        }
      }
      detailed_placement
    }
    if { [llength $conflicts] > 0 } {
      error "ECO: [llength $conflicts] new cells remain under held wiring"
    }
    foreach keepout $keepouts {
      odb::dbBlockage_destroy $keepout
    }
    foreach inst $new_insts {
      $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $release_places $name] } {
        lassign [dict get $release_places $name] location orient status master
        if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
          error "ECO: release cell $name moved"
        }
        if { [[$inst getMaster] getName] ne $master } {
          error "ECO: release cell $name changed from $master to [[$inst getMaster] getName]"
        }
        $inst setPlacementStatus $status
      }
    }
    check_placement -verbose
    filler_placement $fill_cells
    global_connect

    # Changed nets lose their release wiring, to be routed anew
    foreach name [dict keys $changed] {
      set net [net_of $block $name]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    write_lines $routed_list [lsort [dict keys $changed]]
    write_lines $results/eco_removed_cells.txt $removed
    set added {}
    foreach inst $new_insts {
      lappend added "[$inst getName] [[$inst getMaster] getName] [inst_center $inst]"
    }
    write_lines $results/eco_added_cells.txt $added
    puts "ECO: [llength $new_insts] cells added, [llength $removed] removed,\
      [dict size $changed] nets to route"

    # Timing of the placed patch, with the routed nets' parasitics estimated
    estimate_parasitics -placement
    report_back_stage 7_1_place
    save_stage 7_1_place
  }
  route {
    # Scratch session from the DEF: every net that the ECO leaves alone is held
    # as special wiring, so that the router sees it as fixed metal and routes
    # only the changed nets
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $bank_lef
    read_def $results/7_1_place.def
    set block [ord::get_db_block]
    set changed {}
    foreach name [read_lines $routed_list] {
      dict set changed $name 1
    }
    set held 0
    set shapes 0
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set held_boxes {}
    foreach { net wire } [held_wires $block $changed] {
      set box [$wire getBBox]
      dict set held_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set special [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while { [$iterator next $shape] } {
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if { $via ne "NULL" } {
            odb::dbSBox_create $special $via $x $y NONE
          } else {
            odb::dbSBox_create $special [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
      $net setSpecial
      incr held
    }
    puts "ECO: $held nets held as special wiring, $shapes shapes"

    # A new cell can sit where held wiring shuts in one of its pins. The nets
    # whose held metal lies over such a pin are released and routed too.
    proc release_nets { block names } {
      upvar held_boxes held_boxes changed changed released released
      foreach name $names {
        set net [$block findNet $name]
        foreach special [$net getSWires] {
          odb::dbSWire_destroy $special
        }
        $net clearSpecial
        dict unset held_boxes $name
        dict set changed $name 1
        lappend released $name
      }
    }
    set_routing_layers -signal $signal_layers
    set released {}
    set attempt 0
    while { 1 } {
      foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
      global_route -verbose
      with_output_to_variable route_log {
        set failed [catch { detailed_route -output_drc $reports/7_2_route_drc.rpt \
          -bottom_routing_layer [lindex [split $signal_layers -] 0] \
          -top_routing_layer $route_top_layer \
          -droute_end_iter $route_end_iteration -verbose 1 } message]
      }
      puts $route_log
      incr attempt
      if { !$failed } {
        # Markers between a changed net and held wiring release that wiring too
        set blocking {}
        foreach { - name } [regexp -all -inline {net:(\S+)} [read_report $reports/7_2_route_drc.rpt]] {
          if { [dict exists $held_boxes $name] } {
            dict set blocking $name 1
          }
        }
        if { [dict size $blocking] == 0 || $attempt > 10 } {
          break
        }
        release_nets $block [dict keys $blocking]
        puts "ECO: router markers against held wiring; released [join [dict keys $blocking] { }]"
        continue
      }
      if { ![regexp {No access point for (\S+)/(\S+) } $route_log -> inst_name pin_name] || $attempt > 10 } {
        error $message
      }
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set pin_box [$iterm getBBox]
      set margin 100
      set x0 [expr {[$pin_box xMin] - $margin}]
      set y0 [expr {[$pin_box yMin] - $margin}]
      set x1 [expr {[$pin_box xMax] + $margin}]
      set y1 [expr {[$pin_box yMax] + $margin}]
      set blocking {}
      dict for { name box } $held_boxes {
        lassign $box bx0 by0 bx1 by1
        if { $bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1 } {
          continue
        }
        set net [$block findNet $name]
        foreach special [$net getSWires] {
          foreach sbox [$special getWires] {
            if { [$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1 } {
              continue
            }
            if { [$sbox isVia] } {
              set layer [[[$sbox getTechVia] getBottomLayer] getName]
            } else {
              set layer [[$sbox getTechLayer] getName]
            }
            if { $layer in {M1 M2} } {
              dict set blocking $name 1
            }
          }
        }
      }
      if { [dict size $blocking] == 0 } {
        error "ECO: no held net lies over $inst_name/$pin_name: $message"
      }
      release_nets $block [dict keys $blocking]
      puts "ECO: $inst_name/$pin_name shut in; released [join [dict keys $blocking] { }]"
    }
    write_lines $results/eco_routed_nets.txt [lsort [dict keys $changed]]
    write_lines $results/eco_released_nets.txt $released
    puts "ECO: [llength $released] held nets released to give pins access"
    set markers [llength [regexp -all -inline -line {^violation type:} \
      [read_report $reports/7_2_route_drc.rpt]]]
    puts "Router DRC markers: $markers"
    write_def $results/7_2_scratch.def
    if { $markers > 0 } {
      error "$markers router DRC markers remain in the changed nets"
    }
  }
  final {
    # The spliced DEF, read afresh, is the ECO's routed database
    define_corners_back
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $bank_lef
    read_def $results/7_3_spliced.def
    set_routing_layers -signal $signal_layers
    read_constraints_behind_tree
    set antennas [check_antennas -report_file $reports/7_3_antenna.rpt]
    puts "Antenna violations: $antennas"
    write_db $results/5_3_eco.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/5_3_eco.spef
    read_spef $results/5_3_eco.spef
    report_back_stage 7_3_spliced
    if { $antennas > 0 } {
      error "$antennas antenna violations"
    }
  }
}
