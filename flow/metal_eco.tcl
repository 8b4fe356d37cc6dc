# Metal-only ECO on the spare-cell base

source [file dirname [info script]]/back.tcl

# Connect the spares of the patch, routed nets held
define_corners_back
read_db $::env(ECO_RELEASE_DB)
set_routing_layers -signal $signal_layers
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# Record the base's cells, places and sizes
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] \
    [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Create the new nets
set changed {}
foreach name $metal_nets {
  if { [$block findNet $name] ne "NULL" } {
    error "ECO: net $name is already in the base"
  }
  odb::dbNet_create $block $name
  dict set changed $name 1
}

# Move each pin to its net, cutting used spares off their ties
set cut 0
foreach connection $metal_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "ECO: cell $inst_name is not in the base"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if { $iterm eq "NULL" || $net eq "NULL" } {
    error "ECO: $inst_name/$pin or net $net_name is not in the base"
  }
  # Spares are kept from repair by dont_touch, which also bars rewiring
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [string match spare_* [$old getName]] } {
      incr cut
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set changed $net_name 1
}
puts "ECO: [llength $metal_connections] pins connected, $cut cut from their ties, [dict size $changed] nets to route"

# Check that no cell was added, removed, moved or resized
if { [llength [$block getInsts]] != [dict size $base_cells] } {
  error "ECO: the cell count changed"
}
foreach inst [$block getInsts] {
  lassign [dict get $base_cells [$inst getName]] location orient status master
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master } {
    error "ECO: base cell [$inst getName] changed"
  }
}

# The changed nets lose their wiring, to be routed anew
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set channel [open $results/eco_changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel

# Spares used and left
set used {}
set left 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_\d+_\d+_\w+$} $name] || [regexp {tie(hi|lo)$} $name] } {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
         && ($net eq "NULL" || ![regexp {^spare_\d+_\d+_(high|low)$} [$net getName]]) } {
      set tied 0
    }
  }
  if { $tied } {
    incr left
  } else {
    lappend used "$name [[$inst getMaster] getName]"
  }
}
set channel [open $results/eco_used_spares.txt w]
puts $channel [join $used "\n"]
close $channel
puts "ECO: [llength $used] spares used, $left left"

# Timing with the new nets estimated
read_constraints_behind_tree
estimate_parasitics -placement
report_back_stage 7_1_place
save_stage 7_1_place
