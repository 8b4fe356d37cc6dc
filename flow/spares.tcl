# Spare islands

# Sites from the placement row at height y that take a run of cells of the
# given width, nearest to x, clear of fixed cells
proc spare_run { y x width fixed } {
  set block [ord::get_db_block]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y } {
      lappend segments [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
    }
  }
  for { set shift 0 } { $shift < 400 } { incr shift } {
    foreach sign {1 -1} {
      foreach segment $segments {
        lassign $segment left right spacing orient top
        set start [expr {$left + round(($x - $width / 2.0 - $left) / $spacing) * $spacing + $sign * $shift * $spacing}]
        set end [expr {$start + $width}]
        if { $start < $left || $end > $right } {
          continue
        }
        set clear 1
        foreach box $fixed {
          lassign $box fx0 fy0 fx1 fy1
          if { $start < $fx1 && $end > $fx0 && $y < $fy1 && $top > $fy0 } {
            set clear 0
            break
          }
        }
        if { $clear } {
          return [list $start $orient]
        }
      }
    }
  }
  error "no room for a spare island row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

proc place_spare_islands {} {
  global spare_grid spare_rows clock_port scan_enable_port reports
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $spare_grid columns rows
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]

  # Collect the fixed cells and the row heights
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set heights [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]

  set clock [[$block findBTerm $clock_port] getNet]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set report [open $reports/spares.rpt w]
  puts $report "island  centre_x_um  centre_y_um  cells"
  set count 0
  set area 0.0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set island spare_${row}_${column}
      set x [expr {[$core xMin] + $pitch_x * ($column + 0.5)}]
      set y [expr {[$core yMin] + $pitch_y * ($row + 0.5)}]

      # Find the placement row under the centre
      set base 0
      while { $base + 1 < [llength $heights] && [lindex $heights [expr {$base + 1}]] <= $y } {
        incr base
      }
      set base [expr {max(1, min($base, [llength $heights] - 2))}]

      # Create the island's tie nets
      set ties [dict create \
        high [odb::dbNet_create $block ${island}_high] \
        low [odb::dbNet_create $block ${island}_low]]

      set cells 0
      foreach line $spare_rows offset {-1 0 1} {
        set height [lindex $heights [expr {$base + $offset}]]
        set width 0
        foreach { suffix master_name tie } $line {
          incr width [[$db findMaster $master_name] getWidth]
        }
        lassign [spare_run $height $x $width $fixed] left orient
        foreach { suffix master_name tie } $line {
          set master [$db findMaster $master_name]
          set inst [odb::dbInst_create $block $master ${island}_$suffix]
          $inst setOrient $orient
          $inst setLocation $left $height
          $inst setPlacementStatus FIRM
          incr left [$master getWidth]
          lappend fixed [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
          set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          incr cells

          # Tie the inputs; a flop joins the free clock and the scan enable
          switch -glob $master_name {
            TIEHI* { [$inst findITerm H] connect [dict get $ties high] }
            TIELO* { [$inst findITerm L] connect [dict get $ties low] }
            SDFH* {
              [$inst findITerm CLK] connect $clock
              [$inst findITerm SE] connect $enable
              [$inst findITerm D] connect [dict get $ties low]
            }
            default {
              foreach mterm [$master getMTerms] {
                if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
                  [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
                }
              }
              $inst setDoNotTouch 1
            }
          }
          if { [string match TIE* $master_name] } {
            $inst setDoNotTouch 1
          }
        }
      }
      puts $report [format "%-8s %11.3f  %11.3f  %5d" $island [expr {$x / $dbu}] [expr {$y / $dbu}] $cells]
      incr count
    }
  }
  global_connect
  puts $report [format "islands %d, cells %d, area %.2f um2, pitch %.3f x %.3f um" \
    $count [expr {$count * $cells}] $area [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
  close $report
  puts [format "Placed %d spare islands of %d cells, %.2f um2, pitch %.3f x %.3f um" \
    $count $cells $area [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
}

# One access point on each spare gate's output: the M2 track nearest the
# middle of the output's tallest M1 bar, where no base wire may pass
proc spare_output_points {} {
  global spare_output_layer
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $spare_output_layer]]
  set tracks [$grid getGridY]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match spare_* [$inst getName]] || [regexp {^(SDFH|TIE)} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] eq "MX"}]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT" } {
        continue
      }
      set bar {}
      set tallest 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if { [$shape yMax] - [$shape yMin] > $tallest } {
            set tallest [expr {[$shape yMax] - [$shape yMin]}]
            set bar [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      lassign $bar x0 y0 x1 y1
      if { $flipped } {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
      }
      set x0 [expr {[$box xMin] + $x0}]
      set x1 [expr {[$box xMin] + $x1}]
      set y0 [expr {[$box yMin] + $y0}]
      set y1 [expr {[$box yMin] + $y1}]
      set middle [expr {($y0 + $y1) / 2}]
      set nearest {}
      foreach track $tracks {
        if { $track > $y0 && $track < $y1 && ($nearest eq "" || abs($track - $middle) < abs($nearest - $middle)) } {
          set nearest $track
        }
      }
      if { $nearest eq "" } {
        error "no $spare_output_layer track crosses [$inst getName]/[$mterm getName]"
      }
      lappend points [list [$inst getName] [$mterm getName] $x0 $x1 $nearest]
    }
  }
  return $points
}

proc block_spare_outputs {} {
  global spare_output_layer
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $spare_output_layer]
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] eq $layer } {
      error "a blockage on $spare_output_layer is already in place"
    }
  }
  # Cover exactly the landing of a VIA12 on the bar, 0.028 x 0.018 um, so
  # that the router keeps every rule of a real landing from it. A wider
  # blockage bars the neighbouring inputs' own vias, and one that leaves the
  # landing's corners open lets wires in within the corner rule.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.014 * $dbu)}]
  set half [expr {round(0.009 * $dbu)}]
  set count 0
  foreach point [spare_output_points] {
    lassign $point inst pin x0 x1 y
    set middle [expr {($x0 + $x1) / 2}]
    odb::dbObstruction_create $block $layer [expr {$middle - $reach}] [expr {$y - $half}] \
      [expr {$middle + $reach}] [expr {$y + $half}]
    incr count
  }
  puts "Blocked $spare_output_layer at $count access points of spare outputs"
}

proc unblock_spare_outputs {} {
  global spare_output_layer
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $spare_output_layer]
  set count 0
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] eq $layer } {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "Lifted $count blockages on $spare_output_layer"
}

# Spare flops' clock pins, taken off the clock for the tree builder
proc spare_clocks_off {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm CLK]
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      lappend pins $iterm
    }
  }
  puts "Took [llength $pins] spare flop clock pins off the tree"
  return $pins
}

# Leaf nets of the tree's ungated branches, with the place of their buffer
proc ungated_leaves {} {
  global clock_port
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [string match SDFH* $master] || [string match DFF* $master] } {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if { $sinks > 0 && $driver ne "NULL" } {
      set box [[$driver getInst] getBBox]
      lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }
  return $leaves
}

# Hang each spare flop on the nearest ungated leaf of the built tree
proc hang_spare_clocks { pins } {
  set leaves [ungated_leaves]
  if { [llength $leaves] == 0 } {
    error "the tree has no ungated leaf"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $net]
      }
    }
    $iterm connect [lindex $best 1]
    set longest [expr {max($longest, [lindex $best 0])}]
  }
  puts [format "Hung %d spare flops on ungated leaves, at most %.1f um from the leaf buffer" \
    [llength $pins] [expr {double($longest) / $dbu}]]
}
