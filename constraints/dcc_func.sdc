source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LANE CLOCKS
create_clock -name dq0_clk -period 1250 [get_ports dq0_clk]
create_clock -name dq1_clk -period 1250 [get_ports dq1_clk]
create_clock -name ca_clk -period 1250 [get_ports ca_clk]
set_clock_uncertainty -setup 35 [get_clocks {dq0_clk dq1_clk ca_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dq0_clk dq1_clk ca_clk}]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# SCAN ENABLE
# Shift has a mode and constraints of its own. Here the enable is held low, so that every clock
# gate follows its functional enable and the gating checks are timed.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# LANE INPUTS
# The PHY gives its window at the pins, so the lane inputs count from the lane clock at its pin
# and not from the mean arrival at the registers.
set_input_delay -clock dq0_clk -max 500 [get_ports {dq0_data[*] dq0_dmi[*]}]
set_input_delay -clock dq0_clk -min 80 [get_ports {dq0_data[*] dq0_dmi[*]}]
set_input_delay -clock dq1_clk -max 500 [get_ports {dq1_data[*] dq1_dmi[*]}]
set_input_delay -clock dq1_clk -min 80 [get_ports {dq1_data[*] dq1_dmi[*]}]
set_input_delay -clock ca_clk -max 500 [get_ports {ca_data[*] ca_cs}]
set_input_delay -clock ca_clk -min 80 [get_ports {ca_data[*] ca_cs}]

# MEAN CLOCK ARRIVALS
foreach clock {core_clk apb_clk dq0_clk dq1_clk ca_clk} {
    set port_reference($clock) [at_mean_arrival $clock]
}

# TRACE STREAM
set_input_delay {*}$port_reference(core_clk) -max 445 [get_ports trace_ready]
set_input_delay {*}$port_reference(core_clk) -min 0 [get_ports trace_ready]
set_output_delay {*}$port_reference(core_clk) -max 445 [get_ports {trace_data[*] trace_valid}]
set_output_delay {*}$port_reference(core_clk) -min 0 [get_ports {trace_data[*] trace_valid}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$port_reference(apb_clk) -max 4000 $apb_inputs
set_input_delay {*}$port_reference(apb_clk) -min 0 $apb_inputs
set_output_delay {*}$port_reference(apb_clk) -max 4000 $apb_outputs
set_output_delay {*}$port_reference(apb_clk) -min 0 $apb_outputs

# SCAN PORTS
# Once stitched, every chain stays in one clock domain: chain 0 on dq0_clk, 1 on ca_clk, 2 on
# dq1_clk, 3 on apb_clk and 4 to 15 on core_clk. Its ports take 40% of that clock's period.
set chain_clocks [concat dq0_clk ca_clk dq1_clk apb_clk [lrepeat 12 core_clk]]
set periods {core_clk 888.9 dq0_clk 1250 dq1_clk 1250 ca_clk 1250 apb_clk 10000}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set budget [expr {0.4 * [dict get $periods $clock]}]
    set_input_delay {*}$port_reference($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$port_reference($clock) -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$port_reference($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$port_reference($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# A reset pin sets its own synchronizer at once and is released through two flops, so it is
# bounded from the pin instead of timed to a clock, and has no removal check.
set resets [get_ports {core_rst_n dq0_rst_n dq1_rst_n ca_rst_n apb_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Every crossing is bounded from its launch register to the first register of its receiver by the
# shorter of the source period and 1250 ps, and has no hold check. The bounds name pins, so that
# they also hold in shift, where one clock drives all five trees.
set from_core 888.9
set into_core 1250

# Core to lanes: the core reset, the DQ gate enable and the FIFO read pointers.
set launch [get_pins {u_power.u_reset_sync.sync_q*/CLK u_power.gate_open_q*/CLK u_*.u_fifo.read_gray_q*/CLK}]
set capture [get_pins {u_*.u_core_reset_sync.meta_q*/D u_*.u_enable_sync.meta_q*/D u_*.u_fifo.u_read_gray_sync.meta_q*/D}]
set_max_delay $from_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Lanes to core: the FIFO write pointers, the lane resets, the core reset as each lane sees it,
# and the CA power-down level.
set launch [get_pins {u_*.u_fifo.write_gray_q*/CLK u_*.u_lane_reset_sync.sync_q*/CLK u_*.u_core_reset_sync.sync_q*/CLK
                      u_ca.powerdown_q*/CLK}]
set capture [get_pins {u_*.u_fifo.u_write_gray_sync.meta_q*/D u_*.u_lane_reset_core_sync.meta_q*/D
                       u_*.u_core_reset_echo_sync.meta_q*/D u_ca.u_powerdown_sync.meta_q*/D}]
set_max_delay $into_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Lanes to core: an entry is loaded into the head and key registers only after its write pointer
# has passed the synchronizer, two core cycles or more after the entry was written.
set launch [get_pins u_*.u_fifo.storage_q*/CLK]
set capture [get_pins {u_*.u_fifo.head_q*/D u_*.u_fifo.key_q*/D}]
set_max_delay $into_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# APB to core: the APB reset and the request.
set launch [get_pins {u_apb.u_apb_reset_sync.sync_q*/CLK u_apb.request_q*/CLK}]
set capture [get_pins {u_apb.u_apb_reset_core_sync.meta_q*/D u_apb.u_request_sync.meta_q*/D}]
set_max_delay $into_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# APB to core: address, write data and write flag are held from the launch of a request until
# its acknowledge returns, and the core reads them only after the request has passed the
# synchronizer.
set launch [get_pins u_apb.hold_*_q*/CLK]
set capture [get_pins {u_regs.*/D u_decoder.*/D u_table.*/D u_assembler.*/D u_ecc.*/D u_shadow.*/D u_record.*/D u_apb.response_q*/D}]
set_max_delay $into_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Core to APB: the core-down flag, the acknowledge and the refusal.
set launch [get_pins {u_apb.core_down_q*/CLK u_apb.ack_q*/CLK u_apb.refuse_q*/CLK}]
set capture [get_pins {u_apb.u_core_down_sync.meta_q*/D u_apb.u_ack_sync.meta_q*/D u_apb.u_refuse_sync.meta_q*/D}]
set_max_delay $from_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Core to APB: the response is held from the core's read until the acknowledge has returned.
set launch [get_pins u_apb.response_q*/CLK]
set capture [get_pins u_apb.read_data_q*/D]
set_max_delay $from_core -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture
