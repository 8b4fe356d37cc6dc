# Flow settings of the six-bank derivative

# The level takes release 1.3's settings on an outline of its own
source [file dirname [info script]]/settings_lp.tcl

# Floorplan
# Core frozen at the level's RTL freeze: die 2.2:1, starting utilization
# nearest 53% (specification, section Size and floorplan)
set frozen_core {188.352 84.240}

# Banks
# Each row holds one face-to-face pair and a bank with a channel of its own
set bank_single_side west

# Pins
# Release 1.1's pins, on the same edges in the same order, spread over the
# level's edges. The placement and the chain stitching leave them in place.
set pin_spread_from {204.336 92.880}
