# Flow settings of the 1.25 GHz grade

# The grade is laid out on release 1.1's floorplan, so every setting is the
# release's but for those below.
source [file dirname [info script]]/settings.tcl

# SLVT share after placement, well under the specification's 28%, to leave
# leakage and hold room at FF. Setup repair at placement takes SLVT cells
# before larger ones, since the outline leaves the cells 2.9% more area.
set slvt_share_target 15.0
set slvt_in_repair 1

# Pins
# Release 1.1's pins, copied at the floorplan, so that the grade drops into
# its slot. The placement and the chain stitching leave them where they are.
set pin_table flow/pins_release_1_1.txt

# Banks
# Router markers at the pins of the outer banks came from nets that run on
# the M5 track just inside a bank's pin column and drop onto the pin from
# there, so that track is blocked along every bank.
set bank_inner_track_blocked 1
