R20 release 1.4: first layout and sign-off with spare cells
===========================================================

Run R20 laid out the synthesized netlist of 1.3 (963d4638, unchanged) with the
spare stage and the tree rules of 1.4 (flow of commit c4bf4db, ``make
spare-layout`` at eight threads, 3 minutes), and signed it off with
``signoff run signoff/dcc_spare.toml -j 8`` (46 minutes, beside CI of commit
acc31ac). The layout picture with every cluster marked is
runs/img/dcc_spare_r20.png.

.. code-block:: text

   SIGNOFF FAIL dcc_spare (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   error run: runs/signoff.csv has no row for dcc_spare: run once with --record, and commit it
   goals: power_mw 68.457 (at most 72.6), power_mw 68.457 (at most 68.8131), bench 355, die 36633 um2
   frozen: ports, pins, pin_order, outline: 0 changes
   faults: 2 of 2 caught

Every other check passed. The only failure was the missing record, so the
rows of dcc_spare in runs/signoff.csv were written from this run's
report.json (the figures line of the record check, six significant
digits).

Before this run
---------------

- The first layout (grid pitch 18 um) gave 70 clusters. The spare check found
  the flip-flops' clock pins on no net, because the insertion tied SIGNAL pins
  alone and CLK is a CLOCK pin, and the tie cells of the fence clusters
  outside their fences, because the fence step adopts cells of type CORE only
  and tie cells are CORE TIELOW and TIEHIGH. A sign-off started on that
  layout was stopped. Both were fixed in the insertion script (commit c4bf4db).
- With the 1 um margin for moves in detailed placement, the 18 um grid left
  26 registers out of reach of a grid site (95 clusters). A 17 um grid covers
  them itself: 74 clusters, 72 from the grid and 2 added for reach.

Spare cells
-----------

=============================== ==========================================
Clusters                        74 (68 in the core, 3 in fence_dq0, 2 in
                                fence_dq1, 1 in fence_ca)
Cells                           1,110 (15 a cluster, tie cells included)
Area                            135.94 um2
Leakage                         70 nW at TT, 0.93 uW at SS (Liberty means)
Registers within 18 um          11,648 of 11,648, worst 16.848 um
                                (u_table.conflict_q[0])
Spare check on the final DEF    SPARE PASS, 6 of 6 items
=============================== ==========================================

Clock trees
-----------

========================================= ========== ========== ==========
Figure                                    1.1        1.3        1.4 (R20)
========================================= ========== ========== ==========
Gates driving their registers directly    -          9 of 1,272 1,261
Core clock buffers                        319        1,281      496
Clock buffers, all clocks                 467        1,715      593
Lane capture depth DQ / CA (buffers)      3 / 5      4 / 7      2 / 4
core_clk at SS (ps)                       290-313    303-335    298-332
dq0_clk at SS (ps)                        206-211    262-285    176-231
ca_clk at SS (ps)                         163-168    223-235    145-190
dq1_clk at SS (ps)                        211-217    257-274    174-230
========================================= ========== ========== ==========

The clock figures of 1.1 and 1.3 come from their own checks in R18 on the
reports' own extraction, those of 1.4 from the clock report on sign-off's
parasitics. The lanes now spread over 46 to 56 ps (limit 80 ps), because the
gated FIFO words come a gate delay after the capture registers. The capture
clock is 30 ps earlier than in 1.1 and 87 ps earlier than in 1.3 on dq0.

Lane capture clock, buffer by buffer
------------------------------------

``CLOCK_DEPTH_TRACE=1`` of scripts/clock_depth.tcl lists the clock path of
the first capture register of each lane, from the register back to the
clock pin. CA in the three releases (R18's 1.1 and 1.3 databases, R20's):

.. code-block:: text

   1.1  capture_ca_q[0] <- BUFx12 leaf (9 sinks) <- BUFx12 (1) <- BUFx12 (3) <- BUFx4 (1) <- BUFx12 root (2) <- ca_clk
   1.3  capture_ca_q[0] <- BUFx8 leaf (6 sinks) <- BUFx4 (5) <- BUFx8 (1) <- BUFx8 (1) <- BUFx4 (1) <- BUFx4 (1)
                        <- BUFx12 root (2) <- ca_clk
   1.4  capture_ca_q[0] <- BUFx4 leaf (10 sinks) <- BUFx4 (1) <- BUFx4 (2) <- BUFx12 root (3) <- ca_clk

In 1.3 four of the buffers drive one sink each: they are delay that the tree
builder put in to meet the gated branch, whose root gate, its tree and the
BUFx12 behind each inferred gate came later. DQ0 shows the same in one level
(1.1: root gate, three BUFx12; 1.3: root gate, BUFx12, BUFx12, a BUFx4 with
one sink and a BUFx4 leaf). In 1.4 the dq0 capture registers hang on the
root gate's BUFx24 and one BUFx12f leaf, and CA keeps two buffers with one
sink, the least that its pin tree needed against the root gate's branch.

Lane moves
----------

scripts/lane_path_delays.tcl and lane_path_moves.py (``make
spare-lane-moves``) split every move of more than 5 ps of the 1.4 data sheet
against 1.1's and 1.3's into data path, capture clock and library parts:
runs/lane_moves_1_4_vs_1_1.rst (570 moves) and runs/lane_moves_1_4_vs_1_3.rst
(589 moves). Each matches the moves that the data sheet comparison lists.
Means over the lane pins at SS against 1.3:

==== ===== ============== ============== ============== ==============
Lane Check Clock arrival  Data delay     Requirement    Moved pins
           1.3 / 1.4      1.3 / 1.4      1.3 / 1.4
==== ===== ============== ============== ============== ==============
dq0  setup 186.5 / 113.9  268.8 / 132.3  139.8 / 79.7   72
dq0  hold  220.8 / 135.8  184.7 / 89.6   30.0 / 39.8    68
ca   setup 169.7 / 97.7   211.2 / 96.0   104.5 / 59.8   15
ca   hold  192.7 / 111.9  142.0 / 74.1   42.4 / 37.6    6
dq1  setup 181.8 / 112.8  268.3 / 132.6  144.3 / 81.9   72
dq1  hold  216.9 / 134.8  184.8 / 90.5   25.9 / 37.1    66
==== ===== ============== ============== ============== ==============

The capture clock comes 72 to 85 ps earlier, and hold repair put about
100 ps less delay on the data paths, which takes 60 ps off every DQ setup
requirement. dq0_data[0] reaches its register through three HB3 delay cells
and its port buffer in 1.3, two HB3 in 1.1, and one HB4 in 1.4.
Hold requirements rise by about 10 ps on DQ, since the repair keeps the
margin that it aims at and no more.

The 1.4 sheet is on sign-off's parasitics and the older sheets on the
reports' own extraction. ``make spare-lane-moves-own`` measures 1.4 on the
reports' own extraction too: against 1.1 and 1.3 the moves keep their
sizes within a few ps (467 and 461 moves), and the extraction itself moves
168 hold figures by 5.0 to 5.5 ps, every one of them in the clock part: the
via resistance on the capture clock path (runs/lane_moves_1_4_extraction.rst).

Power
-----

``make power-split POWER_RUN=build/signoff/dcc_spare`` on the run's power
folder: 68.457 mW, equal to sign-off's power_mw (+0.00%).

=================== ======= ======= ======= ===============================
Group (mW)          1.1     1.3     1.4     Cells in 1.4
=================== ======= ======= ======= ===============================
Clock network       6.918   7.082   6.784   1,276 gates, 593 buffers
Registers           16.184  8.518   8.533   11,796; clock pins 6.412 mW
Logic               4.342   3.826   3.753   24,486, the spares among them
SRAMs               49.348  49.387  49.387  8
Total               76.792  68.813  68.457
=================== ======= ======= ======= ===============================

=========================== ============ ============ ============
Clock network               1.1          1.3          1.4
=========================== ============ ============ ============
Power (mW)                  6.918        7.082        6.784
Clock gates                 4            1,276        1,276
Clock buffers, all clocks   467          1,715        593
Register clock pins         11,648       11,648       11,648 (and
                                                      148 tied)
Clock pin power (mW)        14.459       6.400        6.412
=========================== ============ ============ ============

The clock network draws 0.298 mW less than in 1.3 with 1,122 fewer buffers.
The register clock pins stay at 6.4 mW, since the same registers sit behind
the same gates. The 1.1 and 1.3 figures are R17's split of the R18
databases.

Timing and layout
-----------------

=============================== ============ ========== ========= ==========
Stage                           core_clk WNS Hold       Overflow  DRC
=============================== ============ ========== ========= ==========
Global placement                -7.3 ps      +19.3 ps
Placement with spares           +36.3 ps     +19.3 ps
Clock tree (repaired)           +28.8 ps     +5.2 ps
Global route (repaired)         +29.4 ps     +5.5 ps    39 tracks
Detailed route                  +34.2 ps     +7.3 ps              0
ECO rounds                      +34.2 ps     +14.0 ps             0
Sign-off                        +39.0 ps     +11.3 ps             0
=============================== ============ ========== ========= ==========

The global router's last overflow was 39 tracks on 39 edges that all kept
free tracks, and detailed routing left no violation. Sign-off's worst paths:

.. code-block:: text

   setup/func/SS: 0.038951 ns, u_regs.mr2_q[3] to u_table.pair_conflict_q
   hold/shift/FF: 0.011333 ns, scan_in[14] to u_apb.refuse_q/SI
   hold/func/FF: 0.011894 ns, scan_in[1] to u_ca.capture_ca_q[6]/SI
   slew/func/TT: 31.05 ps (at most 60), u_shadow.read_pair3_q[95]/CLK

TNS is 0 in both modes at SS, TT and FF. The clock gating checks at the
enables of the 1,272 inferred gates, on sign-off's parasitics (``make
spare-gate-slack``), hold +106.0 ps of setup and +108.1 ps of hold at SS and
+262.9 / +50.6 ps at FF, with the clock reaching a gate 29.8 to 71.6 ps
ahead of its registers at SS. The threshold voltage mix is 961
SLVT (2.5%), 2,633 LVT and 34,716 RVT of 38,310 cells. IR drop is 2.42% on
VDD and 2.01% on VSS.

Views and data sheet
--------------------

The first hand-off of 1.4 failed its view check: the FF hold of
dq1_data[50] was 36.0 ps in the lane data sheet and 41.8 ps in the Liberty
view, 5.8 ps apart (bound 5.0 ps), with a median of 4.2 ps over the lane
pins. The data sheet's own extraction leaves out the via resistance that
sign-off's extractor counts. With the shallower lane trees more of the
capture clock path is wire and vias, so the sheet read hold a few ps low.
The reports of 1.4 now read sign-off's parasitics, and its Liberty views
are timed on the open extractor's SPEF, which equals sign-off's. ``make
handoff`` on this database then passed:

.. code-block:: text

   SPEF PASS: +0.00% of the reference total, 2.0% allowed (56.956 pF)
   views: LEF SIZE and 415 pins equal to build/handoff_1.1/dcc.lef
   views: SS lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: FF lane pins 159, setup within 0.1 ps, hold within 0.1 ps

The data sheet of 1.4 is doc/lane_datasheet_1_4.rst. On sign-off's
parasitics its worst windows at SS are 85.5 / 44.0 ps (dq0), 68.1 / 45.4 ps
(ca) and 91.2 / 44.0 ps (dq1) of setup and hold, and no pin lies outside
the 80 ps / 500 ps window at SS or FF.

The own checks of 1.4 were run one by one on this database: scan shift
simulation (16 chains, 11,556 flops), floorplan (the listed utilization
miss alone, 51.74%), shift exceptions, the spare check and its test, the
gate test enables (1,276 gates), the spare map, the clock depth and the
layout checks all passed. The check of the gate test enables first failed
on the spare BUFx4f, whose output is open; it now passes over a buffer that
drives nothing. The clock report first failed on the 148 spare flip-flops,
which have no clock; it now lists them apart and still fails on any other
register without one.
