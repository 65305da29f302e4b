source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# ROOT GATES
# Each root clock gate is moved to the core edge beside its clock pin, so that
# the pin feeds it over a short wire and the whole gated tree hangs behind it.
# It is fixed there once legal.
set core [[block] getCoreArea]
dict for {port name} $clock_root_gates {
  set gate [[block] findInst $name]
  if {$gate eq "NULL"} {
    error "Clock tree: no root gate $name for $port"
  }
  set pin [[[block] findBTerm $port] getBBox]
  set master [$gate getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
dict for {port name} $clock_root_gates {
  set gate [[block] findInst $name]
  $gate setPlacementStatus FIRM
  set pin [[[block] findBTerm $port] getBBox]
  set box [$gate getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + \
                      abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
  puts [format "Clock tree: %s at %.2f %.2f um, %.2f um from %s" $name \
    [microns [$box xMin]] [microns [$box yMin]] [microns $distance] $port]
}

# CLOCK TREE
# Clock wires are estimated as M5, about 19 ohm/um, in place of the platform's
# 51, because the trunks are routed on M5 to M7. The SRAM clock pins stay on
# the register tree as sinks and are balanced with the flops.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]

# Port delays count from the mean arrival at the registers once the tree
# stands, so the constraints are read again on the new tree.
estimate_parasitics -placement
read_constraints 1
estimate_parasitics -placement
foreach corner [dict keys $lib_corners] {
  report_clock_latency -include_internal_latency -corner $corner > [file join $build_dir 4_cts.latency.$corner.txt]
}
report_clock_slacks 4_cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
set_dont_use $hold_delay_cells
adopt_fence_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slacks 4_cts

# SHIFT HOLD
# In shift one scan clock drives all five trees, and the ports count from its
# mean arrival over every register, which the core tree sets. Outputs behind
# the shallower APB and lane trees then change too early for hold, which the
# functional constraints never show. The shift constraints replace the
# functional ones for a last hold repair. Both files use the name outside,
# the functional one for an array, so it is cleared first.
set_mode shift
unset -nocomplain outside
read_constraints 1 $shift_sdc_file
estimate_parasitics -placement
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $shift_hold_margin {*}[tool_options repair_timing]
set_dont_use $hold_delay_cells
adopt_fence_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slacks 4_cts_shift
save_stage 4_cts
