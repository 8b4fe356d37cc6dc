# Back-end settings of the spare-cell base

source [file dirname [info script]]/settings_back_lp.tcl

# Spare outputs
# Blockages on M2 over every spare output from global route to the final
# stage, so that no base wire covers their access points
set spare_output_blockage 1
