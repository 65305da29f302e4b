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

# DIRECT GATES
# The tree builder puts a tree, at least its root buffer, behind every clock
# gate. Where gate_direct_span is set, a gate whose registers lie within that
# half perimeter of it drives them itself instead, sized by the span, and its
# net is kept from the tree builder while the trees are built.
# lane_gate_direct_span, where set, replaces the span for the gates behind a
# lane root gate, whose registers spend the lane's spread budget: a gate with
# a tree is a buffer later than the lane's other registers. A gate wider than
# every size in gate_direct_sizes takes the last.
set kept_nets {}
if {$gate_direct_span > 0} {
  set root_gates [dict values $clock_root_gates]
  set lane_clock_nets {}
  if {[info exists lane_gate_direct_span]} {
    foreach {port name} $clock_root_gates {
      if {$port ne "core_clk"} {
        lappend lane_clock_nets [[[[block] findInst $name] findITerm GCLK] getNet]
      }
    }
  }
  set direct 0
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $root_gates} {
      continue
    }
    set span_limit $gate_direct_span
    if {[[$inst findITerm CLK] getNet] in $lane_clock_nets} {
      set span_limit $lane_gate_direct_span
    }
    set net [[$inst findITerm GCLK] getNet]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set span [microns [expr {$x1 - $x0 + $y1 - $y0}]]
    if {$span > $span_limit} {
      continue
    }
    set sized 0
    foreach {limit master} $gate_direct_sizes {
      if {$span <= $limit} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set sized 1
        break
      }
    }
    if {!$sized} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_direct_sizes end]]
    }
    $net setDoNotTouch 1
    lappend kept_nets $net
    incr direct
  }
  puts "Clock tree: $direct gates drive their registers directly"
}

# CLOCK TREE
# Clock wires are estimated as M5, about 19 ohm/um, in place of the platform's
# 51, because the trunks are routed on M5 to M7. The SRAM clock pins stay on
# the register tree as sinks and are balanced with the flops.
set_wire_rc -clock -layer $clock_wire_layer

# Where lane_trees_first is set, the trees behind the lane root gates are built
# first with the inferred gates taken as plain sinks, which keeps the
# registers that need no gate, the capture registers among them, from waiting
# for the gated ones. Those trees are then kept while the rest is built, so
# the lane port trees are balanced against them.
if {$lane_trees_first} {
  set lane_nets {}
  foreach {port name} $clock_root_gates {
    if {$port ne "core_clk"} {
      lappend lane_nets [[[[block] findInst $name] findITerm GCLK] getNet]
    }
  }
  set lane_names {}
  foreach net $lane_nets {
    lappend lane_names [$net getName]
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $lane_names \
    -no_insertion_delay {*}[tool_options clock_tree_synthesis]
  while {[llength $lane_nets]} {
    set net [lindex $lane_nets 0]
    set lane_nets [lrange $lane_nets 1 end]
    if {[$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend kept_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend lane_nets [$output getNet]
        }
      }
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
foreach net $kept_nets {
  $net setDoNotTouch 0
}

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
