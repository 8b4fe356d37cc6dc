# Scan flops and chains

source [file dirname [info script]]/setup.tcl

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Find the flops whose D input comes straight from an asynchronous port
proc first_stages {} {
  global async_ports
  set block [ord::get_db_block]
  set stages {}
  foreach port $async_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" } {
        lappend stages [$iterm getInst]
      }
    }
  }
  return $stages
}

proc swap_scan_flops {} {
  global scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $scan_enable_port]
  set count 0
  set starters [first_stages]
  foreach inst [$block getInsts] {
    if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix] } {
      continue
    }
    if { $inst in $starters } {
      puts "Keeping [$inst getName] out of the chains"
      continue
    }
    set twin [$db findMaster SDFHx${size}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for { pin net } $nets {
      if { $net ne "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  global_connect
  puts "Swapped $count flops for scan flops"
}

# Remove a net that only a tie cell drives now
proc drop_tie_net { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
  }
  if { [$net getITermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_scan_chains {} {
  global scan_chains scan_flop_pattern scan_in_port scan_out_port pin_layers_vertical
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the scan flops from west to east
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp $scan_flop_pattern [[$inst getMaster] getName]] } {
      lappend flops [list {*}[center $inst] $inst]
    }
  }
  set flops [lsort -real -index 0 $flops]
  set total [llength $flops]

  # Cut them into slices of equal count, one chain each
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set slice [lrange $flops $first $last]

    # Run north along the west half of the slice and back south along the east half
    set half [expr {[llength $slice] / 2}]
    set order [concat [lsort -real -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 1 [lrange $slice $half end]]]
    set insts [lmap entry $order { lindex $entry 2 }]

    # Join scan input, flops and scan output
    set source [port_net "$scan_in_port\[$chain\]"]
    foreach flop $insts {
      [$flop findITerm SI] connect $source
      set source [output_net $flop QN]
    }
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$out_term getNet]
    $out_term disconnect
    if { $tied ne "NULL" && [$tied getBTermCount] == 0 } {
      drop_tie_net $tied
    }
    $out_term connect $source

    # Move the chain's pins to its ends on the south edge, unless they are copied
    if { [info exists ::pin_table] } {
      puts "Chain $chain: [llength $insts] flops from [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
      continue
    }
    set layer [lindex $pin_layers_vertical 0]
    set start_x [expr {double([lindex [center [lindex $insts 0]] 0]) / $dbu}]
    set end_x [expr {double([lindex [center [lindex $insts end]] 0]) / $dbu}]
    place_pin -pin_name "$scan_in_port\[$chain\]" -layer $layer -location [list $start_x 0] \
      -force_to_die_boundary
    place_pin -pin_name "$scan_out_port\[$chain\]" -layer $layer -location [list $end_x 0] \
      -force_to_die_boundary
    puts "Chain $chain: [llength $insts] flops from [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
  }
}

switch $::env(FLOW_STEP) {
  swap {
    load_stage 2_2_pdn
    swap_scan_flops
    flow_hook scan
    save_stage 2_3_scan
  }
  stitch {
    load_stage 3_1_global
    stitch_scan_chains
    flow_hook stitch
    save_stage 3_2_stitch
  }
}
