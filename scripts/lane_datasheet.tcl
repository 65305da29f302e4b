source [file join [file dirname [info script]] timing_session.tcl]

set lanes {dq0 ca dq1}

proc lane_inputs {lane} {
  set clock_port $::lane_clock($lane)
  set names {}
  foreach pattern $::lane_port_patterns($lane) {
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {[get_property $port direction] eq "input" && $name ne $clock_port && ![string match *_rst_n $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# The slack at the port's own pin is the worst of the paths through it, which
# the timer keeps at hand, where a search from the port takes a second.
proc worst_slack_from {port delay} {
  set slack [get_property [sta::get_port_pin [get_ports $port]] slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no timed path from $port"
  }
  return $slack
}

proc pin_window {port period} {
  return [list [expr {$period - [worst_slack_from $port max]}] [expr {-[worst_slack_from $port min]}]]
}

set phy_transition 40   ;# ps, at the lane clock and data pins alike

# ONE CORNER
# The margins come from the constraints as they stand, which give the PHY's
# window at the pin. With the input delays then set to 0, the slacks give what
# the block itself asks at the pin: data valid this long before the capturing
# edge (period less setup slack) and held this long after it (less the hold
# slack). Both include the clock uncertainty and the derates.
if {[info exists ::env(PNR_REPORT_CORNER)]} {

  # PIN CONSTRAINTS
  # The functional constraints are read without their input driving cell, as
  # for the hand-off views. Its delay would otherwise stand ahead of every lane
  # clock and data pin, and the figures would not count from the pins.
  file mkdir $report_dir
  set channel [open $sdc_file]
  set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^set_driving_cell}]
  close $channel
  set sdc_file [file join $report_dir lane_datasheet.sdc]
  set channel [open $sdc_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel

  load_corner $::env(PNR_REPORT_CORNER)
  foreach lane $lanes {
    set clock [get_clocks $lane_clock($lane)]
    set period [get_property $clock period]
    set ports [lane_inputs $lane]
    foreach port $ports {
      set margin($port) [list [worst_slack_from $port max] [worst_slack_from $port min]]
    }
    set_input_delay -clock $clock -max 0 [get_ports $ports]
    set_input_delay -clock $clock -min 0 [get_ports $ports]
    foreach port $ports {
      set window($port) [pin_window $port $period]
    }

    # PHY TRANSITION
    set lane_pins [get_ports [concat $ports $lane_clock($lane)]]
    set_input_transition $phy_transition $lane_pins
    foreach port $ports {
      set slow_window($port) [pin_window $port $period]
    }
    set_input_transition 0 $lane_pins

    foreach port $ports {
      puts "ROW $lane $port [join $window($port)] [join $margin($port)] [join $slow_window($port)]"
    }
  }
  exit 0
}

# DATA SHEET
set rows [rows_by_corner [info script]]
set corners [dict keys $lib_corners]
foreach row $rows {
  lassign $row corner lane port setup hold setup_margin hold_margin slow_setup slow_hold
  set sheet($lane,$port,$corner) [list $setup $hold $setup_margin $hold_margin]
  lappend setup_moves($corner) [expr {$slow_setup - $setup}]
  lappend hold_moves($corner) [expr {$slow_hold - $hold}]
  set ports($lane) [lsort -unique -dictionary [concat [expr {[info exists ports($lane)] ? $ports($lane) : {}}] [list $port]]]
}

proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] " "]
}

proc table_row {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-*s" $width $cell]
  }
  return [string trimright [join $line " "]]
}

set corner_names {slow SS fast FF}
set failures 0
set text {}
lappend text "Lane timing data sheet" [string repeat = 22] ""
lappend text "The lane inputs are captured on the rising edge of their lane clock. The window\
that each pin asks of the PHY was measured on the routed block ([file tail $report_def])\
with extracted parasitics, one corner at a time, and holds the clock uncertainty\
and the on-chip variation derates. The lane clock edge and the data edge are both\
taken at the block's pins, and both are sharp (no input transition and no driving cell),\
as in the hand-off views. Setup is the time before the clock edge by which the data\
must be valid, and hold the time after that edge for which it must stay. The margins\
are those left against the window that the constraints give the PHY. Times are in ps." ""

set widths {5 6 6 6 13 12}
lappend text "Summary" [string repeat - 7] ""
lappend text [rule $widths]
lappend text [table_row $widths {Lane Corner Setup Hold "Setup margin" "Hold margin"}]
lappend text [rule $widths]
foreach lane $lanes {
  foreach corner $corners {
    set worst {}
    foreach port $ports($lane) {
      lassign $sheet($lane,$port,$corner) setup hold setup_margin hold_margin
      if {$worst eq ""} {
        set worst [list $setup $hold $setup_margin $hold_margin]
      }
      lassign $worst worst_setup worst_hold worst_setup_margin worst_hold_margin
      set worst [list [expr {max($worst_setup, $setup)}] [expr {max($worst_hold, $hold)}] \
        [expr {min($worst_setup_margin, $setup_margin)}] [expr {min($worst_hold_margin, $hold_margin)}]]
      if {$setup_margin < 0 || $hold_margin < 0} {
        incr failures
      }
    }
    lappend text [table_row $widths [list $lane [dict get $corner_names $corner] {*}[lmap value $worst {format %.1f $value}]]]
  }
}
lappend text [rule $widths] ""

lappend text "Input transition" [string repeat - 16] ""
set moves {}
foreach corner $corners {
  set setup_range [lsort -real $setup_moves($corner)]
  set hold_range [lsort -real $hold_moves($corner)]
  lappend moves [format "setup by %+.1f to %+.1f ps and hold by %+.1f to %+.1f ps at %s" \
    [lindex $setup_range 0] [lindex $setup_range end] [lindex $hold_range 0] [lindex $hold_range end] \
    [dict get $corner_names $corner]]
}
lappend text "A transition of $phy_transition ps at the lane clock pin and at the data pins moves\
[join $moves {, and }]. Unequal transitions at the clock and data pins move the figures\
further, and the hand-off views' tables give them." ""

foreach lane $lanes {
  set title "Lane $lane ($lane_clock($lane))"
  lappend text $title [string repeat - [string length $title]] ""
  set widths {14 8 8 8 8 9 9 9 9}
  lappend text [rule $widths]
  lappend text [table_row $widths {Pin "SS setup" "SS hold" "FF setup" "FF hold" "SS setup" "SS hold" "FF setup" "FF hold"}]
  lappend text [table_row $widths {"" "" "" "" "" margin margin margin margin}]
  lappend text [rule $widths]
  foreach port $ports($lane) {
    set cells [list $port]
    foreach part {{0 1} {2 3}} {
      foreach corner $corners {
        foreach index $part {
          lappend cells [format %.1f [lindex $sheet($lane,$port,$corner) $index]]
        }
      }
    }
    lappend text [table_row $widths $cells]
  }
  lappend text [rule $widths] ""
}

file mkdir $report_dir
set sheet_file [file join $report_dir lane_datasheet.rst]
set channel [open $sheet_file w]
puts -nonewline $channel [join $text \n]
close $channel
puts "Lane data sheet: $sheet_file, $failures pins outside the window"
exit [expr {$failures > 0}]
