source flow/setup.tcl
set source_stage $::env(FLOW_STEP)
set target_stage $::env(PNR_STAGE)
set drc_report [file join $build_dir $target_stage.drc.rpt]
file delete $drc_report

load_stage $source_stage 1
read_sdc eco/eco2_func.sdc

# TOUCHED NETS
# The nets of the used spare cells, found by their pins as the edit left them.
set used_spares {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![string match spare_* [$net getName]]} {
        lappend used_spares $inst
        break
      }
    }
  }
}
proc touched_nets {} {
  set names {}
  foreach inst $::used_spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}
puts "ECO 2: [llength $used_spares] spare cells in use: [lsort [lmap inst $used_spares {$inst getName}]]"

# The clock leaf that the spare flip-flop joined is left out here: its sinks' slack is judged
# by the whole block's figures below and by sign-off.
proc touched_state {} {
  extract_parasitics -ext_model_file $::extraction_rules
  set nets {}
  foreach name [touched_nets] {
    if {![string match clknet_* $name]} {
      lappend nets $name
    }
  }
  set nets [get_nets $nets]
  set state {}
  foreach delay {max min} {
    set worst 1e9
    foreach path [find_timing_paths -through $nets -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend state $worst
  }
  lappend state [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  return $state
}

# DETAILED ROUTE
# Only the nets that the edit left without wires are new to the router, and they are routed
# first. The route runs without timing, so that no repeater cures an antenna, and antennas are
# cured with metal bridges: a diode or a repeater would be a new cell. A lower top layer would
# route every net with wire above it anew.
detailed_route -output_drc $drc_report -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -first_nets [touched_nets] -no_timing -bridge_antennas -verbose 1
set markers [count_violations $drc_report]
puts "ECO 2: $markers router violations after detailed routing"

# ANTENNAS
# A diode would be a new cell, so a violation can only be mended by the layers that the wire takes.
set antenna_nets [check_antennas]
puts "ECO 2: $antenna_nets antenna violations"

# TIMING
# Setup and hold may be repaired only with spare cells or wire, which this stage does not do:
# a miss stops it.
lassign [touched_state] setup hold slew capacitance
puts [format "ECO 2: through the change setup %.1f ps, hold %.1f ps; %d slew and %d capacitance violations" \
  $setup $hold $slew $capacitance]

save_stage $target_stage
report_clock_slacks $target_stage
puts "Routing: $markers router violations"
if {$markers > 0} {
  error "ECO 2: $markers router violations"
}
if {$antenna_nets > 0} {
  error "ECO 2: $antenna_nets antenna violations"
}
if {$setup < 0 || $hold < $eco_hold_margin || $slew > 0 || $capacitance > 0} {
  error "ECO 2: timing or electrical limits missed through the change"
}
