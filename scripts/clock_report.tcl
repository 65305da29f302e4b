source [file join [file dirname [info script]] timing_session.tcl]

# LIMITS
# Insertion from the clock pin to every sink, and spread over the sinks of
# one clock, in ps. PNR_CLOCK_INSERTION_LIMIT and PNR_CLOCK_SPREAD_LIMIT
# replace them.
set insertion_limit 350
set spread_limit 80
if {[info exists ::env(PNR_CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(PNR_CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(PNR_CLOCK_SPREAD_LIMIT)]} {
  set spread_limit $::env(PNR_CLOCK_SPREAD_LIMIT)
}
set measured_clocks {dq0_clk ca_clk dq1_clk core_clk}

# ONE CORNER
# Arrivals are the late ones of the rising edge, derates included. The clock
# ports have no source latency, so an arrival is the insertion from the pin.
if {[info exists ::env(PNR_REPORT_CORNER)]} {
  load_corner $::env(PNR_REPORT_CORNER)

  set clocked 0
  foreach clock [all_clocks] {
    incr clocked [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
  }
  set registers [llength [all_registers -edge_triggered -clock_pins]]

  # Spare flip-flops keep their clock pin tied low until a fix connects them.
  set spares 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match spare_* [get_full_name $pin]] && ![llength [get_property $pin clocks]]} {
      incr spares
    }
  }
  puts "ROW registers [expr {$registers - $clocked - $spares}] $registers $spares"

  foreach clock $measured_clocks {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set sram_arrivals {}
    foreach inst [get_cells -quiet -filter "ref_name == $macro_master" *] {
      set pin [get_pins [get_full_name $inst]/clk]
      foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock} {
          lappend sram_arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    if {[llength $arrivals] == 0} {
      error "$clock reaches no register"
    }
    set sinks [concat $arrivals $sram_arrivals]
    set low [tcl::mathfunc::min {*}$sinks]
    set high [tcl::mathfunc::max {*}$sinks]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts "ROW clock $clock [llength $arrivals] [llength $sram_arrivals] $low $high $mean"
    if {[llength $sram_arrivals] > 0} {
      puts "ROW sram $clock [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $mean"
    }
  }
  exit 0
}

# TABLE
set rows [rows_by_corner [info script]]
set failures 0
set lines {}
lappend lines [format "%-6s %-9s %6s %5s %9s %9s %7s  %s" corner clock flops srams min_ps max_ps spread check]
foreach row $rows {
  set corner [lindex $row 0]
  switch [lindex $row 1] {
    registers {
      lassign $row corner kind unclocked total spares
      if {$unclocked != 0} {
        lappend lines "$corner: $unclocked of $total registers have no rising clock edge"
        incr failures
      }
      if {$spares != 0} {
        lappend lines "$corner: $spares spare flip-flops with their clock tied low"
      }
    }
    clock {
      lassign $row corner kind clock flops srams low high mean
      set spread [expr {$high - $low}]
      set verdict ok
      if {$high > $insertion_limit || $spread > $spread_limit} {
        set verdict "FAIL (limits $insertion_limit and $spread_limit)"
        incr failures
      }
      lappend lines [format "%-6s %-9s %6d %5d %9.1f %9.1f %7.1f  %s" $corner $clock $flops $srams $low $high $spread $verdict]
    }
    sram {
      lassign $row corner kind clock low high mean
      lappend lines [format "%-6s %-9s SRAM clock pins %.1f to %.1f ps, register mean %.1f ps" $corner $clock $low $high $mean]
    }
  }
}
lappend lines "$failures failed"

file mkdir $report_dir
set report [open [file join $report_dir clock_report.txt] w]
puts $report "# clock insertion and spread of [file tail $report_def], late arrivals in ps"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failures > 0}]
