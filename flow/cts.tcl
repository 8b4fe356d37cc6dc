# Clock tree and timing repair

source [file dirname [info script]]/back.tcl
load_back_stage 3_5_detail 0

# Take the banks' clock pins off their nets
# The tree builder would give the banks a macro tree of their own, clocked
# well before the registers, and pay for that in hold cells. Off the tree,
# each bank hangs on its clock gate's net, a leaf of the register tree.
# The gate drives the bank's 25 fF clock pin alone, so it gets a size that
# keeps the bank's clock edge as sharp as the registers'.
set block [ord::get_db_block]
set db [ord::get_db]
set bank_clocks {}
set bank_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $bank_master } {
    continue
  }
  foreach pin $bank_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      $driver swapMaster [$db findMaster $bank_gate_cell]
      lappend bank_gates $driver
    }
    lappend bank_clocks $iterm $net
    $iterm disconnect
  }
}
puts "Took [expr {[llength $bank_clocks] / 2}] bank clock pins off the tree"

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_sink_cluster_size \
  -sink_clustering_max_diameter $cts_sink_cluster_diameter \
  {*}[flow_options cts]

# Hang the banks on the tree again
foreach { iterm net } $bank_clocks {
  $iterm connect $net
}

# Clock the banks' gates from higher up the tree
# The gate and the bank's clock pin behind it take about 60 ps at SS, so a
# bank behind a leaf of the tree sees its edge well after the registers, and
# every bank input then needs several hold cells. Moving each gate's clock
# pin three levels up the tree brings the bank's edge 2 to 14 ps at FF ahead
# of the registers that launch its inputs. That meets part of the banks' 50 ps
# hold, and the write paths into the banks keep about 100 ps of setup at SS.
proc lift_clock_pin { iterm levels } {
  for { set level 0 } { $level < $levels } { incr level } {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $level
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    if { [$net getITermCount] == 1 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  return $levels
}
foreach gate $bank_gates {
  set lifted [lift_clock_pin [$gate findITerm CLK] $bank_gate_lift]
  puts "Clocked [$gate getName] $lifted levels up the tree"
}

# Time the ports against the tree from here on
read_constraints_behind_tree
estimate_parasitics -placement
report_back_stage 4_0_tree

# Order each scan chain by clock arrival
# Chains stitched by location step between flops of different clock branches,
# whose skew at FF exceeds a scan flop's clock-to-output less its hold time, so
# most links would need hold cells. Within each chain, the flops of one clock
# net stay together, and the nets follow in falling order of their early
# arrival at FF, in steps of scan_order_step ps, so that no link runs from an
# earlier clock to a later one by more than a step. The first and last flops
# stay, and with them the chain's pins. Each moved scan input is joined to the
# previous flop's QN, so a chain's polarity can change where a link used to
# pass an inverter.
proc early_arrival { pin } {
  with_output_to_variable text { report_arrival -scene ff -digits 2 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):} $text -> early] } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $early
}

proc scan_input_on { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      set found [scan_input_on [[$inst findITerm Y] getNet]]
      if { $found ne "" } {
        return $found
      }
    }
  }
  return ""
}

proc nearest { point entries } {
  set best ""
  set best_distance 0
  foreach entry $entries {
    lassign $entry x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if { $best eq "" || $distance < $best_distance } {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

proc order_scan_chains {} {
  global scan_chains scan_in_port scan_order_step
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    # Walk the chain from its scan input
    set flops {}
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    while { [set iterm [scan_input_on $net]] ne "" } {
      set flop [$iterm getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Group the inner flops by clock net, with the net's mean early arrival
    set groups {}
    foreach flop [lrange $flops 1 end-1] {
      set clock_net [[[$flop findITerm CLK] getNet] getName]
      set arrival [early_arrival [get_pins [$flop getName]/CLK]]
      lassign [center $flop] x y
      dict lappend groups $clock_net [list $x $y $flop $arrival]
    }
    set steps {}
    dict for { clock_net members } $groups {
      set sum 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member x y flop arrival
        set sum [expr {$sum + $arrival}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      set step [expr {int(floor($sum / $count / $scan_order_step))}]
      dict lappend steps $step [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock_net]
    }

    # Visit the steps latest first, the nets of a step and their flops nearest first
    set order [list $first]
    set point [center $first]
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set nets [dict get $steps $step]
      while { [llength $nets] > 0 } {
        set next [nearest $point $nets]
        set nets [lsearch -all -inline -not -exact $nets $next]
        set members [dict get $groups [lindex $next 2]]
        while { [llength $members] > 0 } {
          set member [nearest $point $members]
          set members [lsearch -all -inline -not -exact $members $member]
          lappend order [lindex $member 2]
          set point [lrange $member 0 1]
        }
      }
    }
    lappend order $last

    # Join the flops in the new order, and drop buffers left without a load
    set previous $first
    foreach flop [lrange $order 1 end] {
      set iterm [$flop findITerm SI]
      set source [[$previous findITerm QN] getNet]
      set old [$iterm getNet]
      if { $old ne $source } {
        $iterm disconnect
        $iterm connect $source
        incr moved
        incr removed [drop_idle_buffers $old]
      }
      set previous $flop
    }
    puts "Chain $chain: [llength $order] flops in [dict size $groups] clock groups"
  }
  puts "Moved $moved scan inputs, removed $removed idle buffers"
}

proc drop_idle_buffers { net } {
  set removed 0
  while { $net ne "NULL" && [$net getBTermCount] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

order_scan_chains
estimate_parasitics -placement

# Repair limits, the scan enable tree too
# The functional constraints hold scan_en at 0, which would leave its net unbuffered.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_constraints_behind_tree
estimate_parasitics -placement

# Repair setup, then hold at both corners, and legalize
repair_and_legalize

estimate_parasitics -placement
flow_hook cts
report_back_stage 4_1_cts
save_stage 4_1_cts
