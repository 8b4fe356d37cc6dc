# Pin spreading over a new outline

# Move each pin of a released layout along its edge, in proportion between
# the corner keep-outs, onto a track of its layer. Pins keep their edge, layer,
# size and order, and pins of one layer stay two tracks apart, as release
# 1.0's pin placement left them.
proc spread_pins { pins old_die new_die } {
  global clock_port
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set corner [expr {2 * $dbu}]
  lassign [lmap value $old_die { expr {round($value * $dbu)} }] old_width old_height
  lassign [lmap value $new_die { expr {round($value * $dbu)} }] new_width new_height

  # Sort the pins by edge and by place along it
  set edges {west {} east {} south {} north {}}
  foreach pin $pins {
    lassign $pin name layer status x1 y1 x2 y2
    if { $x1 == 0 } {
      set edge west
    } elseif { $x2 == $old_width } {
      set edge east
    } elseif { $y1 == 0 } {
      set edge south
    } elseif { $y2 == $old_height } {
      set edge north
    } else {
      error "pin $name is on no edge of the old outline"
    }
    if { $edge in {west east} } {
      set place [expr {($y1 + $y2) / 2.0}]
    } else {
      set place [expr {($x1 + $x2) / 2.0}]
    }
    dict lappend edges $edge [list $place $pin]
  }

  set result {}
  dict for {edge entries} $edges {
    if { $edge in {west east} } {
      set old_length $old_height
      set new_length $new_height
      set axis Y
    } else {
      set old_length $old_width
      set new_length $new_width
      set axis X
    }
    set scale [expr {double($new_length - 2 * $corner) / ($old_length - 2 * $corner)}]
    set last_place -1
    set last_new -1
    set last_by_layer {}
    set moved 0
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry place pin
      lassign $pin name layer status x1 y1 x2 y2
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      lassign [$grid getGridPattern$axis 0] origin count step

      # Scale the place, and snap it to the layer's tracks
      set target [expr {$corner + ($place - $corner) * $scale}]
      if { $name eq $clock_port } {
        set target [expr {$new_length / 2.0}]
      }
      set new [expr {$origin + round(($target - $origin) / double($step)) * $step}]

      # Keep the order along the edge and two tracks between pins of a layer
      while { ($place > $last_place && $new <= $last_new)
              || ([dict exists $last_by_layer $layer] && $new - [dict get $last_by_layer $layer] < 2 * $step) } {
        incr new $step
      }
      set moved [expr {max($moved, abs($new - $target))}]
      set last_place $place
      set last_new $new
      dict set last_by_layer $layer $new

      # Draw the pin at its new place, same size, on the same edge
      if { $edge in {west east} } {
        set half [expr {($y2 - $y1) / 2}]
        set depth [expr {$x2 - $x1}]
        set y1 [expr {$new - $half}]
        set y2 [expr {$y1 + 2 * $half}]
        if { $edge eq "east" } {
          set x2 $new_width
          set x1 [expr {$new_width - $depth}]
        }
      } else {
        set half [expr {($x2 - $x1) / 2}]
        set depth [expr {$y2 - $y1}]
        set x1 [expr {$new - $half}]
        set x2 [expr {$x1 + 2 * $half}]
        if { $edge eq "north" } {
          set y2 $new_height
          set y1 [expr {$new_height - $depth}]
        }
      }
      if { $new - $half < $corner || $new + $half > $new_length - $corner } {
        error "pin $name falls into a corner keep-out of the $edge edge"
      }
      lappend result [list $name $layer $status $x1 $y1 $x2 $y2]
    }
    if { [llength $entries] } {
      puts [format "Spread %d pins over the %s edge, at most %.3f um off their scaled places" \
        [llength $entries] $edge [expr {double($moved) / $dbu}]]
    }
  }
  return $result
}
