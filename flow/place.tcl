source [file join [file dirname [info script]] setup.tcl]

switch $::env(FLOW_STEP) {
  global {
    load_stage 2_scan_swap

    # GLOBAL PLACEMENT
    global_placement -timing_driven -routability_driven \
      -density $place_density -random_seed $place_seed
    report_clock_slacks 3_1_global_place

    save_stage 3_1_global_place
  }
  detail {
    load_stage $place_detail_source
    estimate_parasitics -placement

    # ELECTRICAL REPAIR
    buffer_ports -inputs -outputs
    repair_design_with_enable_free -slew_margin $place_slew_margin -cap_margin $place_cap_margin
    adopt_fence_cells
    detailed_placement

    # SETUP REPAIR
    estimate_parasitics -placement
    repair_timing -setup
    buffer_bare_ports
    adopt_fence_cells
    detailed_placement
    check_placement

    estimate_parasitics -placement
    report_clock_slacks 3_place
    source [file join [file dirname [info script]] place_checks.tcl]
    save_stage 3_place
    write_verilog -remove_cells [list $tap_master] [file join $build_dir 3_place.v]

    # ROUTABILITY ESTIMATE
    # The routes are not saved. They only tell the overflow left after placement.
    global_route -allow_congestion -verbose -congestion_report_file [file join $build_dir 3_place.congestion.rpt]
  }
  default {
    error "Placement: unknown step $::env(FLOW_STEP)"
  }
}
