# Back-end settings of the spare-cell base routed without its blockages

# A trial that shows what the spare outputs' access check finds when the
# router may cover them
source [file dirname [info script]]/settings_back_spare.tcl
set spare_output_blockage 0
