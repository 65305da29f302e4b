R18 release 1.3
===============

Run R18 is the release run of 1.3. ``make signoff`` was run on a clean clone
of commit 409345d, with an empty HOME and ``build/`` a link to an empty
folder under /var/cache. It rebuilt 1.0, applied ECO 1, built the 1.25 GHz
grade and the low-power build from the 1.1 sources, signed off the four
configurations one after the other under the release bars, ran the own
checks of each database beside its sign-off, and wrote the views of 1.1, 1.2
and 1.3. It took 193 minutes (11,553 s) on 15 cores, with CI of commit 74d20cd beside it
for the first 36 minutes, and exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dcc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_lp: 31 passed; not applicable: antenna, rebuilt, levels
   dcc_lp frozen: ports, pins, pin_order, outline: 0 changes against 1.0's final DEF
   dcc_lp faults: record_extra_stage caught by the bench (record_within_latency),
                  moved_pin caught by frozen:pins (1 change: apb_clk)
   dcc_lp record: every figure equals its row of runs/signoff.csv (power_mw 68.813,
                  setup_slack_ns 0.031467, hold_slack_ns 0.010558, synth_cells 32520)

Rebuilt files
-------------

================================ ================ ==============================
File                             sha256 (R18)     Against
================================ ================ ==============================
1.0 netlist (synth)              e23d41e7ff8d3801 equal to R14
1.0 final DEF                    6509dd0943b8aa33 equal to R14
1.0 GDS                          5ae7f712da42e1b2 equal to R14
1.1 final DEF                    1c78d5b5bbd4186b equal to R14
1.1 GDS                          320588f24c1420be equal to R14
1.2 netlist (synth)              14cd169c01e3c47b equal to R14
1.2 final DEF                    cfb08c48e1327b7d equal to R14
1.2 GDS                          af08dec5b0ca0684 equal to R14
1.3 netlist (synth)              963d463860af22e1 equal to R16
1.3 final DEF                    a63ac661b762fd6a equal to R16
1.3 GDS                          9a7a3a78b9d2e706 equal to R16
================================ ================ ==============================

The low-power build's database is byte-identical to the one that runs R16
and R17 signed off and measured, so the power split, the gate enable slack
and the lane moves of R17 hold for R18's database.

Own checks and hand-off
-----------------------

The own checks passed on the four databases. On the low-power build
(``make own-checks-lp``):

.. code-block:: text

   lp_synth_sdc: constraints/dcc_lp_synth.sdc matches constraints/dcc_func.sdc
   pin_file: flow/pins.txt holds the 413 pins of build/pnr/6_final.def
   slow   dq0_clk      763     0     262.1     284.7    22.6  ok
   slow   ca_clk       230     0     223.0     235.2    12.2  ok
   slow   dq1_clk      763     0     257.2     274.1    16.9  ok
   slow   core_clk    9816     8     303.0     335.3    32.3  ok
   SLVT share: 1046 of 38562 cells, 2.7% (limit 32%) ok; RVT 33999, LVT 3517
   Lane data sheet: build/lp/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   compare_datasheets: 834 figures move by more than 5.0 ps
   SCAN PASS 16 chains, 11556 flops, 3020 output bits checked
   POWER RATIO PASS: idle is 2.5% of full load (limit 15%)
   FAIL  start: utilization 51.74% of 34671 um2 (cells 6701, macros 11236; with taps 52.11%)
   lp floorplan: listed miss, utilization below the band on the frozen outline; every other item passed
   shift exceptions: PASS, 8 exceptions
   gate test enable: PASS, scan_en reaches SE of all 1276 clock gates through 0 to 14 buffers and inverters
   eqcheck exit 0 after 29 s

The 834 figures of the data sheet comparison count the margins and window
widths with the setup and hold figures. The 410 setup and hold moves among
them are split into data path and capture clock in runs/lane_moves_1_3.rst
(run R17, on this same database). The lane data sheet of the run equals
doc/lane_datasheet_1_3.rst line for line.

The hand-off of 1.3 passed:

.. code-block:: text

   57.896 pF on 40290 nets  build/signoff/dcc_lp/parasitics/SS.spef
   57.896 pF on 40290 nets  build/handoff/dcc.spef
   SPEF PASS: +0.00% of the reference total, 2.0% allowed
   views: LEF SIZE and 415 pins equal to build/handoff_1.1/dcc.lef
   views: SS 177 outputs, clock to output 304.6 to 546.1 ps
   views: FF lane pins 159, setup within 3.0 ps (worst pin dq1_dmi[2]), hold within 3.8 ps (worst pin dq1_dmi[2])
   views: PASS
   test: dq0_data[0] hold raised by 6.0 ps in the FF view: views: FAIL FF hold of dq0_data[0]: data sheet 36.0 ps, view 44.8 ps, 8.8 ps apart, more than 5.0
   test: PASS

The view check's lane bound stayed at 5.0 ps. The 1.1 hand-off passed as in
R14 (lanes within 3.3 ps), and the 1.2 hand-off, now in build/handoff_1.2,
passed with its SPEF at +0.00% (64.409 pF).

CI
--

CI on a fresh clone of commit 74d20cd (the release commit with the lane and
gate enable report scripts) with an empty HOME, run beside R18 at a lower
priority, passed 18 of its 19 steps in 2,164 s. The step signoff-function
failed: the compile of the bench stopped on a precompiled header that the
compiler found invalid (``cc1plus: error: one or more PCH files were found,
but they were invalid``), while the release run compiled its own benches
beside it. The same step, run again alone in that clone, passed (bench,
coverage and mutants as in 1.0). The six steps of the low-power build passed:
constraints against their source, flow to placement (157 s), the proof of the
placed netlist (46 s), the early sign-off (332 s), the floorplan check with
its listed miss, and the gates' test enables.

CI on a fresh clone of the records commit 092dc2b with an empty HOME, run
alone after R18: 19 passed, 0 failed in 1,670 s.
