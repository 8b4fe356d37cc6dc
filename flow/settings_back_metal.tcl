# Back-end settings of the metal-only fix

source [file dirname [info script]]/settings_back_spare.tcl

# Layers of the fix
# The nets that the fix changes run on M2 to M5 in the base (make
# metal-layers), so the fix is routed there, and every other layer keeps the
# base's shapes.
set signal_layers M2-M5
set route_top_layer M5
set spare_output_blockage 0
