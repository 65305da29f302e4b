source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set final_db [file join $build_dir 6_final.odb]

# ABSTRACT, NETLIST AND PARASITICS
# Every routing layer is blocked over the die in the abstract, so the top
# routes over the block only above M7 and reaches the pins at the edge.
if {$view eq "abstract"} {
  read_physical_libraries
  read_libraries
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $top_module.lef]
  write_verilog -remove_cells [concat [list $tap_master] $filler_cells] \
    [file join $handoff_dir $top_module.v]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $handoff_dir $top_module.spef]
  exit
}

# TIMING VIEW
# A view is written in a session with only its own corner loaded. With the
# slow and fast libraries together, the fast view took the slow clock-to-output
# delays, which would hide hold misses at the top.
if {$view ni {SS TT FF}} {
  error "Hand-off: no view $view"
}
foreach flavor $lib_flavors {
  dict for {group release} $lib_groups {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${view}_nldm_${release}.lib*]
  }
}
read_liberty $macro_lib
read_db $final_db

# The view's constraints are the functional ones without the input driving
# cell, whose delay would otherwise be counted into every arc of the view.
read_constraints 1 [file join $handoff_dir view.sdc]
apply_design_settings
read_spef [file join $handoff_dir $top_module.spef]

report_checks -path_delay min_max -format end -group_path_count 5
write_timing_model -library_name ${top_module}_$view -cell_name $top_module \
  [file join $handoff_dir ${top_module}_$view.lib]
