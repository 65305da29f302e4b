R07 make signoff from a clean checkout
======================================

We cloned commit 832e0e8 into an empty folder and ran ``make signoff`` with an
empty HOME and no build folder. It synthesized the RTL, built the layout from
the floorplan to the ECO, fill and GDS, ran the whole sign-off and then the
project's own checks. The run took 64 minutes on the machine's 15 cores
(layout on eight threads, sign-off with six jobs) and exited 0.

The synthesized netlist has the same SHA-256 as the one in the build folder of
R05 and R06, and the layout stages took 21 s (floorplan) to 56 s (route) each,
4 minutes in all. The sign-off's figures equal those of R05 to the last digit,
so the build repeats from the committed files.

.. code-block:: text

   PASS  lock          2 of 2        PASS  size          2 of 2
   PASS  design       14 of 14       PASS  structure     7 of 7
   PASS  crossings    12 of 12       PASS  placement     4 of 4
   PASS  lvs           7 of 7        PASS  grid          7 of 7
   PASS  electrical   13 of 13       PASS  parasitics    3 of 3
   PASS  bench        19 of 19       PASS  slack        42 of 42
   PASS  corners      11 of 11       PASS  equiv         6 of 6
   PASS  routing       6 of 6        PASS  coverage      3 of 3
   PASS  macros        7 of 7        PASS  power         7 of 7
   PASS  gatesim      24 of 24       PASS  ir            2 of 2
   PASS  constrained  19 of 19       PASS  clocks       22 of 22
   PASS  exceptions    3 of 3        PASS  sdc          26 of 26
   PASS  drc           3 of 3        PASS  rtl           7 of 7
   PASS  mutants       2 of 2        PASS  goals         1 of 1
   PASS  record       20 of 20
   SIGNOFF PASS dcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=42130 cell_area_um2=7892.8 power_mw=76.331
            setup_slack_ns=0.052151 hold_slack_ns=0.002048

The own checks that followed:

.. code-block:: text

   slow   dq0_clk      763     0     205.9     210.6     4.7  ok
   slow   ca_clk       230     0     162.6     168.4     5.8  ok
   slow   dq1_clk      763     0     210.4     217.3     6.9  ok
   slow   core_clk    9812     8     295.2     314.9    19.7  ok
   fast   core_clk    9812     8     162.3     179.6    17.3  ok
   SLVT share: 1267 of 46648 cells, 2.7% (limit 32%) ok; RVT 43162, LVT 2219
   Lane data sheet: build/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   SCAN PASS 16 chains, 11552 flops, 3024 output bits checked
   XCHECK PASS
   POWER RATIO PASS: idle is 1.7% of full load (limit 15%)
   ok    start: utilization 53.98% of 34671 um2 (cells 7479, macros 11236; with taps 54.36%)

The mutant check passed with the directed bench of that commit, which a
release does not count (70% of all modules by the main bench alone). The
hand-off views were not yet part of ``make signoff`` at this commit. The
layout is that of R05, whose picture is in the R05 record.
