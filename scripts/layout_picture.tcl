# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

set options {}
if { [info exists ::env(PICTURE_ROUTING)] } {
  # Draw the signal wiring over the bank outlines
  # Every cell stays hidden, the fill included, and so do the banks'
  # obstructions, which would cover the wires that cross the banks.
  source $::env(FLOW_SETTINGS)
  regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
  foreach control {Instances/* Layers/* Nets/Power Nets/Ground Misc/Instances/Blockages} {
    lappend options -display_option [list $control false]
  }
  lappend options -display_option {Instances/Macro true}
  for { set index $low } { $index <= $high } { incr index } {
    lappend options -display_option [list Layers/M$index true]
  }
} else {
  # Draw cells, banks and pins; the wiring hides the placement at this size
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
