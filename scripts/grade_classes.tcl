# Setup endpoints by class at the grade's clock

source [file dirname [info script]]/../flow/back.tcl

# Load the routed database as sign-off reads it
# The parasitics go in ahead of the constraints, so that the port budgets
# count from the register nearest the mean arrival, as in the final stage.
set stage $::env(GRADE_STAGE)
define_corners_back
read_db $results/$stage.odb
set_routing_layers -signal $signal_layers
read_spef $results/$stage.spef
read_constraints_behind_tree
flow_hook views
puts "Loaded $stage with $::env(FLOW_SDC)"

set block [ord::get_db_block]
set clock [get_clocks core_clk]
set period [get_property $clock period]

proc plain_name { name } {
  string map {\\ {}} $name
}

proc mean { values } {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Clock arrival midway between early and late, as the port budgets take it
proc arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# Walk the clock tree from the port, through buffers, inverters and gates
# Every sink gets the list of clock gates above it, the outermost first.
proc clock_sinks { net gates } {
  global sink_gates gate_parent gate_cell
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set name [plain_name [$inst getName]]
    if { [string match ICG* $cell] } {
      if { [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set gate_parent($name) [lindex $gates end]
      set gate_cell($name) $cell
      set output [$inst findITerm GCLK]
      if { [$output getNet] ne "NULL" } {
        clock_sinks [$output getNet] [concat $gates [list $name]]
      }
    } elseif { [regexp {^(BUF|INV|HB)} $cell] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          clock_sinks [$output getNet] $gates
        }
      }
    } else {
      set sink_gates($name/[[$iterm getMTerm] getName]) $gates
    }
  }
}

array set sink_gates {}
array set gate_parent {}
array set gate_cell {}
clock_sinks [[$block findBTerm core_clk] getNet] {}
puts "Clock tree: [array size sink_gates] sinks, [array size gate_parent] clock gates"


proc pin_name { pin } {
  lindex [split [get_full_name $pin] /] end
}

proc instance_of { name } {
  string range $name 0 [expr {[string last / $name] - 1}]
}

# Take each register's and bank pin's clock arrival at both corners
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if { $cell ne $bank_master && ![string match ICG* $cell] } {
    lappend register_pins $pin
  }
}
set bank_pins {}
foreach inst [get_cells -filter "ref_name == $bank_master"] {
  foreach pin [get_pins -of_objects $inst] {
    if { [pin_name $pin] in $bank_clock_pins } {
      lappend bank_pins $pin
    }
  }
}
array set at {}
foreach scene {ss ff} {
  set values {}
  foreach pin $register_pins {
    set at($scene,[get_full_name $pin]) [arrival $pin $scene]
    lappend values $at($scene,[get_full_name $pin])
  }
  foreach pin $bank_pins {
    set at($scene,[get_full_name $pin]) [arrival $pin $scene]
  }
  set mean_at($scene) [mean $values]
}

# Stop if the register set differs from the one the constraints measure
set mean_constraints [mean_clock_arrival core_clk ss]
if { abs($mean_at(ss) - $mean_constraints) > 0.05 } {
  error [format "mean clock arrival %.2f ps over %d registers, the constraints' %.2f ps" \
    $mean_at(ss) [llength $register_pins] $mean_constraints]
}
puts [format "Mean clock arrival at %d registers: %.2f ps at ss, %.2f ps at ff" \
  [llength $register_pins] $mean_at(ss) $mean_at(ff)]

foreach pin [concat $register_pins $bank_pins] {
  if { ![info exists sink_gates([get_full_name $pin])] } {
    error "[get_full_name $pin] is not reached from core_clk through buffers and gates"
  }
}

# Average each gated branch over every sink below its gate
array set branch_sinks {}
foreach gate [array names gate_parent] {
  set branch_sinks($gate) {}
}
foreach pin [concat $register_pins $bank_pins] {
  set name [get_full_name $pin]
  foreach gate $sink_gates($name) {
    lappend branch_sinks($gate) $name
  }
}
array set offset {}
foreach gate [array names gate_parent] {
  foreach scene {ss ff} {
    set values [lmap name $branch_sinks($gate) { set at($scene,$name) }]
    set offset($scene,$gate) [expr {[llength $values] ? [mean $values] - $mean_at($scene) : 0.0}]
  }
}

proc sink_offset { name } {
  global at mean_at
  if { ![info exists at(ss,$name)] } {
    return 0.0
  }
  expr {$at(ss,$name) - $mean_at(ss)}
}

proc gates_above { name } {
  global sink_gates
  if { [info exists sink_gates($name)] } {
    return $sink_gates($name)
  }
  return {}
}

# Find the clock pin that launches a path from its start pin
proc launch_clock_pin { start } {
  global sink_gates bank_clock_pins
  set inst [instance_of $start]
  foreach name [concat CLK $bank_clock_pins] {
    if { [info exists sink_gates($inst/$name)] } {
      return $inst/$name
    }
  }
  return -
}

# Reach far enough to see every path that a branch move would fail
set reach 0.0
foreach gate [array names gate_parent] {
  if { [llength $branch_sinks($gate)] } {
    set reach [expr {max($reach, abs($offset(ss,$gate)))}]
  }
}
set reach [expr {ceil($reach) + 1}]

# Widen the list on request, to match endpoints against another period
if { [info exists ::env(GRADE_REACH)] } {
  set reach $::env(GRADE_REACH)
}

# Collect the worst path to every endpoint within reach, and sort it
set rows {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $reach] {
  set start [get_full_name [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set slack [get_property $path slack]
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture [expr {$capture_pin eq "" ? "-" : [get_full_name $capture_pin]}]
  set launch [expr {[string first / $start] < 0 ? "-" : [launch_clock_pin $start]}]
  set gate [lindex [concat - [gates_above $capture]] end]
  set launch_gate [lindex [concat - [gates_above $launch]] end]

  set kind register
  set cell ""
  if { [string first / $end] < 0 } {
    set kind port
  } else {
    set cell [get_property [get_property $end_pin instance] ref_name]
    if { [string match ICG* $cell] } {
      set kind gate_enable
    } elseif { $cell eq $bank_master } {
      set kind bank
    }
  }
  if { $kind eq "bank" } {
    set class a_bank
  } elseif { $start eq "res_ready" } {
    set class b_res_ready
  } elseif { $kind eq "port" || [string first / $start] < 0 } {
    set class c_port
  } elseif { $gate ne "-" } {
    set class e_gated
  } else {
    set class d_ungated
  }
  lappend rows [list $class $kind $slack [sink_offset $capture] $gate [sink_offset $launch] $launch_gate \
    $end $start $capture $launch]
}
set rows [lsort -real -index 2 $rows]
puts "[llength $rows] endpoints within [format %.0f $reach] ps of failing"

# Write the figures of the session
set channel [open $reports/grade_classes.rpt w]
puts $channel "Setup endpoints by class at SS"
puts $channel "database $results/$stage.odb"
puts $channel "parasitics $results/$stage.spef"
puts $channel "constraints $::env(FLOW_SDC)"
puts $channel [format "period_ps %.1f" $period]
puts $channel [format "worst_setup_ss_ps %.2f" [worst_slack -max -scene ss]]
puts $channel [format "total_negative_ss_ps %.1f" [total_negative_slack -max -scene ss]]
puts $channel [format "worst_hold_ff_ps %.2f" [worst_slack -min -scene ff]]
puts $channel [format "mean_arrival_ss_ps %.2f" $mean_at(ss)]
puts $channel [format "mean_arrival_ff_ps %.2f" $mean_at(ff)]
puts $channel [format "registers %d" [llength $register_pins]]
puts $channel [format "clock_gates %d" [array size gate_parent]]
puts $channel [format "reach_ps %.0f" $reach]
puts $channel ""

# Count each class
puts $channel "Classes: endpoints failing at SS, and all within reach"
puts $channel [format "%-12s %8s %10s %10s %8s" class failing worst_ps tns_ps reached]
foreach class {a_bank b_res_ready c_port d_ungated e_gated} {
  set failing 0
  set reached 0
  set worst -
  set total 0.0
  foreach row $rows {
    lassign $row row_class kind slack
    if { $row_class ne $class } {
      continue
    }
    incr reached
    if { $worst eq "-" } {
      set worst [format %.2f $slack]
    }
    if { $slack < 0 } {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  puts $channel [format "%-12s %8d %10s %10.1f %8d" $class $failing $worst $total $reached]
}
puts $channel ""

# Count per gated branch what a move to the mean would fail and mend
# Pulling a branch to the mean moves its captures and launches by the
# branch offset, so a path that starts and ends below the gate keeps its slack.
puts $channel "Gated branches: offset of the mean sink arrival from the registers' mean, ps"
puts $channel "Captures and launches below the gate failing at SS now, and after the branch moves to the mean"
puts $channel [format "%-52s %-22s %5s %9s %9s %7s %7s %7s %7s %s" gate cell sinks offset_ss offset_ff \
  capt_now capt_mv laun_now laun_mv parent]
foreach gate [lsort [array names gate_parent]] {
  set move $offset(ss,$gate)
  lassign {0 0 0 0} capture_now capture_moved launch_now launch_moved
  foreach row $rows {
    lassign $row class kind slack capture_offset capture_gate launch_offset launch_gate end start capture launch
    set captured [expr {$gate in [gates_above $capture]}]
    set launched [expr {$gate in [gates_above $launch]}]
    set moved [expr {$slack - ($captured ? $move : 0) + ($launched ? $move : 0)}]
    if { $captured } {
      incr capture_now [expr {$slack < 0}]
      incr capture_moved [expr {$moved < 0}]
    }
    if { $launched } {
      incr launch_now [expr {$slack < 0}]
      incr launch_moved [expr {$moved < 0}]
    }
  }
  puts $channel [format "%-52s %-22s %5d %9.2f %9.2f %7d %7d %7d %7d %s" $gate $gate_cell($gate) \
    [llength $branch_sinks($gate)] $move $offset(ff,$gate) $capture_now $capture_moved $launch_now $launch_moved \
    [expr {$gate_parent($gate) eq "" ? "-" : $gate_parent($gate)}]]
}
puts $channel ""

# Compare each bank clock pin with the registers that launch into its inputs
puts $channel "Bank clock pins against the registers launching their inputs, mean arrival in ps"
puts $channel "setup at SS and hold at FF over the inputs that the pin clocks"
puts $channel [format "%-36s %-5s %9s %9s %9s %9s %9s %9s %9s %9s" pin launches bank_ss launch_ss bank_ff \
  launch_ff setup_ss hold_ff offset_ss offset_ff]
foreach pin $bank_pins {
  set inst [get_property $pin instance]
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set related [get_full_name $input]
    if { [pin_name $input] in $bank_clock_pins } {
      continue
    }
    set path [find_timing_paths -to $input -path_delay max -scenes ss]
    if { $path ne "" && [get_property $path endpoint_clock_pin] eq $pin } {
      lappend inputs $input
    }
  }
  if { ![llength $inputs] } {
    continue
  }
  set launches {}
  foreach path [find_timing_paths -to $inputs -path_delay max -scenes ss -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set launch [launch_clock_pin [get_full_name [get_property $path startpoint]]]
    if { $launch ne "-" && $launch ni $launches } {
      lappend launches $launch
    }
  }
  set setup [get_property [find_timing_paths -to $inputs -path_delay max -scenes ss] slack]
  set hold [get_property [find_timing_paths -to $inputs -path_delay min -scenes ff] slack]
  set name [get_full_name $pin]
  set launch_ss [mean [lmap launch $launches { set at(ss,$launch) }]]
  set launch_ff [mean [lmap launch $launches { set at(ff,$launch) }]]
  puts $channel [format "%-36s %-5d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $name [llength $launches] \
    $at(ss,$name) $launch_ss $at(ff,$name) $launch_ff $setup $hold \
    [expr {$at(ss,$name) - $mean_at(ss)}] [expr {$at(ff,$name) - $mean_at(ff)}]]
}
puts $channel ""

# List every endpoint within reach
puts $channel "Endpoints within reach, worst path each, SS"
puts $channel [join {class kind slack_ps capture_offset_ps capture_gate launch_offset_ps launch_gate endpoint startpoint} "\t"]
foreach row $rows {
  lassign $row class kind slack capture_offset capture_gate launch_offset launch_gate end start
  puts $channel [join [list $class $kind [format %.2f $slack] [format %.2f $capture_offset] $capture_gate \
    [format %.2f $launch_offset] $launch_gate $end $start] "\t"]
}
close $channel
puts "Wrote $reports/grade_classes.rpt"
