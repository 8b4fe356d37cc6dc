# Session setup

# A grade's settings file takes in the release's and changes a few
if { [info exists ::env(FLOW_SETTINGS)] } {
  source $::env(FLOW_SETTINGS)
} else {
  source [file dirname [info script]]/settings.tcl
}

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set_thread_count $::env(FLOW_THREADS)

# Tool hooks, empty by default
proc flow_hook { name } {}
if { [info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne "" } {
  source $::env(FLOW_HOOKS)
}

# Read the slow corner, with the bank last since the first library sets the units
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_liberty $bank_lib

proc read_constraints {} {
  global platform_dir dont_use slvt_cells layer_resistance
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  foreach { layer resistance } $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use [concat $dont_use $slvt_cells]
  flow_hook constraints
}

# Free the SLVT cells for repair, leaving the other bars in place
proc allow_slvt {} {
  global dont_use slvt_cells
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
}

# Swap the SLVT cells with the most slack for their LVT twins until at most
# the given share of the cells is SLVT
proc limit_slvt_share { target } {
  set cells {}
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] || [string match TAPCELL* $master] } {
      continue
    }
    lappend cells $inst
    if { [string match *_ASAP7_75t_SL $master] } {
      set slack 1e30
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
      lappend slvt [list $slack $inst]
    }
  }
  set excess [expr {[llength $slvt] - int(floor($target / 100.0 * [llength $cells]))}]
  puts [format "SLVT cells %d of %d (%.1f%%), %d to swap" [llength $slvt] [llength $cells] \
    [expr {100.0 * [llength $slvt] / [llength $cells]}] [expr {max($excess, 0)}]]
  set db [ord::get_db]
  foreach entry [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set twin [regsub {_SL$} [[$inst getMaster] getName] _L]
    $inst swapMaster [$db findMaster $twin]
  }
}

proc load_stage { name } {
  global results signal_layers
  read_db $results/$name.odb
  set_routing_layers -signal $signal_layers
  read_constraints
}

proc save_stage { name } {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "Saved stage $name"
}

proc read_report { file } {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

# Fail on a timing endpoint or clock pin that the constraints leave open
# The timer lists an endpoint that only a set_max_delay bounds, as on the
# reset synchroniser, among the unconstrained ones: such an endpoint passes.
proc check_constraints {} {
  global reports
  set file $reports/check_clocks.rpt
  check_setup -verbose -no_clock -loops -generated_clocks > $file
  set text [read_report $file]
  if { $text ne "" } {
    puts $text
    error "the constraints leave clocks open, see $file"
  }

  set file $reports/check_endpoints.rpt
  check_setup -verbose -unconstrained_endpoints > $file
  set open {}
  foreach line [split [read_report $file] "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if { $object eq "" } {
      set object [get_ports -quiet $pattern]
    }
    if { $object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0 } {
      lappend open $name
    }
  }
  if { [llength $open] > 0 } {
    puts "Unconstrained endpoints: [join [lrange $open 0 19] {, }]"
    error "[llength $open] endpoints are unconstrained, see $file"
  }
  puts "Constraints cover every endpoint"
}

# Fail on a supply pin that is on no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if { $open > 0 } {
    error "$open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Every supply pin is on its net"
}

proc report_placement { stage } {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set channel [open $reports/$stage.summary w]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "wns_ps %.1f" [worst_slack -max]]
  puts $channel [format "tns_ps %.1f" [total_negative_slack -max]]
  close $channel
  report_checks -path_delay max -group_path_count 50 -format end > $reports/$stage.endpoints.rpt
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    > $reports/$stage.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  report_design_area
  report_wns
  report_tns
}
