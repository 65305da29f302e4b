include = ["signoff/dcc.limits.toml", "signoff/dcc_common.toml"]
design = "design.json"

# The power runs: the workload by default, and the idle run for the idle figure
# (-D power_run=+test=idle -D power_window=idle).
[vars]
power_run = "test=workload"
power_window = "workload"

[files]
synth = "build/synth/dcc_synth.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

# FAULTS
# One register stage more on the burst record path. The record latency check must fail the bench.
[[fault]]
patch = "signoff/faults/record_extra_stage.patch"
fails = "bench"
