# Flow settings of the low-power version

# The level is laid out anew on release 1.1's outline, so every setting is
# the release's but for those below.
source [file dirname [info script]]/settings.tcl

# SLVT share after placement
# Setup repair at placement takes SLVT cells before larger ones, then gives
# back those with most slack. At 941 ps, timed as sign-off times, few paths
# need them, and each costs leakage and hold room at FF.
set slvt_share_target 8.0
set slvt_in_repair 1

# Pins
# Release 1.1's pins, copied at the floorplan, so that the level drops into
# its slot. The placement and the chain stitching leave them where they are.
set pin_table flow/pins_release_1_1.txt

# Banks
# Nets on the M5 track just inside a bank's pin column drop onto the pin
# from there and leave router markers, so that track is blocked along every bank.
set bank_inner_track_blocked 1
