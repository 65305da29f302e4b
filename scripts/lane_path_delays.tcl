source [file join [file dirname [info script]] timing_session.tcl]

set lanes {dq0 ca dq1}
set tolerance 0.1   ;# ps, against the data sheet's rounded figures

if {![info exists ::env(LANE_PATHS_TSV)]} {
  puts "lane_path_delays: FAIL set LANE_PATHS_TSV to the output file"
  exit 1
}
set tsv_file $::env(LANE_PATHS_TSV)
set datasheet_file [file join $report_dir lane_datasheet.rst]
if {[info exists ::env(LANE_DATASHEET)]} {
  set datasheet_file $::env(LANE_DATASHEET)
}

# As the data sheet picks them
proc lane_inputs {lane} {
  set names {}
  foreach pattern $::lane_port_patterns($lane) {
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {[get_property $port direction] eq "input" && $name ne $::lane_clock($lane) && ![string match *_rst_n $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

proc user_time {seconds} {
  return [sta::time_sta_ui $seconds]
}

# A path end lives only until the next search, so everything is read at once.
proc worst_path {port delay} {
  set worst {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $delay] {
    set slack [user_time [$end slack]]
    if {$worst ne "" && $slack >= [dict get $worst slack]} {
      continue
    }
    set gates {}
    foreach pin [[$end target_clk_path] pins] {
      if {![$pin is_top_level_port] && [string match ICG* [get_property [$pin instance] ref_name]]} {
        lappend gates [get_full_name [$pin instance]]
      }
    }
    set worst [dict create \
      slack $slack \
      role [$end check_role] \
      capture_clock [get_name [$end target_clk]] \
      register [get_full_name [[$end pin] instance]] \
      edge [user_time [[$end target_clk_edge] time]] \
      clock_arrival [user_time [$end target_clk_delay]] \
      start [user_time [[[$end path] start_path] arrival]] \
      arrival [user_time [$end data_arrival_time]] \
      library [user_time [$end margin]] \
      required [user_time [$end data_required_time]] \
      gates [lsort -unique $gates]]
  }
  if {$worst eq ""} {
    error "no timed $delay path from $port"
  }
  return $worst
}

proc port_slack {port delay} {
  return [get_property [sta::get_port_pin [get_ports $port]] slack_$delay]
}

proc near {a b {within 0.01}} {
  return [expr {abs($a - $b) <= $within}]
}

# ONE CORNER
# Measured first against the constraints' input delays, for the data arrival
# at D, and then with those delays at 0, as the data sheet does, for the rest.
if {[info exists ::env(PNR_REPORT_CORNER)]} {
  if {[catch {
    set output_dir [file dirname [file normalize $tsv_file]]
    file mkdir $output_dir

    # PIN CONSTRAINTS
    set channel [open $sdc_file]
    set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^set_driving_cell}]
    close $channel
    set sdc_file [file join $output_dir [file rootname [file tail $tsv_file]].sdc]
    set channel [open $sdc_file w]
    puts -nonewline $channel [join $kept \n]
    close $channel

    load_corner $::env(PNR_REPORT_CORNER)
    foreach lane $lanes {
      set clock [get_clocks $lane_clock($lane)]
      set period [get_property $clock period]
      set ports [lane_inputs $lane]
      if {![llength $ports]} {
        error "no input pins in lane $lane"
      }
      foreach port $ports {
        foreach delay {max min} {
          set constrained($port,$delay) [worst_path $port $delay]
        }
      }
      set_input_delay -clock $clock -max 0 [get_ports $ports]
      set_input_delay -clock $clock -min 0 [get_ports $ports]

      foreach port $ports {
        foreach delay {max min} check {setup hold} {
          set path [worst_path $port $delay]
          set given $constrained($port,$delay)
          dict with path {}
          if {$role ne $check || $capture_clock ne $lane_clock($lane)} {
            error "$port $delay: worst path ends in a $role check of $capture_clock"
          }
          if {$register ne [dict get $given register]} {
            error "$port $delay: the worst path ends at $register, and at [dict get $given register] with the input delays of the constraints"
          }
          if {![near $slack [port_slack $port $delay]]} {
            error "$port $delay: path slack $slack differs from the pin's [port_slack $port $delay]"
          }
          set input_delay [expr {[dict get $given start] - $start}]
          set data_delay [expr {$arrival - $start}]
          if {![near [expr {[dict get $given arrival] - $input_delay}] $arrival]} {
            error "$port $delay: data delay $data_delay without the input delay, [expr {[dict get $given arrival] - $input_delay}] with it"
          }

          # The clock uncertainty less any pessimism removal is what the
          # required time leaves once clock arrival and library time are out.
          # The edge is that of the waveform, and setup captures a period on.
          if {$delay eq "max"} {
            set uncertainty [expr {$edge + $period + $clock_arrival - $library - $required}]
            set requirement [expr {$period - $slack}]
            set sum [expr {$data_delay - $clock_arrival + $library + $uncertainty}]
          } else {
            set uncertainty [expr {$required - $edge - $clock_arrival - $library}]
            set requirement [expr {-$slack}]
            set sum [expr {$clock_arrival + $library + $uncertainty - $data_delay}]
          }
          if {abs($uncertainty) > $period / 4} {
            error "$port $delay: the required time leaves [format %.3f $uncertainty] ps for the clock uncertainty"
          }
          if {![near $sum $requirement]} {
            error "$port $delay: the parts give [format %.3f $sum] ps, the slack [format %.3f $requirement] ps"
          }
          set values [lmap value [list $clock_arrival [dict get $given arrival] $input_delay $data_delay $library $uncertainty $requirement] {
            format %.3f $value
          }]
          puts "ROW [list $lane $port $delay $register {*}$values [expr {[llength $gates] ? [join $gates ,] : "-"}]]"
        }
      }
    }
  } message]} {
    puts "lane_path_delays: FAIL at $::env(PNR_REPORT_CORNER): $message"
    exit 1
  }
  exit 0
}

# DATA SHEET FIGURES
proc read_datasheet {path} {
  if {![file readable $path]} {
    error "no data sheet $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set figures {}
  set lane ""
  set heading 0
  foreach line $lines {
    if {[regexp {^Lane (\S+) \(} $line -> lane]} {
      set heading 0
    } elseif {$lane ne "" && [regexp {^Pin\s+SS setup\s+SS hold\s+FF setup\s+FF hold\s} $line]} {
      set heading 1
    } elseif {$lane ne "" && [regexp {^(\S+)((?:\s+-?\d+\.\d+){8})\s*$} $line -> pin numbers]} {
      if {!$heading} {
        error "$path: lane $lane has no heading SS setup, SS hold, FF setup, FF hold"
      }
      lassign $numbers slow_setup slow_hold fast_setup fast_hold
      dict set figures $pin [dict create lane $lane slow,max $slow_setup slow,min $slow_hold \
        fast,max $fast_setup fast,min $fast_hold]
    }
  }
  if {![dict size $figures]} {
    error "$path: no pin rows"
  }
  return $figures
}

# MEASUREMENT
if {[catch {read_datasheet $datasheet_file} sheet]} {
  puts "lane_path_delays: FAIL $sheet"
  exit 1
}
if {[catch {rows_by_corner [info script]} rows]} {
  puts "lane_path_delays: FAIL $rows"
  exit 1
}

# CHECK AGAINST THE SHEET
set corner_names {slow SS fast FF}
set failures {}
set measured {}
set lines [list [join {pin lane corner check register clock_arrival data_arrival input_delay data_delay
  library_time uncertainty requirement datasheet clock_gates} \t]]
foreach row $rows {
  if {[llength $row] != 13} {
    lappend failures "unparsed row: $row"
    continue
  }
  lassign $row corner lane port delay register clock_arrival arrival input_delay data_delay library uncertainty requirement gates
  dict set measured $port,$corner,$delay 1
  if {![dict exists $sheet $port]} {
    lappend failures "$port is not in the data sheet"
    continue
  }
  set figure [dict get $sheet $port $corner,$delay]
  if {[dict get $sheet $port lane] ne $lane} {
    lappend failures "$port is in lane [dict get $sheet $port lane] of the data sheet, measured in lane $lane"
  }
  if {![near $requirement $figure $tolerance]} {
    lappend failures "$port [dict get $corner_names $corner] [expr {$delay eq "max" ? "setup" : "hold"}]: $requirement ps measured, $figure ps in the data sheet"
  }
  lappend lines [join [list $port $lane [dict get $corner_names $corner] $delay $register $clock_arrival $arrival \
    $input_delay $data_delay $library $uncertainty $requirement $figure $gates] \t]
}
dict for {port figures} $sheet {
  foreach corner [dict keys $lib_corners] {
    foreach delay {max min} {
      if {![dict exists $measured $port,$corner,$delay]} {
        lappend failures "$port [dict get $corner_names $corner] $delay: in the data sheet, not measured"
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "lane_path_delays: $failure"
  }
  puts "lane_path_delays: FAIL [llength $failures] differences with $datasheet_file, no file written"
  exit 1
}
file mkdir [file dirname $tsv_file]
set channel [open $tsv_file w]
puts $channel [join $lines \n]
close $channel
puts "lane_path_delays: $tsv_file, [expr {[llength $lines] - 1}] rows, all within $tolerance ps of $datasheet_file"
exit 0
