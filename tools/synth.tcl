lassign $argv file_list sdc_file out_dir build
if {$build eq ""} { set build flat }
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# The list comes from SYNTH_LIBS in tools/synth.mk. Its first file sets the time unit (ps), and
# the SRAM view comes last.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }

# DFFHQx4 has no scan twin, and every flop must be swappable to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $line }
}
close $list_file
read_rtl -top dcc {*}$sources

# The rtl check of sign-off pairs registers by name and polarity, so none may be merged or inverted.
# A four-state run of the netlist must not show x where the RTL has a value, so choices keep what
# both arms agree on wherever runs from power-up show the cells losing it.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

if {$build eq "units"} { set_keep_hierarchy -all -across }

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates at the lane and core roots stay as instantiated, also where an enable looks constant.
set_dont_touch [get_cells *u_icg]

# Port budgets count from the mean clock arrival at the registers once the tree is built, so the
# estimate takes ideal clocks instead of putting a tree in front of every port path. The build
# aims at 95% of each period to leave room for scan flops, wires and repair in the layout.
set_clock_latency 0 [all_clocks]
set_layout_estimate -figures {aim 0.95}

# SYNTHESIS
if {$build eq "units"} {
    synthesize -effort high
    write_netlist -flat -paths $out_dir/dcc_units.v
    report_cell_usage > $out_dir/cells_by_module.txt
    exit 0
}
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/dcc_synth.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing_setup.txt
report_wns > $out_dir/slack.txt
report_tns >> $out_dir/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
