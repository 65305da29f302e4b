source /opt/signoff/sdc.tcl

# SCAN CLOCK
# The tester drives one clock into all five clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk dq0_clk dq1_clk ca_clk apb_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# SCAN ENABLE
# Held high while shifting, so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds 40% of the scan period on every other port as well.
set functional_inputs [get_ports {dq0_data[*] dq0_dmi[*] dq1_data[*] dq1_dmi[*] ca_data[*] ca_cs trace_ready
                                  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {trace_data[*] trace_valid apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# TRACE READY
# trace_ready reaches the valid flags of the record unit's output and skid registers through
# short paths. Both flags are scan flops, which take their scan input while scan_en is high, so
# what trace_ready brings to D is never captured in this mode, and those two hold checks are left
# out. Its hold to the record's data registers stays timed.
set_false_path -hold -from [get_ports trace_ready] -to [get_pins {u_record.skid_valid_q*/D u_record.trace_valid_q*/D}]

# RESETS
# A reset pin sets its own synchronizer at once and is released through two flops, so it is
# bounded from the pin instead of timed to a clock, and has no removal check.
set resets [get_ports {core_rst_n dq0_rst_n dq1_rst_n ca_rst_n apb_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# The functional crossings keep their bounds. In this mode one clock drives all five trees, so
# these paths lie inside scan_clk, and their hold checks stay off because no shifted value takes
# them. A scan flop at the receiving end takes its scan input while scan_en is high, and the
# synchronizer stages are on no chain, so what they capture while shifting is never shifted out.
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
