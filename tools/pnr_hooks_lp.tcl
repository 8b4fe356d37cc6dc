# Router hooks of the low-power version

# The grade's hooks: repair and report by the cell tables alone, as
# sign-off times, and a buffer kept at every port
source [file dirname [info script]]/pnr_hooks_1250.tcl
