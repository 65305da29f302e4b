source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# CLOCK TREE
# Clock wires are estimated as M5, about 19 ohm/um, in place of the platform's
# 51, because the tree is routed on the upper layers.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

read_constraints 1
estimate_parasitics -placement
foreach corner [dict keys $lib_corners] {
  report_clock_latency -include_internal_latency -corner $corner > [file join $build_dir 4_cts.latency.$corner.txt]
}

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
adopt_fence_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slacks 4_cts
save_stage 4_cts
