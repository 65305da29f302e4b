source [file join [file dirname [info script]] timing_session.tcl]

set leaf $::env(ECO2_LEAF)

# ONE CORNER
# Late arrivals of the rising edge at every clock pin of the leaf.
if {[info exists ::env(PNR_REPORT_CORNER)]} {
  load_corner $::env(PNR_REPORT_CORNER)
  if {[llength [get_nets -quiet $leaf]] == 0} {
    error "no net $leaf"
  }
  set sinks 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_nets -of_objects $pin]] ne $leaf} {
      continue
    }
    puts "ROW [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    incr sinks
  }
  if {$sinks == 0} {
    error "$leaf has no sinks"
  }
  exit 0
}

# TABLE
set rows [rows_by_corner [info script]]
puts [format "LEAF %-6s %-44s %9s %9s" corner pin late_ps early_ps]
foreach row $rows {
  lassign $row corner pin late early
  puts [format "LEAF %-6s %-44s %9.1f %9.1f" $corner $pin $late $early]
}
