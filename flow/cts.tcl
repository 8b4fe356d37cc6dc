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
# pin up the tree brings the bank's edge back among the registers'.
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
