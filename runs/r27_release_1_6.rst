R27 release 1.6
===============

Run R27 is the release run of 1.6. ``make signoff`` was run on a clean clone
of commit ee794e6 beside the locked limits, with an empty HOME, ``build/`` a
link to an empty folder under /var/cache, and nothing else running on the
machine. It built 1.0, 1.2, 1.3 and 1.4 and checked their netlists, final
DEFs and GDS files against runs/release_files.sha256, built 1.6 (the ECO 3
copy, its synthesis and the layout with flow/eco3.tcl) and checked it against
R26's sums, signed off dcc_eco3 under the release bars, ran the capacity runs
and the own checks of 1.6 and wrote the 1.6 views. It took 44 minutes
(2,662 s) on 15 cores and exited 0 with all 6 steps passed.

The sign-offs of 1.0 to 1.4 were not repeated: they stand on their
databases, which this run rebuilt byte-identical to those that runs R18 and
R22 signed off. The ECO layouts of 1.1 and 1.5 are no longer part of the run
(README, Releases); make signoff at ae1c925 rebuilt both byte-identical in
run R24.

Timeline
--------

.. code-block:: text

   06:22:07 start build
   06:30:36 end build after 509 s (1.0, 1.2, 1.3, 1.4 and 1.6)
   06:30:36 start release-files, signoff-dcc_eco3
   06:30:37 end release-files after 1 s (16 files OK)
   06:30:46 end eco3-capacity after 9 s
   06:53:08 end signoff-dcc_eco3 after 1352 s, start own-checks-eco3
   07:05:44 end own-checks-eco3 after 756 s, start handoff
   07:06:29 end handoff after 45 s
   signoff: all 6 steps passed
   make signoff exit 0 after 2662 s

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       20 of 20 items passed
   figures: power_mw=69.123 setup_slack_ns=0.047463 hold_slack_ns=0.003928
            synth_cells=35214 cell_area_um2=7991.6 wire_length_um=4.2031e+05
   SIGNOFF PASS dcc_eco3: 31 passed; not applicable: antenna, rebuilt, levels

The crossing check passed with the APB acknowledge's entry as the RTL is,
without the core-down flag as a clear (its gated_by line is gone).

Capacity
--------

.. code-block:: text

   pass  workload at 1.25 ns, FIGURE bursts_per_kcycle 499
   pass  capacity seed 134, DQ1 -2.96 lane cycles after DQ0: BURSTS_CHECKED 3000 of 3000,
         MISSING_BURSTS 0, ALIGN_SLIPS 0, 0 unexpected and 0 missed records
   pass  capacity seed 174, DQ1 3.00 lane cycles after DQ0: BURSTS_CHECKED 3000 of 3000, ...
   capacity: 17 passed, 0 failed

The workload at a 1.25 ns core clock retires 4,000 bursts in 7,998 core
cycles, one every two, and reports 499 because the figure rounds down. Every
one of the 16 seeds also passes the fixed case of 1,000 reads back to back.

Own checks and views
--------------------

.. code-block:: text

   slow   dq0_clk     1423     0     199.2     251.1    51.9  ok
   slow   ca_clk       230     0     144.8     188.6    43.7  ok
   slow   dq1_clk     1423     0     200.0     260.5    60.5  ok
   slow   core_clk    9844     8     300.1     332.7    32.6  ok
   SLVT share: 1202 of 41334 cells, 2.9% (limit 32%) ok
   Lane data sheet: build/eco3/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   SCAN PASS 16 chains, 12896 flops, 11168 output bits checked
   POWER RATIO PASS: idle is 2.4% of full load (limit 15%)
   eco3 floorplan: listed miss, utilization below the band on the frozen outline; every other item passed
   SPARE PASS: 80 clusters, 1200 cells (tie cells included), 146.9664 um2 of spare cells,
               12996 registers within 18.0 um (worst 16.956 um)
   gate test enable: PASS, scan_en reaches SE of all 1500 clock gates
   SPEF PASS: +0.00% of the reference total, 2.0% allowed
   views: LEF SIZE and 415 pins equal to build/eco3/reference_1_0/dcc.lef
   views: SS lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: FF lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: PASS

Every figure equals R26's, whose database this run rebuilt byte-identical.
The layout picture is R26's (runs/img/dcc_route_r26.png).

What failed or went unchecked
-----------------------------

- The starting utilization, 53.67% against the band's 53.75 to 54.25%, is
  the listed miss.
- Peak memory was not measured.
- The clock gate enables were not timed in this run. On R26's database,
  which this run rebuilt byte-identical, they keep +123.8 ps of setup and
  +103.0 ps of hold at SS (``make eco3-gate-slack``, after the run).
- CI of commit 3a32875 ran alone on a fresh clone with an empty HOME after
  the run: 31 passed, 0 failed, in 852 s.
