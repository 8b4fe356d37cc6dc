# Back-end settings of the 1.25 GHz grade

source [file dirname [info script]]/settings_back.tcl

# Repair after the tree and after global route may take SLVT cells again,
# and gives back the ones with most slack down to this share
set slvt_share_back 15.0

# Repair after the tree
# The grade repairs by sign-off's own reading of the cell tables, so the
# margin stands in for the change from estimated to routed parasitics.
set setup_margin 15
