include = ["signoff/dcc_lp.limits.toml", "signoff/dcc_common.toml"]
name = "dcc_spare"
design = "build/eco1/design.json"

# Release 1.4: the low-power build of 1.3 laid out again with spare cells for metal-only fixes,
# from the synthesized netlist of 1.3 unchanged. The spares have no function until a fix connects
# them. The power runs: the workload by default, and the idle run for the idle figure
# (-D power_run=+test=idle -D power_window=idle).
[vars]
power_run = "test=workload"
power_window = "workload"

[files]
synth = "build/lp/synth/dcc_synth.v"
def = "build/spare/pnr/6_final.def"
gds = "build/spare/pnr/6_final.gds"

# FROZEN
# The build replaces 1.1 in the same socket, so its die, ports and pins must be those of the
# released layout. The pins come from flow/pins.txt, which is written from the 1.0 final DEF
# (1.1 kept every 1.0 pin). Cells, spares, clock trees and wires are the build's own.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in build of release 1.1 with spare cells: the same die, ports, pin shapes, layers and pin order"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

# POWER
# The spares add only their own power to 1.3's 68.813 mW (run R18). No spare has a clock, so that
# is their leakage: 74 clusters of 942 pW at TT (the Liberty mean over input states of their 15
# RVT cells) are 0.00007 mW, and the goal is 68.8131 mW.
[[goal]]
figure = "power_mw"
max = 68.8131

# FAULTS
# One register stage more on the burst record path, in the 1.1 sources that the build is made
# from: the record latency check must fail the bench.
[[fault]]
patch = "signoff/faults/record_extra_stage.patch"
build = "make eco1-rtl"
fails = "bench"

# The apb_clk pin moved up by 36 nm in the build's final DEF: the drop-in check must fail.
[[fault]]
name = "moved_pin"
build = "sed -i 's/+ PLACED ( 204294 26028 ) N/+ PLACED ( 204294 26064 ) N/' build/spare/pnr/6_final.def"
fails = "frozen:pins"
