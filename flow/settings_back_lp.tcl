# Back-end settings of the low-power version

source [file dirname [info script]]/settings_back.tcl

# Repair after the tree and after global route may take SLVT cells again,
# and gives back the ones with most slack down to this share
set slvt_share_back 8.0

# Repair after the tree
# Repair reads the cell tables alone, as sign-off does, so the margin stands
# in for the change from estimated to routed parasitics.
set setup_margin 15
