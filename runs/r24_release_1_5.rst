R24 release 1.5
===============

Run R24 is the release run of 1.5. ``make signoff`` was run on a clean clone
of commit ae1c925, with an empty HOME and ``build/`` a link to an empty
folder under /var/cache, with nothing else running on the machine. It
rebuilt 1.0 to 1.4, checked their netlists, final DEFs and GDS files against
runs/release_files.sha256, built 1.5 (the ECO 2 copy, its synthesis, the gate
check, the edit, the proof, the route and the final steps), signed off
dcc_spare (1.4) and dcc_eco2 (1.5) under the release bars side by side, ran
the own checks of both databases and wrote the 1.5 views. It took 64 minutes
(3,856 s) on 15 cores and exited 0 with all 7 steps passed.

The sign-offs of 1.0 to 1.3 (dcc, dcc_eco1, dcc_1250, dcc_lp) were not
repeated: they stand on their databases, which this run rebuilt
byte-identical to those that runs R18 and R22 signed off.

The clone lay beside the locked limits, so that sign-off compared them
(check lock). A first run of the same commit, in a clone under /var/cache
with ``build/`` likewise empty, passed all 7 steps in 3,742 s, but with no
locked limits beside it sign-off marked lock not applicable (``SIGNOFF PASS
dcc_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels``). Its
files, figures and pictures equal this run's; this run is the release run.

Timeline
--------

.. code-block:: text

   18:56:59 start build
   19:03:48 end build after 409 s (1.0 to 1.5)
   19:03:48 start release-files, signoff-dcc_spare, signoff-dcc_eco2
   19:03:49 end release-files after 1 s
   19:25:24 end signoff-dcc_spare after 1296 s, start own-checks-spare
   19:25:37 end signoff-dcc_eco2 after 1309 s
   19:44:22 end own-checks-spare after 1138 s, start own-checks-eco2
   20:00:25 end own-checks-eco2 after 963 s, start handoff
   20:01:15 end handoff after 50 s
   signoff: all 7 steps passed
   make signoff exit 0 after 3856 s

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dcc_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   dcc_eco2 lock:    2 of 2 items passed
   dcc_eco2 frozen:  base_layers, ports, pins, pin_order, outline, layer/V0, V7,
                     M8, V8, M9: 0 changes against the 1.4 final DEF
   dcc_eco2 goals:   cells_added 0, cells_removed 0, cells_moved 0,
                     cells_resized 0 (at most 0 each); nets_rerouted 14 (at
                     most 14); power_mw 68.459 (at most 68.459 and 72.6)
   dcc_eco2 faults:  eco2_without_rtl caught by bench:run/test=backpressure
                     (BENCH FAIL STATUS[3] records_lost); moved_filler caught
                     by frozen:base_layers
   dcc_eco2 equiv:   11650 of 11650 registers' next states, 163 of 163
                     outputs proved equal to the synthesised netlist
   dcc_eco2 drc:     ran 258 rules; lvs: 0 shorts, 0 of 39267 nets open
   dcc_eco2 ir:      2.4177 % on VDD, 2.0054 % on VSS (at most 3)
   dcc_eco2 record:  20 of 20 items passed
   dcc_spare record: 20 of 20 items passed (power_mw 68.457, setup_slack_ns
                     0.038951, hold_slack_ns 0.011333)

Figures of the two sign-offs:

================================ ================= =================
Figure                           1.4 (dcc_spare)   1.5 (dcc_eco2)
================================ ================= =================
Setup WNS, func SS               +38.951 ps        +38.937 ps
Setup, shift SS                  +215.8 ps         +191.2 ps
Hold, worst (shift, FF)          +11.333 ps        +11.317 ps
Hold, func FF                    +11.894 ps        +11.894 ps
Negative slack, any mode/corner  none              none
Power, workload at TT            68.4571 mW        68.4587 mW
Wire length                      382,322 um        382,383 um
Cell area                        7,274.9 um2       7,274.9 um2
IR drop, VDD / VSS               2.42% / 2.01%     2.42% / 2.01%
Mutants, all / control           29 of 30, 18/20   29 of 30, 18 of 20
Lines and branches               100% / 100%       100% / 100%
                                 (902, 359)        (908, 362)
================================ ================= =================

The shift-mode setup of 1.5 is 24.6 ps below 1.4's: its worst path ends at
u_apb.response_q[3], whose D the edit moved onto the spare gates that put
the flag into the read data (ECO notes, section The layout change); 1.4's
worst shift path ends at response_q[2]. Both keep over 190 ps.

Rebuilt files
-------------

``sha256sum --strict -c runs/release_files.sha256`` passed on all 14 files:
the netlists, final DEFs and GDS files of 1.0 to 1.3 equal R18's, and the
final DEF, GDS and netlist of 1.4 equal R22's. The files of 1.5:

================================ ================ ==============================
File                             sha256 (R24)     Against
================================ ================ ==============================
1.5 netlist (synth of the copy)  c017f73b9846058b first recorded here
1.5 final DEF                    ee43c0f9a9a6c0f6 equal to R23
1.5 GDS                          639108d36f5a34cc equal to R23
1.5 final netlist                c6bf19102b9fe444 first recorded here
================================ ================ ==============================

The four sums of 1.5 were added to runs/release_files.sha256 after this run,
so that later release runs check 1.5 too.

The change as built
-------------------

The build step of this run printed, for ECO 2 on the 1.4 database:

.. code-block:: text

   ECO 2: 6 spare cells in use: spare_016_ao22_0 spare_016_dff_0 spare_016_inv_0
          spare_016_nand2_0 spare_016_nand2_1 spare_016_nand3_0
   ECO 2: 6 spare cells connected, 14 nets to route
   ECO 2: 0 router violations after detailed routing
   ECO 2: 0 antenna violations
   ECO 2: through the change setup 129.3 ps, hold 30.8 ps; 0 slew and 0 capacitance violations

Connection lengths as the edit printed them, with the spare plan's SS delay
for that length (ECO notes, section ECO 2: records lost flag), against 18 um
and 44 ps:

================================ ========= ========= ==========================
Connection                       Length    SS delay  Against 18 um and 44 ps
================================ ========= ========= ==========================
dropped_n (_00883_) to NAND2 B   6.88 um   15 ps     within
clear_n (net2994) to AO22 A2     10.88 um  25 ps     within
clock leaf to the flip-flop      2.19 um   5 ps      within
status_low (_15946_) to NAND3 A  16.55 um  38 ps     within
status_high (_18537_) to NAND3 B 12.53 um  29 ps     within
read_n (_30711_) to NAND2 B      8.78 um   20 ps     within
nets inside the cluster          0.32 to   2 to 9 ps within
                                 2.08 um
last NAND2 to response_q[3]/D    49.06 um  119 ps    beyond; replaces the 52 um
                                                     wire of 1.4
================================ ========= ========= ==========================

The 14 nets rerouted and the 13 masks changed (M1 to M7, V1 to V6) are
those of R23, whose final DEF this run rebuilt byte for byte; sign-off's
frozen check held V0, V7, M8, V8 and M9 unchanged. Sign-off's antenna check
does not apply (the kit has no antenna rules); the router's antenna check
found 0 violations.

Own checks and hand-off
-----------------------

The own checks passed on both databases (``make own-checks-spare`` and
``make own-checks-eco2``, on sign-off's parasitics), with the listed miss of
the starting utilization on 1.4 (51.74% after the scan swap, 52.73% after
the spare stage). On 1.5:

.. code-block:: text

   slow   dq0_clk      763     0     175.6     231.3    55.7  ok
   slow   ca_clk       230     0     144.8     190.4    45.6  ok
   slow   dq1_clk      763     0     173.6     229.9    56.3  ok
   slow   core_clk    9817     8     297.5     331.7    34.2  ok
   slow: 147 spare flip-flops with their clock tied low
   SLVT share: 961 of 38310 cells, 2.5% (limit 32%) ok; RVT 34716, LVT 2633
   Lane data sheet: build/eco2/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   compare_datasheets: 165 and 165 table rows, 324 and 324 pin and corner entries, 1296 figures compared
   compare_datasheets: largest difference 0.0 ps, the figures are equal
   SCAN PASS 16 chains, 11556 flops, 3020 output bits checked
   POWER RATIO PASS: idle is 2.3% of full load (limit 15%)
   shift exceptions: PASS, 8 exceptions
   SPARE PASS: 74 clusters, 1110 cells (tie cells included), 6 of them used,
               11648 registers within 18.0 um (worst 16.848 um)
   spare map: equal to doc/spare_map_1_5.rst; its self-test 5 passed
   check_eco2_gates: 6 gates match the RTL in all 16376 states
   check_eco2_gates: self-test, a NOR2 in place of the NAND2 fails in 4094 states
   wrap test: pass records_lost ("wrap of RECORDS_DROPPED checked")
   gate test enable: PASS, scan_en reaches SE of all 1276 clock gates
   proof copy test: pass

The lane data sheet of 1.5 equals 1.4's in every figure, at both corners
(runs/lane_datasheet_1_5_vs_1_4.rst, generated by the run's comparison), so
the data sheet of 1.4 (doc/lane_datasheet_1_4.rst) stands for 1.5.

Clock leaf ``clknet_leaf_364__12673_`` of the spare flip-flop, late rising
arrivals at its sinks on each sign-off's parasitics (``make
eco2-clock-leaf``): at SS 313.0 to 313.6 ps in 1.4 and 313.8 to 314.2 ps in
1.5, the flip-flop 314.1 ps; at FF 171.3 to 171.8 ps and 171.7 to 172.1 ps.

The 1.5 views (``make handoff``):

.. code-block:: text

   SPEF PASS: +0.00% of the reference total, 2.0% allowed (56.961 pF on 39007 nets)
   views: LEF SIZE and 415 pins equal to build/eco2/reference_1_1/dcc.lef
   views: SS 177 outputs, clock to output 286.6 to 519.6 ps
   views: TT 177 outputs, clock to output 198.4 to 356.9 ps
   views: FF 177 outputs, clock to output 147.6 to 265.0 ps
   views: SS lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: FF lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: PASS
   (and the two self-tests of the view check: test: PASS)

The proof of the edited netlist against the patched synthesis, before
detailed routing, gave EQUIVALENT (exit 0) in the build step.

Gate enables
------------

After the run, on its database and sign-off's parasitics, the clock gating
checks at the gate enables (``make eco2-gate-slack``, added after this
commit, and ``make spare-gate-slack`` for 1.4), in ps:

.. code-block:: text

   corner  gates      count check    1.4     1.5
   slow    inferred    1272 setup    106.0   106.0  clockgate$_13/ENA
   slow    inferred    1272 hold     108.1   108.0  clockgate$_697/ENA
   slow    root           4 setup    183.2   183.2  u_power.u_gate.u_icg/ENA
   slow    root           4 hold     219.0   219.0  u_ca.u_gate.u_icg/ENA
   fast    inferred    1272 setup    262.9   262.9  clockgate$_683/ENA
   fast    inferred    1272 hold      50.6    50.6  clockgate$_723/ENA
   gate enables: PASS, no negative slack at the gate enables

Picture
-------

The final DEF and GDS are byte-identical to R23's, and so are the pictures
that this run drew (``make eco2-picture``): img/dcc_eco2_zoom_r23.png, the
cluster and the rerouted nets, 1.4 left and 1.5 right, and
img/dcc_route_r23.png, the whole routed block.

.. image:: img/dcc_eco2_zoom_r23.png

CI
--

After the run, ``.ci/run`` on a fresh clone of commit 270a382 (the record
commit of this run, which holds ae1c925 with the eco2-gate-slack target,
records and documents) with an empty HOME and ``build/`` a link to an empty
folder, with nothing else running on the machine: ``26 passed, 0 failed``,
exit 0 after 815 s (1,522 s in R23 on the earlier machine).

Not measured
------------

The largest memory use was not measured in this run.
