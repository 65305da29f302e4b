source [file join [file dirname [info script]] settings.tcl]

# A speed grade's own settings, named by PNR_GRADE_SETTINGS, follow the base
# settings and replace what differs. The base grade names none.
if {[info exists ::env(PNR_GRADE_SETTINGS)] && $::env(PNR_GRADE_SETTINGS) ne ""} {
  source $::env(PNR_GRADE_SETTINGS)
}

# TOOL OPTIONS
# The router build may take options beyond OpenROAD's. PNR_TOOL_OPTIONS names
# a file that sets tool_options(COMMAND) to them, and commands without an
# entry run as in OpenROAD.
array set tool_options {}
if {[info exists ::env(PNR_TOOL_OPTIONS)] && $::env(PNR_TOOL_OPTIONS) ne ""} {
  source $::env(PNR_TOOL_OPTIONS)
}

proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

# LIBRARIES
proc read_libraries {} {
  define_corners {*}[dict keys $::lib_corners]
  dict for {corner suffix} $::lib_corners {
    foreach flavor $::lib_flavors {
      dict for {group release} $::lib_groups {
        read_liberty -corner $corner \
          [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_${release}.lib*]
      }
    }
    read_liberty -corner $corner $::macro_lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# PARASITICS AND CELL CHOICE
proc apply_design_settings {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_dont_use $::dont_use_cells
}

# The routing layers need the tracks of the floorplan.
proc apply_routing_settings {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_trunk_layers
  set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer $::route_layer_adjustment
}

# DESIGN LOADING
proc load_netlist {} {
  read_physical_libraries
  read_libraries
  read_verilog $::netlist_file
  link_design $::top_module
  read_constraints 0
  apply_design_settings
}

# Behind the clock tree the constraints are read with clock_tree_built set, so
# that port delays count from the mean clock arrival, and clocks are propagated.
proc read_constraints {tree_built {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_file
  }
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {name {tree_built 0} {sdc ""}} {
  read_libraries
  read_db [file join $::build_dir $name.odb]
  read_constraints $tree_built $sdc
  apply_design_settings
  apply_routing_settings
}

proc save_stage {name} {
  global_connect
  write_db [file join $::build_dir $name.odb]
  write_def [file join $::build_dir $name.def]
}

# ELECTRICAL REPAIR
# The constraints hold scan_en by case analysis, and the timer then gives its
# buffer tree no slew, while sign-off still judges that. The enable is freed
# while the design is repaired, and set back to 0 as in the functional
# constraints.
proc repair_design_with_enable_free {args} {
  set enable [get_ports $::scan_enable_port]
  unset_case_analysis $enable
  repair_design {*}$args
  set_case_analysis 0 $enable
}

# Every port that switches must meet a buffer, and setup repair can take the
# one from buffer_ports off again (core_rst_n lost its own). A port whose net
# reaches any other cell gets a buffer again, beside the port. Clock ports are
# left to the tree, and scan_en is held by case analysis. Returns the number
# of buffers inserted.
proc buffer_bare_ports {} {
  set skipped [list $::scan_enable_port]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_name $source]
    }
  }
  set inserted 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $skipped} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [get_lib_cells -quiet -of_objects [get_cells [[$iterm getInst] getName]]]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_net
    puts "Ports: buffer inserted at $name"
    incr inserted
  }
  return $inserted
}

# GEOMETRY
proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[block] getDbUnitsPerMicron]}]
}

# NETLIST QUERIES
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# The database keeps the escapes of the netlist's names (u_a.q\[3\]).
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_synchronizer {inst} {
  return [regexp $::sync_register_regex [plain_name $inst]]
}

# Returns the scan flop that replaces a register, or nothing for registers
# that stay as they are (synchronizers, flops with asynchronous pins).
proc scan_master_for {inst} {
  if {![is_register $inst] || [is_synchronizer $inst]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)_(ASAP7.*)$} $name -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_swap_map $base]} {
    return ""
  }
  return [dict get $::scan_swap_map $base]_$suffix
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that feeds it, and returns that port's clock name.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [is_register $inst]} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# FENCES
# Cells that repair or the tree builder add join no group, and the legalizer
# would push them out of an exclusive fence. Before each detailed placement,
# a new cell that stands inside a fence joins that fence's group.
proc adopt_fence_cells {} {
  set adopted 0
  foreach region [[block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    set boxes [$region getBoundaries]
    foreach inst [[block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} {
        continue
      }
      if {![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
          break
        }
      }
    }
  }
  puts "Fences: $adopted new cells joined their fence"
}

# ROUTER REPORTS
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# TIMING REPORTS
proc slack_summary {clock delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [format "%9s %10s %7s" - - -]
  }
  return [format "%9.1f %10.1f %7d" $worst $total $failing]
}

proc report_clock_slacks {stage} {
  set report [open [file join $::build_dir $stage.slack.txt] w]
  puts $report "# generated by the $stage stage of the layout flow, slack in ps"
  puts $report [format "%-9s %9s %10s %7s %9s %10s %7s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set line [format "%-9s %s %s" $clock [slack_summary $clock max] [slack_summary $clock min]]
    puts $report $line
    puts "Slack $stage: $line"
  }
  close $report
}
