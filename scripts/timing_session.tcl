foreach {name value} {
  FLOW_HOME /opt/orfs/flow
  PNR_DIR build/pnr
  PNR_NETLIST build/synth/dcc_synth.v
  PNR_SDC constraints/dcc_func.sdc
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
# PNR_REPORT_DEF names the layout, by default the final one. Where
# PNR_REPORT_SPEF_DIR holds SS.spef and FF.spef, such as the parasitics folder of a
# sign-off run, those files are read. Otherwise the layout is extracted once
# and the file is kept beside the reports.
set report_dir [file join $build_dir reports]
set report_def [file join $build_dir 6_final.def]
if {[info exists ::env(PNR_REPORT_DEF)]} {
  set report_def $::env(PNR_REPORT_DEF)
}
set report_spef_dir ""
if {[info exists ::env(PNR_REPORT_SPEF_DIR)]} {
  set report_spef_dir $::env(PNR_REPORT_SPEF_DIR)
}

# Runs a script once for each corner, each in a session of its own so that
# only one corner is loaded, and returns the words that the sessions print
# after ROW, each list led by its corner.
proc rows_by_corner {script} {
  set openroad openroad
  if {[info exists ::env(OPENROAD)]} {
    set openroad $::env(OPENROAD)
  }
  set rows {}
  foreach corner [dict keys $::lib_corners] {
    set ::env(PNR_REPORT_CORNER) $corner
    if {[catch {exec $openroad -no_splash -exit $script 2>@1} output]} {
      puts [join [lrange [split $output \n] end-15 end] \n]
      error "the session at the $corner corner failed"
    }
    foreach line [split $output \n] {
      if {[regexp {^ROW (.*)$} $line -> words]} {
        lappend rows [list $corner {*}$words]
      }
    }
  }
  unset ::env(PNR_REPORT_CORNER)
  return $rows
}

proc load_corner {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  set suffix [dict get $::lib_corners $corner]
  foreach flavor $::lib_flavors {
    dict for {group release} $::lib_groups {
      read_liberty [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_${release}.lib*]
    }
  }
  read_liberty $::macro_lib
  read_def $::report_def

  # The trace and APB budgets that follow the tree play no part here, so the
  # constraints are read as before the tree, which spares the search for the
  # mean arrival. The lane inputs count from their clock pins either way.
  set ::clock_tree_built 0
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]

  # PARASITICS
  set spef [file join $::report_spef_dir $suffix.spef]
  if {$::report_spef_dir ne "" && ![file exists $spef]} {
    error "no parasitics $spef"
  }
  if {$::report_spef_dir eq ""} {
    file mkdir $::report_dir
    set spef [file join $::report_dir [file rootname [file tail $::report_def]].spef]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::report_def]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::extraction_rules
      write_spef $spef
    }
  }
  read_spef $spef
  puts "Session: $::report_def at $corner with $spef"
}
