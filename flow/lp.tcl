# SETTINGS OF THE LOW-POWER BUILD (RELEASE 1.3)
# Read after flow/settings.tcl when PNR_GRADE_SETTINGS names this file. Only
# what differs from the base build stands here; the floorplan, macros, fences,
# power grid and clock tree settings are the base build's unless set below.

# The build is a drop-in for release 1.1: the pins come from the routed 1.0
# layout, whose pins 1.1 keeps.
set pin_file flow/pins.txt
