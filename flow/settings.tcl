# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(PNR_DIR)
set netlist_file $::env(PNR_NETLIST)
set sdc_file     $::env(PNR_SDC)
set shift_sdc_file constraints/dcc_shift.sdc
set top_module   dcc

# LIBRARIES
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x128
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# Setup is closed at SS and hold at FF. The SRAM has a typical view only,
# which the SDC derates.
set lib_corners  {slow SS fast FF}
set lib_flavors  {RVT LVT SLVT}
set lib_groups   {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}   ;# release of each
set macro_lib    $platform_dir/lib/NLDM/$macro_master.lib

# Scan flops and clock gates come only from the netlist and the scan swap. The
# x1p and xp strengths are barred for routability, as in the platform.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# FLOORPLAN
# The outline is frozen with the RTL, at the boxes that 54% starting
# utilization gave on the frozen netlist. A netlist that moves the utilization
# out of the floorplan check's band needs a new outline, by plan decision.
set die_box          {0 0 204.336 179.28}
set core_box         {2.16 3.78 202.176 177.12}
set core_utilization 0.54
set pair_channel     16.56                  ;# between the two macros of a pair
set macro_halo       1.08                   ;# 20 sites, leaves channel rows of 14.4 um
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set max_aspect       1.3

# Macro pairs sit west to east as pair 0 to 3. The instance name tells the
# half (low for DQ0, high for DQ1) and the pair, and the low macro stands west.
set macro_pair_regex {u_sram_(low|high)_(\d+)}
set macro_pair_order {low high}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}
set lane_order            {dq0 ca dq1}      ;# north to south on the west edge
set lane_clock(dq0) dq0_clk
set lane_clock(ca)  ca_clk
set lane_clock(dq1) dq1_clk
set lane_port_patterns(dq0) {dq0_*}
set lane_port_patterns(ca)  {ca_*}
set lane_port_patterns(dq1) {dq1_*}
set east_port_groups      {{trace_*} {apb_*}}   ;# north to south on the east edge
set south_ports           {core_clk core_rst_n}

# LANE FENCES
set lane_fence_density 0.55
set lane_fence_gap     1.08                 ;# free band between fences for repair buffers

# POWER GRID
set rail_width      0.018
set m5_strap        {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap        {width 0.544 pitch 10.8 offset 2.0}
set mesh_strap      {width 1.6   pitch 40.0 offset 10.0}   ;# M8 and M9, one bump per crossing
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}   ;# ohm per square, missing in the platform

# SCAN
set scan_chain_domain [dict create \
  0 dq0_clk 1 ca_clk 2 dq1_clk 3 apb_clk \
  4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 core_clk 9 core_clk \
  10 core_clk 11 core_clk 12 core_clk 13 core_clk 14 core_clk 15 core_clk]
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set sync_register_regex {\.(meta_q|sync_q)(\[\d+\])*(\$.*)?$}
set scan_swap_map [dict create \
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4 \
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4]
set scan_inverter INVx2_ASAP7_75t_R
set scan_strip_height 3.0

# PLACEMENT
set place_density     0.60
set place_seed        1
set place_slew_margin 10
set place_cap_margin  10
set port_buffer_cell  BUFx3_ASAP7_75t_R
set place_detail_source 3_2_scan_stitch     ;# stage that detailed placement starts from

# CLOCK TREE
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set clock_trunk_layers M5-M7
set clock_skew_bound  40                    ;# ps, half the skew budget
set clock_root_gates [dict create \
  core_clk u_power.u_gate.u_icg dq0_clk u_dq0.u_gate.u_icg \
  dq1_clk u_dq1.u_gate.u_icg ca_clk u_ca.u_gate.u_icg]
set gate_direct_span  0                     ;# um; 0 gives every clock gate its own tree
set gate_direct_sizes {}
set lane_trees_first  0

# TIMING REPAIR
# The delay cells are barred with the other xp cells and freed for hold repair
# alone. Lane inputs take most of them, about 100 ps each at SS, because the
# PHY's 80 ps of hold at the pin does not grow with the clock tree.
set hold_margin      5
set shift_hold_margin 10
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin     5

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set route_layer_adjustment 0.25
set extraction_rules $platform_dir/rcx_patterns.rules
set route_slew_margin 10                    ;# percent, repair at global route
set route_cap_margin  10

# FILL
# A gap takes the filler of its neighbours' threshold voltage. Decap cells are
# left out, because placed after routing they can break spacing to the wires.
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# GDS
set cell_gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set klayout_tech $platform_dir/KLayout/asap7.lyt

# ECO
# Sign-off read hold 1 to 3 ps below the flow's own extraction, and a top's
# flat timing reads hold inside a block a few ps worse than the block alone.
# The last repair therefore keeps 10 ps in hand in both modes.
set eco_hold_margin 10

# The scan ports count from the register nearest the mean clock arrival. The
# flow picks it over both corners at once and sign-off at each corner alone,
# which put the FF hold of a scan_in path 5 ps below the flow's figure.
set eco_shift_hold_margin 15
