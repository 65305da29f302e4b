source flow/setup.tcl
set source_stage $::env(FLOW_STEP)
set target_stage $::env(PNR_STAGE)
set drc_report [file join $build_dir $target_stage.drc.rpt]
file delete $drc_report

load_stage $source_stage 1

proc route_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer -verbose 1
  return [count_violations $report]
}

# The flow's extraction reads a few paths of the start layout short of the
# hold margin that sign-off meets, so the change is judged on the paths
# through the nets that it touched, and the electrical limits on the whole
# block, which the start layout meets.
proc touched_nets {} {
  set names {}
  foreach inst [[block] getInsts] {
    if {![string match eco1_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc touched_state {} {
  extract_parasitics -ext_model_file $::extraction_rules
  set nets [get_nets [touched_nets]]
  set state {}
  foreach delay {max min} {
    set worst 1e9
    set failing {}
    foreach path [find_timing_paths -through $nets -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$delay eq "min" && $slack < $::eco_hold_margin} {
        lappend failing [get_full_name [get_property $path endpoint]]
      }
    }
    lappend state $worst
    if {$delay eq "min"} {
      set ::hold_failing $failing
    }
  }
  lappend state [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  return $state
}

# DETAILED ROUTE
# Only the nets that the edit stage left without wires are new to the router.
set markers [route_detail $drc_report]
puts "ECO 1: $markers router violations after the first detailed route"

# ANTENNAS
# Rerouted nets can break the antenna rule again. Each round adds diodes and
# routes their nets.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas]
  puts "ECO 1: antenna check round $round, $antenna_nets nets"
  if {$antenna_nets == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  set markers [route_detail $drc_report]
}

# REPAIR
# The change touches only APB paths, with nanoseconds of setup to spare. A
# hold miss on them gets a delay cell at the endpoint, and the new cells are
# legalized with every other cell locked.
lassign [touched_state] setup hold slew capacitance
puts [format "ECO 1: after routing, through the change setup %.1f ps, hold %.1f ps; %d slew and %d capacitance violations" \
  $setup $hold $slew $capacitance]
if {$setup < 0 || $slew > 0 || $capacitance > 0} {
  error "ECO 1: setup, slew or capacitance missed on the change, which has no repair here"
}
if {[llength $hold_failing] > 0} {
  global_route -start_incremental
  set count 0
  foreach pin $hold_failing {
    incr count
    insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins [get_pins $pin] \
      -buffer_name eco1_hold_$count -net_name eco1_hold_net_$count
  }
  puts "ECO 1: $count delay cells inserted for hold"
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst [[block] getInsts] {
    if {![string match eco1_hold_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set markers [route_detail $drc_report]
  lassign [touched_state] setup hold slew capacitance
  puts [format "ECO 1: after repair, through the change setup %.1f ps, hold %.1f ps; %d slew and %d capacitance violations" \
    $setup $hold $slew $capacitance]
  if {[llength $hold_failing] > 0} {
    error "ECO 1: hold still missed at $hold_failing"
  }
}

save_stage $target_stage
report_clock_slacks $target_stage
puts "Routing: $markers router violations"
if {$markers > 0} {
  error "ECO 1: $markers router violations"
}
