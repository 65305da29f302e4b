include = ["signoff/dcc_lp.limits.toml", "signoff/dcc_common.toml"]
name = "dcc_eco2"
design = "build/eco2/design.json"

# Release 1.5: metal-only ECO 2 (STATUS[3], records_lost) on the routed 1.4 database, made with
# six spare cells of cluster 016. The design is the copy of the sources with ECO 1 and ECO 2
# applied, and files.synth its synthesis with the 1.3 settings. The power runs: the workload by
# default, and the idle run for the idle figure (-D power_run=+test=idle -D power_window=idle).
[vars]
power_run = "test=workload"
power_window = "workload"

[files]
synth = "build/eco2/synth/dcc_synth.v"
def = "build/eco2/pnr/6_final.def"
gds = "build/eco2/pnr/6_final.gds"

# FROZEN
# A metal-only change: every cell of 1.4, fill and taps included, keeps its master and place, and
# the die, ports and pins stay. The router takes each touched net anew on any signal layer, so the
# plan lets the change use M1 to M7 and the vias V1 to V6 (section ECO 2 of the ECO notes). The
# layers listed here are those that must stay: V0 under the cell pins, and the grid's V7, M8, V8
# and M9.
[frozen]
start = "build/spare/pnr/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the routed 1.4 database: no cell may be added, removed, moved or resized, the die, ports and pins of 1.4 stay, and no layer outside M1 to M7 and V1 to V6 changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The gate plan's 14 nets: the six new nets of the spare cells, the six nets that gain a load
# (the drop event, the counter clear, the two STATUS decode nets, the inverted read bit and the
# clock leaf), the cluster's tie net and the old read bit, which lost response_q[3].
[[goal]]
figure = "nets_rerouted"
max = 14

# POWER
# 1.4's 68.4571 mW (run R22) and the flag's own power as the plan derives it: the spare
# flip-flop's clock pin at 1.125 GHz (1.05 uW) and 0.7 fF more on the clock leaf (0.4 uW), with
# 0.5 uW in hand for the rare switching of the new logic.
[[goal]]
figure = "power_mw"
max = 68.4591

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc", "eco/eco2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

# FAULTS
# The copy of the sources without the RTL hunk of ECO 2: the records_lost steps of backpressure
# must fail.
[[fault]]
patch = "signoff/faults/eco2_without_rtl.patch"
build = "make eco2-rtl"
fails = "bench"

# One filler cell moved by one site in the final DEF: the metal-only check must fail.
[[fault]]
name = "moved_filler"
build = "sed -i 's/- FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 3780 ) N ;/- FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2754 3780 ) N ;/' build/eco2/pnr/6_final.def"
fails = "frozen:base_layers"
