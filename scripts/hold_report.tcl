# Hold cells and bank clock arrival

source [file dirname [info script]]/../flow/back.tcl

set stage $::env(HOLD_REPORT_STAGE)
load_back_stage $stage
if { [file exists $results/$stage.spef] } {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort an endpoint pin into its class
proc endpoint_class { iterm } {
  global bank_master
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set port [[$iterm getMTerm] getName]
  if { $cell eq $bank_master } {
    switch -glob $port {
      raddr_in* - waddr_in* { return bank_address }
      ren_in - wen_in { return bank_enable }
      wmask_in* { return bank_mask }
      wdata_in* { return bank_data }
    }
    return bank_other
  }
  if { [string match SDF* $cell] } {
    switch $port {
      SI { return scan_input }
      SE { return scan_enable }
      D { return register_data }
    }
  }
  if { [string match DFF* $cell] } {
    return register_data
  }
  if { [string match ICG* $cell] } {
    return clock_gate
  }
  return ""
}

# Follow a cell's outputs through hold cells and a few gates to the endpoints
proc endpoint_classes { inst depth } {
  set classes {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set class [endpoint_class $sink]
      if { $class ne "" } {
        lappend classes $class
      } elseif { [string match hold* [[$sink getInst] getName]] } {
        lappend classes {*}[endpoint_classes [$sink getInst] $depth]
      } elseif { $depth > 0 } {
        lappend classes {*}[endpoint_classes [$sink getInst] [expr {$depth - 1}]]
      } else {
        lappend classes logic
      }
    }
  }
  return [lsort -unique $classes]
}

# Count the hold cells by the class of the endpoints they pad
set counts {}
set areas {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set classes [endpoint_classes $inst 3]
  if { [llength $classes] == 0 } {
    set class none
  } elseif { [llength $classes] == 1 } {
    set class [lindex $classes 0]
  } else {
    set class mixed
  }
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

set channel [open $reports/$stage.hold_cells.rpt w]
puts $channel "Hold cells of $stage by the class of the endpoints they pad"
puts $channel [format "%-16s %7s %10s" class cells area_um2]
foreach class [lsort [dict keys $counts]] {
  puts $channel [format "%-16s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts $channel [format "%-16s %7d %10.1f" total $total $total_area]
lassign [count_cells] cells area fill
puts $channel [format "cells %d, cell area %.1f um2" $cells $area]
puts $channel ""

# Clock arrival at each bank's clock pins against the registers that launch its inputs
proc arrival { pin scene edge } {
  with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {$edge eq "early" ? $early : $late}]
}

# Find the registers that drive a pin through a few gates
proc launch_registers { iterm depth } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend found [$inst getName]
    } elseif { $depth > 0 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend found {*}[launch_registers $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

puts $channel "Clock arrival in ps, early at ff and late at ss, at the bank's clock pin"
puts $channel "and the mean over the registers that launch its inputs"
puts $channel [format "%-24s %-6s %9s %9s %9s %9s %9s" bank pin registers ff_bank ff_launch ss_bank ss_launch]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $bank_master } {
    continue
  }
  set launches {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $bank_clock_pins } {
      lappend launches {*}[launch_registers $iterm 6]
    }
  }
  set launches [lsort -unique $launches]
  foreach clock_pin $bank_clock_pins {
    set pin [get_pins [$inst getName]/$clock_pin]
    set figures {}
    foreach { scene edge } {ff early ss late} {
      set bank_at [arrival $pin $scene $edge]
      set sum 0.0
      foreach launch $launches {
        set sum [expr {$sum + [arrival [get_pins $launch/CLK] $scene $edge]}]
      }
      set mean [expr {[llength $launches] ? $sum / [llength $launches] : 0.0}]
      lappend figures $bank_at $mean
    }
    puts $channel [format "%-24s %-6s %9d %9.1f %9.1f %9.1f %9.1f" [$inst getName] $clock_pin \
      [llength $launches] {*}$figures]
  }
}
puts $channel ""

# Worst slack at the banks' inputs
puts $channel "Worst slack into the banks, ps"
foreach { scene kind } {ss max ff min} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $bank_master"] -filter "direction == input"]
  set path [find_timing_paths -to $pins -path_delay $kind -scene $scene]
  puts $channel [format "%s %s %.1f" $scene [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
}
puts $channel "Worst setup slack from the banks' outputs, ps"
set pins [get_pins -of_objects [get_cells -filter "ref_name == $bank_master"] -filter "direction == output"]
set path [find_timing_paths -through $pins -path_delay max -scene ss]
puts $channel [format "ss setup %.1f" [get_property $path slack]]
close $channel
puts [read_report $reports/$stage.hold_cells.rpt]
