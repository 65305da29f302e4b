# What every configuration of the block shares: the SRAM model, the scan ports, the power runs
# and bumps, and the reasons for structure and crossings.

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
reason = "four-phase acknowledge, whose synchronizer is cleared by the APB reset alone"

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
