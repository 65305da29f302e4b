# RELEASE 1.5 CROSSINGS
# records_lost_q of u_regs is held by the spare flip-flop spare_016_dff_0, whose name the crossing
# bounds of the released constraints do not match. Its D input reads the counter clear, which is
# decoded from the held APB address and write data as for every u_regs register, so it gets the
# same bound from the held registers and no hold check.
set launch [get_pins u_apb.hold_*_q*/CLK]
set capture [get_pins spare_016_dff_0/D]
set_max_delay $into_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture
