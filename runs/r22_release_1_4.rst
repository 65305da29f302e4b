R22 release 1.4
===============

Run R22 is the release run of 1.4. ``make signoff`` was run on a clean clone
of commit d67d6b8, with an empty HOME and ``build/`` a link to an empty
folder under /var/cache, with a 16 GB swap file on the machine and no
report sessions beside it (run R21, the first attempt, had lost a sign-off
to the out-of-memory kill). It rebuilt 1.0, applied ECO 1, built the grade, the
low-power build and its layout with spare cells, signed off the five
configurations under the release bars, two side by side, ran the own checks
of each database and wrote the views of 1.1, 1.2, 1.3 and 1.4. It took 192
minutes (11,513 s) on 15 cores and exited 0 with all 15 steps passed. CI of
commit 5e812cf ran beside it from 03:44 for 43 minutes. The largest memory
use seen was 31 GB of 47, with no swap used.

Timeline
--------

.. code-block:: text

   02:01:34 start build
   02:14:52 end build after 798 s
   02:14:52 start own-checks, signoff-dcc, signoff-dcc_1250
   03:05:11 end signoff-dcc after 3019 s, start signoff-dcc_eco1
   03:11:24 end signoff-dcc_1250 after 3392 s, start signoff-dcc_spare
   03:53:11 end signoff-dcc_eco1 after 2880 s, start signoff-dcc_lp
   04:05:23 end signoff-dcc_spare after 3239 s
   04:37:14 end signoff-dcc_lp after 2643 s
   own checks one after another: dcc 2595 s, 1250 2883 s, eco1 1719 s, lp 1660 s, spare 1526 s (05:07:55)
   hand-offs 1.1, 1.2, 1.3 and 1.4: 05:07:55 to 05:13:27
   signoff: all 15 steps passed
   make signoff exit 0 after 11513 s

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dcc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_spare: 31 passed; not applicable: antenna, rebuilt, levels
   dcc_spare frozen: ports, pins, pin_order, outline: 0 changes against 1.0's final DEF
   dcc_spare faults: 2 of 2 caught (record_extra_stage by the bench, moved_pin by frozen:pins)
   dcc_spare record: 20 of 20 items passed (power_mw 68.457, setup_slack_ns 0.038951,
                     hold_slack_ns 0.011333, cell_area_um2 7274.9)

Rebuilt files
-------------

================================ ================ ==============================
File                             sha256 (R22)     Against
================================ ================ ==============================
1.0 netlist (synth)              e23d41e7ff8d3801 equal to R18
1.0 final DEF                    6509dd0943b8aa33 equal to R18
1.0 GDS                          5ae7f712da42e1b2 equal to R18
1.1 final DEF                    1c78d5b5bbd4186b equal to R18
1.1 GDS                          320588f24c1420be equal to R18
1.2 netlist (synth)              14cd169c01e3c47b equal to R18
1.2 final DEF                    cfb08c48e1327b7d equal to R18
1.2 GDS                          af08dec5b0ca0684 equal to R18
1.3 netlist (synth)              963d463860af22e1 equal to R18
1.3 final DEF                    a63ac661b762fd6a equal to R18
1.3 GDS                          9a7a3a78b9d2e706 equal to R18
1.4 final DEF                    88331e49b820424a equal to R20
1.4 GDS                          d2e2275b186277d9 equal to R20
1.4 final netlist                d28f80fe909dcebd equal to R20
================================ ================ ==============================

Own checks and hand-off
-----------------------

The own checks passed on the five databases. On 1.4 (``make
own-checks-spare``, on sign-off's parasitics):

.. code-block:: text

   slow   dq0_clk      763     0     175.6     231.3    55.7  ok
   slow   ca_clk       230     0     144.8     190.4    45.6  ok
   slow   dq1_clk      763     0     173.6     229.9    56.3  ok
   slow   core_clk    9816     8     297.5     331.7    34.2  ok
   slow: 148 spare flip-flops with their clock tied low
   SLVT share: 961 of 38310 cells, 2.5% (limit 32%) ok; RVT 34716, LVT 2633
   Lane data sheet: build/spare/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   SCAN PASS 16 chains, 11556 flops, 3020 output bits checked
   POWER RATIO PASS: idle is 2.3% of full load (limit 15%)
   lp floorplan: listed miss, utilization below the band on the frozen outline; every other item passed
   with spares: FAIL  start: utilization 52.73% of 34671 um2 (cells 7044, macros 11236)
   shift exceptions: PASS, 8 exceptions
   SPARE PASS: 74 clusters, 1110 cells (tie cells included), 135.9439 um2 of spare cells,
               11648 registers within 18.0 um (worst 16.848 um)
   spare check test: 7 passed, 0 failed
   ROW dq0 capture_registers 72 buffer_depth 2:72; ca 15 4:15; dq1 72 2:72
   gate test enable: PASS, scan_en reaches SE of all 1276 clock gates
   spare map: equal to doc/spare_map.rst

The starting utilization is 51.74% after the scan swap, as the check
measures every build, and 52.73% after the spare stage, which also counts
the 207 um2 that the scan stitch adds (52.33% before the spares). The
spares add 0.39 points.

The hand-offs of 1.1, 1.2, 1.3 and 1.4 passed their view checks. On 1.4
(``make handoff``):

.. code-block:: text

   SPEF PASS: +0.00% of the reference total, 2.0% allowed (56.956 pF on 39002 nets)
   views: LEF SIZE and 415 pins equal to build/handoff_1.1/dcc.lef
   views: SS lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: FF lane pins 159, setup within 0.1 ps, hold within 0.1 ps
   views: PASS

The 1.3 views (``make handoff-1.3``) lie within 3.8 ps of their data sheet,
as in R18.

The spare count and area, the clock buffers behind the gates, the lane
capture depth, the power split, the worst paths, the Vt mix, WNS, TNS, hold,
overflow and DRC count of this database are those of run R20
(runs/r20_spare_first.rst), since the database is byte-identical to R20's
and every sign-off figure equals R20's row in runs/signoff.csv.

CI on a fresh clone of commit 5e812cf with an empty HOME ran beside this
run: 23 passed, 0 failed in 2,604 s, slowed by the release run (1,815 s on
commit acc31ac beside one sign-off). 5e812cf holds d67d6b8 with records,
documents, the rules of the lane moves on like parasitics and the trace of
the clock depth script, none of which CI runs.
