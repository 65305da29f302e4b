# SETTINGS OF THE 1.25 GHZ CORE CLOCK GRADE (RELEASE 1.2)
# Read after flow/settings.tcl when PNR_GRADE_SETTINGS names this file. Only
# what differs from the base grade stands here; the floorplan, macros, fences,
# power grid and clock tree settings are the base grade's unless set below.

# The grade is a drop-in for release 1.1: the pins come from the routed 1.0
# layout, whose pins 1.1 keeps.
set pin_file flow/pins.txt

# The grade's shift constraints bound the crossings from core_clk by 800 ps.
set shift_sdc_file constraints/dcc_1250_shift.sdc
