include = "signoff/dcc.limits.toml"
design = "design.json"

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

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Bump points where each rail's M9 and M8 straps cross, as the floorplan stage lists them in
# build/pnr/bumps.toml; copy them again whenever the grid moves.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 12.160, 12.970], ["M9", 12.160, 52.970], ["M9", 12.160, 92.970], ["M9", 12.160, 132.970], ["M9", 52.160, 12.970], ["M9", 52.160, 52.970], ["M9", 52.160, 92.970], ["M9", 52.160, 132.970], ["M9", 92.160, 12.970], ["M9", 92.160, 52.970], ["M9", 92.160, 92.970], ["M9", 92.160, 132.970], ["M9", 132.160, 12.970], ["M9", 132.160, 52.970], ["M9", 132.160, 92.970], ["M9", 132.160, 132.970], ["M9", 172.160, 12.970], ["M9", 172.160, 52.970], ["M9", 172.160, 92.970], ["M9", 172.160, 132.970]]
sources.VSS = [["M9", 32.160, 32.970], ["M9", 32.160, 72.970], ["M9", 32.160, 112.970], ["M9", 32.160, 152.970], ["M9", 72.160, 32.970], ["M9", 72.160, 72.970], ["M9", 72.160, 112.970], ["M9", 72.160, 152.970], ["M9", 112.160, 32.970], ["M9", 112.160, 72.970], ["M9", 112.160, 112.970], ["M9", 112.160, 152.970], ["M9", 152.160, 32.970], ["M9", 152.160, 72.970], ["M9", 152.160, 112.970], ["M9", 152.160, 152.970], ["M9", 192.160, 32.970], ["M9", 192.160, 72.970], ["M9", 192.160, 112.970], ["M9", 192.160, 152.970]]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["trace_data[127]", "trace_data[126]"]
reason = "the record types 1 and 2 leave the top two bits of the type field at 0"
