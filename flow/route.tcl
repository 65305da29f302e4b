source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts 1

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow. The report lists
# the gcells over the capacity that the layer adjustment leaves.
set congestion_report [file join $build_dir 5_route.congestion.rpt]
global_route -verbose -congestion_report_file $congestion_report
puts "Global route: [count_violations $congestion_report] gcells over the adjusted capacity"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_clock_slacks 5_1_global_route
global_route -start_incremental
repair_design_with_enable_free -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
set_dont_use $hold_delay_cells
buffer_bare_ports
adopt_fence_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_clock_slacks 5_2_global_route_repaired

# DETAILED ROUTE
set drc_report [file join $build_dir 5_route.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1

# ANTENNAS
# The kit has no diode cell, so violations are mended with metal bridges.
set antenna_report [file join $build_dir 5_route.antenna.rpt]
if {[check_antennas -report_file $antenna_report] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1
  check_antennas -report_file $antenna_report
}
puts "Routing: [count_violations $drc_report] router violations"

save_stage 5_route

# EXTRACTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir 5_route.spef]
read_spef [file join $build_dir 5_route.spef]
report_clock_slacks 5_route
