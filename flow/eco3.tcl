# SETTINGS OF RELEASE 1.6
# Read after flow/settings.tcl when PNR_GRADE_SETTINGS names this file. The
# build takes the settings of release 1.4, spare cells included.
source [file join [file dirname [info script]] spare.tcl]

# CLOCK TREE
# The 16-entry DQ FIFOs are gated in groups of six bits. A group whose gate
# got a tree arrived 40 ps after the lane's other registers (296 ps against
# at most 258 ps at SS), over the 80 ps spread budget. Every lane gate of the
# first layout had its registers within 31 um, or 32 um with the cells' width.
set lane_gate_direct_span 40.0              ;# um, half perimeter, ICGx3 beyond 30 um
