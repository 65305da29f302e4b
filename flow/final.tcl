source [file join [file dirname [info script]] setup.tcl]
set source_stage $::env(FLOW_STEP)
load_stage $source_stage 1

# ROUTING CHECK
# The final database is taken only from a routing without checker markers.
set markers [count_violations [file join $build_dir $source_stage.drc.rpt]]
if {$markers > 0} {
  error "Final: $source_stage has $markers router violations"
}

# FILL
# Every gap in the rows is filled, so that each n-well reaches a tap. Fill that
# the source stage already placed stays.
filler_placement $filler_cells
global_connect
check_placement

save_stage 6_final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [file join $build_dir 6_final.v]
