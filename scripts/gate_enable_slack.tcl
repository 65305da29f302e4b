source [file join [file dirname [info script]] timing_session.tcl]

# ONE CORNER
# Worst setup and hold slack of the clock gating checks at the enables of the
# inferred gates (clockgate*) and of the root gates (*u_icg), and how far the
# clock reaches each inferred gate ahead of its registers.
if {[info exists ::env(PNR_REPORT_CORNER)]} {
  set corner $::env(PNR_REPORT_CORNER)
  load_corner $corner

  # The port budgets follow the tree, as in sign-off.
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports $scan_enable_port]

  foreach {group pattern} {inferred clockgate* root *u_icg} {
    set pins [get_pins -quiet -hierarchical $pattern/ENA]
    if {[llength $pins] == 0} {
      puts "ROW $group none"
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no $check path to the $group gate enables"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      puts [format "ROW %s %d %s %.1f %s" $group [llength $pins] $check \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
  }

  # CLOCK AHEAD OF THE REGISTERS
  # The mean arrival at the registers behind each inferred gate, through the
  # buffers of its subtree, less the arrival at the gate's own clock pin.
  set aheads {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match clockgate* [$gate getName]]} {
      continue
    }
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set nets [list [[$gate findITerm GCLK] getNet]]
    set arrivals {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $arrivals] > 0} {
      lappend aheads [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $gate_arrival}]
    }
  }
  if {[llength $aheads] == 0} {
    puts "ROW ahead none"
  } else {
    set sorted [lsort -real $aheads]
    puts [format "ROW ahead %d %.1f %.1f %.1f" [llength $aheads] [lindex $sorted 0] \
      [expr {[tcl::mathop::+ {*}$aheads] / [llength $aheads]}] [lindex $sorted end]]
  }
  exit 0
}

# ALL CORNERS
set rows [rows_by_corner [info script]]
if {[llength $rows] == 0} {
  puts "gate enables: FAIL no session printed a row"
  exit 1
}
set failed 0
puts [format "%-7s %-9s %6s %-6s %10s  %s" corner gates count check slack_ps endpoint]
foreach row $rows {
  lassign $row corner group count check value endpoint
  if {$group eq "ahead"} {
    continue
  }
  if {$count eq "none"} {
    puts "gate enables: FAIL no $group gate at $corner"
    set failed 1
    continue
  }
  puts [format "%-7s %-9s %6s %-6s %10s  %s" $corner $group $count $check $value $endpoint]
  if {$value < 0} {
    set failed 1
  }
}
foreach row $rows {
  lassign $row corner group count least mean most
  if {$group eq "ahead" && $count ne "none"} {
    puts [format "%-7s clock ahead of the registers at %s gates: %.1f to %.1f ps, mean %.1f ps" \
      $corner $count $least $most $mean]
  }
}
if {$failed} {
  puts "gate enables: FAIL"
  exit 1
}
puts "gate enables: PASS, no negative slack at the gate enables"
