include = "signoff/dcc.limits.toml"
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
workload = "$power_run"
from_ns = "${power_window}_start_ns"
to_ns = "${power_window}_end_ns"
sources.VDD = [["M9", 12.160, 12.970], ["M9", 12.160, 52.970], ["M9", 12.160, 92.970], ["M9", 12.160, 132.970], ["M9", 52.160, 12.970], ["M9", 52.160, 52.970], ["M9", 52.160, 92.970], ["M9", 52.160, 132.970], ["M9", 92.160, 12.970], ["M9", 92.160, 52.970], ["M9", 92.160, 92.970], ["M9", 92.160, 132.970], ["M9", 132.160, 12.970], ["M9", 132.160, 52.970], ["M9", 132.160, 92.970], ["M9", 132.160, 132.970], ["M9", 172.160, 12.970], ["M9", 172.160, 52.970], ["M9", 172.160, 92.970], ["M9", 172.160, 132.970]]
sources.VSS = [["M9", 32.160, 32.970], ["M9", 32.160, 72.970], ["M9", 32.160, 112.970], ["M9", 32.160, 152.970], ["M9", 72.160, 32.970], ["M9", 72.160, 72.970], ["M9", 72.160, 112.970], ["M9", 72.160, 152.970], ["M9", 112.160, 32.970], ["M9", 112.160, 72.970], ["M9", 112.160, 112.970], ["M9", 112.160, 152.970], ["M9", 152.160, 32.970], ["M9", 152.160, 72.970], ["M9", 152.160, 112.970], ["M9", 152.160, 152.970], ["M9", 192.160, 32.970], ["M9", 192.160, 72.970], ["M9", 192.160, 112.970], ["M9", 192.160, 152.970]]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["trace_data[127]", "trace_data[126]"]
reason = "the record types 1 and 2 leave the top two bits of the type field at 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are 32-bit and word aligned, so the two low address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 and 30"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave launches its request in the setup phase and completes in the access phase, so penable adds nothing"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dq0_rst_n", "dq1_rst_n", "ca_rst_n", "apb_rst_n"]
reason = "each reset pin sets its own domain's reset synchronizer at once and is released by two flops of that clock"

[[crossing]]
scheme = "reset"
from = ["u_power.u_reset_sync.sync_q", "u_dq0.u_lane_reset_sync.sync_q", "u_dq1.u_lane_reset_sync.sync_q", "u_ca.u_lane_reset_sync.sync_q", "u_apb.u_apb_reset_sync.sync_q"]
reason = "a domain's reset enters every other running domain through a two-flop synchronizer of the receiving clock, which carries its assertion as well as its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_dq0.u_fifo.write_gray_q", "u_dq1.u_fifo.write_gray_q", "u_ca.u_fifo.write_gray_q", "u_dq0.u_fifo.read_gray_q", "u_dq1.u_fifo.read_gray_q", "u_ca.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.gate_open_q", "u_ca.powerdown_q"]
reason = "levels: the DQ lane gate enable from the core, and the bus power-down level from the CA lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_dq0.u_core_reset_sync.sync_q", "u_dq1.u_core_reset_sync.sync_q", "u_ca.u_core_reset_sync.sync_q"]
reason = "the core reset as each lane sees it, returned to the core so that read flushes last until the lane has seen the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.core_down_q", "u_apb.refuse_q"]
reason = "four-phase request into the core, and the core-down flag and the refusal back to the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q"]
gated_by = ["u_apb.u_core_down_sync.sync_q"]
reason = "four-phase acknowledge; its synchronizer is also cleared while the APB side sees the core down"

[[crossing]]
scheme = "qualified"
from = ["u_dq0.u_fifo.storage_q", "u_dq1.u_fifo.storage_q", "u_ca.u_fifo.storage_q"]
reason = "FIFO entries, loaded into the head and key registers only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address_q", "u_apb.hold_write_data_q", "u_apb.hold_write_q"]
reason = "request fields held from the launch until the acknowledge returns, read by the core after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_q"]
reason = "response held by the core, loaded on the APB side after the acknowledge synchronizer"

# FAULTS
# The copy of the sources without the RTL hunk of the ECO, that is with the 1.0 APB
# unit: the decode steps of apb_resets and the register steps of modes must fail.
[[fault]]
patch = "signoff/faults/eco1_without_rtl.patch"
build = "make eco1-rtl"
fails = "bench"
