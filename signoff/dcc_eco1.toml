include = ["signoff/dcc.limits.toml", "signoff/dcc_common.toml"]
name = "dcc_eco1"
design = "build/eco1/design.json"

# Release 1.1: functional ECO 1 (APB decode error) on the routed 1.0 database.
# The power runs: the workload by default, and the idle run for the idle figure
# (-D power_run=+test=idle -D power_window=idle).
[vars]
power_run = "test=workload"
power_window = "workload"

[files]
synth = "build/eco1/synth/dcc_synth.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

# FROZEN
# Every start cell keeps its place, and the ports, pins, outline and clock trees
# are untouched. The goals bound the change to what the decode needs: 15 cells
# (three inverters and twelve gates of the address decode, the last of which
# also takes the core-down flag), and 26 nets routed again (the 15 new nets, the
# ten buffered address bits apb_paddr[11:2] that gain a load, and the core-down
# flag that lost its two loads to the new gate). The route stage found no miss
# on the paths through the change, so no repair cell is counted.
# The edit takes fill cells out where the new cells go, and the final stage
# fills the gaps again. The check reads no change among them, and an except
# entry for FILLER_* failed as matching nothing, so none is listed.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed 1.0 database, which must keep every start cell, pin and clock tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 26

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

# FAULTS
# The copy of the sources without the RTL hunk of the ECO, that is with the 1.0 APB
# unit: the decode steps of apb_resets and the register steps of modes must fail.
[[fault]]
patch = "signoff/faults/eco1_without_rtl.patch"
build = "make eco1-rtl"
fails = "bench"
