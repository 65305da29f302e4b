source [file join [file dirname [info script]] setup.tcl]

proc read_extracted {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  read_spef $spef
}

proc timing_state {} {
  return [list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Legalizes the cells that the repairs added or resized while all others are
# locked, removes the wires of every net at a new, resized or moved cell and
# routes them again. Returns the number of router violations left.
proc route_changes {before report} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_fence_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer -verbose 1
  return [count_violations $report]
}

# A round starts from a routed stage and writes the next. Routing the changes
# moves the slack of the touched nets by a few ps, so a second round repairs
# what the first left on the extracted result.
set source_stage $::env(FLOW_STEP)
set target_stage $::env(PNR_STAGE)
set drc_report [file join $build_dir $target_stage.drc.rpt]
file delete $drc_report
set markers [count_violations [file join $build_dir $source_stage.drc.rpt]]
set changed 0

# SHIFT HOLD
# In shift one scan clock drives all five trees, and the scan ports count from
# its mean arrival, which the flow times only at the tree stage. Shift is
# read first because the session keeps one mode at a time, and the
# functional mode, read last, judges the result.
load_stage $source_stage 1 $shift_sdc_file
read_extracted $target_stage.before
set shift_hold [worst_slack -min]
puts [format "ECO: shift hold %.1f ps before repair" $shift_hold]
set before [placement_snapshot]
global_route -start_incremental
if {$shift_hold < $eco_shift_hold_margin} {
  remove_fillers
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_shift_hold_margin {*}[tool_options repair_timing]
  set_dont_use $hold_delay_cells
  set changed 1
}

# FUNCTIONAL MODE
# Both files use the name outside, the shift one for a plain variable.
set_mode func
unset -nocomplain outside
read_constraints 1
read_spef [file join $build_dir $target_stage.before.spef]
report_clock_slacks ${target_stage}_before
lassign [timing_state] setup_before hold_before slew_before
puts [format "ECO: before repair setup %.1f ps, hold %.1f ps, %d slew violations" $setup_before $hold_before $slew_before]
if {$setup_before < 0 || $hold_before < $eco_hold_margin || $slew_before > 0} {
  remove_fillers
  repair_design_with_enable_free -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_timing]
  set_dont_use $hold_delay_cells
  set changed 1
}
if {[buffer_bare_ports] > 0} {
  set changed 1
}

# ROUTING
if {$changed || $markers > 0} {
  set markers [route_changes $before $drc_report]
} else {
  global_route -end_incremental
  puts "ECO: nothing to repair"
}
puts "Routing: $markers router violations"

# FILL
filler_placement $filler_cells
global_connect
check_placement
save_stage $target_stage

read_extracted $target_stage
report_clock_slacks $target_stage
lassign [timing_state] setup_after hold_after slew_after
puts [format "ECO: after repair setup %.1f ps, hold %.1f ps, %d slew violations" $setup_after $hold_after $slew_after]

# The layout goes on from this stage only when it routes clean and times no
# worse than before.
if {$markers > 0} {
  error "ECO: $markers router violations"
}
if {$setup_after < min($setup_before, 0) || $hold_after < min($hold_before, 0) || $slew_after > $slew_before} {
  error "ECO: timing is worse than before the repair"
}
