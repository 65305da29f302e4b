include = ["signoff/dcc_lp.limits.toml", "signoff/dcc_common.toml"]
name = "dcc_eco3"
design = "build/eco3/design.json"

# Release 1.6: the sources of 1.5 with eco/eco3.patch (16-entry DQ lane FIFOs), synthesized with the
# 1.3 settings and laid out anew with the spare cells of 1.4. The power runs: the workload by
# default, and the idle run for the idle figure (-D power_run=+test=idle -D power_window=idle).
[vars]
power_run = "test=workload"
power_window = "workload"

[files]
synth = "build/eco3/synth/dcc_synth.v"
def = "build/eco3/pnr/6_final.def"
gds = "build/eco3/pnr/6_final.gds"

# FROZEN
# The build replaces 1.1 in the same socket, so its die, ports and pins must be those of the
# released layout. The pins come from flow/pins.txt, which is written from the 1.0 final DEF
# (1.1 kept every 1.0 pin). Cells, spares, clock trees and wires are the build's own.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in build of release 1.1 with 16-entry DQ lane FIFOs and spare cells: the same die, ports, pin shapes, layers and pin order"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

# FAULTS
# The copy of the sources without the RTL hunks of eco/eco3.patch, that is with the 1.5 RTL and
# the 1.6 bench: the bench must fail. The patch is written by scripts/fault_without_rtl.py.
[[fault]]
patch = "signoff/faults/eco3_without_rtl.patch"
build = "make eco3-rtl"
fails = "bench"

# The apb_clk pin moved up by 36 nm in the build's final DEF: the drop-in check must fail.
[[fault]]
name = "moved_pin"
build = "sed -i 's/+ PLACED ( 204294 26028 ) N/+ PLACED ( 204294 26064 ) N/' build/eco3/pnr/6_final.def"
fails = "frozen:pins"
