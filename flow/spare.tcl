# SETTINGS OF RELEASE 1.4, THE LOW-POWER BUILD WITH SPARE CELLS
# Read after flow/settings.tcl when PNR_GRADE_SETTINGS names this file. The
# build takes the netlist, pins and settings of release 1.3 and adds the spare
# cells and the clock tree rules below.
source [file join [file dirname [info script]] lp.tcl]

# SPARE CELLS
# Every cluster holds the same cells. The mix and the reach are derived in the
# plan (The spare cells of release 1.4).
set spare_cells {
  inv    INVx2_ASAP7_75t_R     2
  nand2  NAND2x1_ASAP7_75t_R   2
  nor2   NOR2x1_ASAP7_75t_R    2
  nand3  NAND3x1_ASAP7_75t_R   1
  ao22   AO22x1_ASAP7_75t_R    1
  oai21  OAI21x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R    1
  buf    BUFx4f_ASAP7_75t_R    1
  dff    DFFHQNx1_ASAP7_75t_R  2
  tiehi  TIEHIx1_ASAP7_75t_R   1
}
set spare_tie_cell    TIELOx1_ASAP7_75t_R   ;# one per cluster, drives every spare input of the cluster
set spare_reach       18.0                  ;# um, Manhattan, register to cluster site
set spare_place_margin 1.0                  ;# um, registers' moves in detailed placement
set spare_pitch       17.0                  ;# um, grid of candidate sites, the reach less the margin
set spare_site_radius 5.0                   ;# um, a spare cell's origin from its cluster site
set spare_own_units   {u_table}             ;# units that get a cluster inside their registers' box

# PLACEMENT
set place_detail_source 3_3_spares

# CLOCK TREE
# A clock gate drives its registers itself where they lie within
# gate_direct_span of it, sized by that span. Wider gates get a tree.
set gate_direct_span  30.0                  ;# um, half perimeter of the gate and its registers
set gate_direct_sizes {20.0 ICGx2_ASAP7_75t_R 30.0 ICGx3_ASAP7_75t_R}

# The lane trees behind the root gates are built first, with the inferred
# gates counted as plain sinks, so that the capture registers do not wait for
# the gates. The lane port trees are then balanced against them.
set lane_trees_first 1
