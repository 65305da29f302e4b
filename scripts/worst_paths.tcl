# Worst setup paths of one clock on a saved stage, with the unit of each end.
# PNR_DIR, PNR_NETLIST and PNR_SDC as for the flow; WORST_STAGE names the
# stage (3_place, 4_cts, 5_route, ...), WORST_CLOCK the clock (core_clk) and
# WORST_COUNT the number of endpoints (20). Stages after the clock tree are
# timed on the propagated tree.
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(WORST_STAGE)
set clock [expr {[info exists ::env(WORST_CLOCK)] ? $::env(WORST_CLOCK) : "core_clk"}]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]
set tree_built [expr {[string index $stage 0] >= 4}]

load_stage $stage $tree_built
if {$tree_built && [file exists [file join $build_dir $stage.spef]]} {
  read_spef [file join $build_dir $stage.spef]
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
puts [format "%-4s %9s %6s  %-14s %-14s %s" rank slack_ps levels from_unit to_unit "start -> end"]
set rank 0
foreach path $paths {
  incr rank
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set levels [expr {[llength [get_property $path points]] / 2}]
  puts [format "%-4d %9.1f %6d  %-14s %-14s %s -> %s" $rank [expr {[get_property $path slack] * 1.0}] $levels \
    [unit_of $start] [unit_of $end] $start $end]
}
