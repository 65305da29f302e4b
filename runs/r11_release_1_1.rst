R11 release 1.1: make signoff from a clean checkout of f926f7e
===============================================================

Run R11 is the release run of 1.1. ``make signoff`` was run on a clean clone
of commit f926f7e, with an empty HOME and ``build/`` a link to an empty
folder under /var/cache. It rebuilt release 1.0 from its unchanged sources,
applied ECO 1 to the routed 1.0 database, signed off both configurations
under the release bars, ran the own checks on both databases and wrote the
1.1 hand-off views. It took 143 minutes (8,590 s) on the 15-core machine
and exited 0.

Changes since R09
-----------------

Only the ECO and what serves it. The 1.0 sources (rtl/, tb/, constraints/,
flow/) are those of f4b3794, and the 1.0 netlist and final DEF of this run
are byte-identical to R09's (sha256 e23d41e7... and 6509dd09...).
The ECO's final DEF is byte-identical to that of run R10.

- eco/: the patch (dcc_apb, the model and the bench), the edit and route
  stages, and their note.
- signoff/dcc_eco1.toml: the ECO's sign-off, with [frozen] against the 1.0
  final DEF, goals on the frozen figures and a fault that drops the RTL hunk.
- tools/eco.mk and the make targets: the patched copy, its synthesis, the
  ECO stages, the proof before routing, the ECO's bench and own checks, and
  the 1.1 hand-off with the SPEF of the open extractor.
- scripts: the decode check, the data sheet comparison, the SPEF total
  comparison, the hand-off SPEF and the ECO picture.

Sign-off
--------

Both configurations, ``signoff run ... -j 8 --release`` inside ``make
signoff``:

.. code-block:: text

   SIGNOFF PASS dcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dcc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

dcc_eco1, check by check:

.. code-block:: text

   PASS  lock          1 of 1        PASS  size          2 of 2
   PASS  design       14 of 14       PASS  structure     7 of 7
   PASS  bench        19 of 19       PASS  equiv         6 of 6
   PASS  coverage      3 of 3        PASS  rtl           7 of 7
   PASS  mutants       2 of 2        PASS  crossings    12 of 12
   PASS  gatesim      24 of 24       PASS  frozen        6 of 6
   PASS  placement     4 of 4        PASS  slack        42 of 42
   PASS  routing       6 of 6        PASS  clocks       22 of 22
   PASS  power         7 of 7        PASS  electrical   13 of 13
   PASS  ir            2 of 2        PASS  sdc          26 of 26
   PASS  drc           3 of 3        PASS  constrained  19 of 19
   PASS  lvs           7 of 7        PASS  exceptions    3 of 3
   PASS  goals         7 of 7        PASS  faults        1 of 1
   PASS  record       20 of 20
   ... and grid, macros, parasitics, corners
   frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals: cells_moved 0, cells_removed 0, cells_resized 0, cells_added 15 (at most 15),
          nets_rerouted 26 (at most 26)
   setup/func/SS  0.046889 ns  u_regs.counter_q[160]$_SDFF_PP0_/QN to u_regs.counter_q[188]$_SDFF_PP0_/D
   hold/func/FF   0.010722 ns  trace_ready to u_record.skid_valid_q$_SDFF_PP0_/D
   hold/shift/FF  0.012711 ns  u_ecc.data_q[47]$_DFF_P_/QN to u_shadow.u_sram_low_0.u_macro/wd_in[47]
   drop/VDD 2.4573 %, drop/VSS 2.209 %
   survivor 19 (all), 102 (control), 103 (control): those of 1.0

ECO stages
----------

.. code-block:: text

   ECO 1: _010107_ (core down, inverted) has 2 loads
   ECO 1: 15 cells added, 2 loads moved to eco1_launch_ok
   ECO 1: 480 fill cells taken out
   proof of the edited netlist against the patched RTL: equivalent, in 27 s
   ECO 1: 0 router violations after the first detailed route
   ECO 1: antenna check round 1, 0 nets
   ECO 1: after routing, through the change setup 5398.1 ps, hold 20.9 ps; 0 slew and 0 capacitance violations

The route stage's slack table reads the whole block on the router's
extraction, as the 1.0 flow does, with the hold misses of that view that
sign-off does not see (core_clk -11.0 ps over 17 ends, dq0_clk -1.0 ps and
dq1_clk -3.7 ps, scan_in paths). They are the same as on the 1.0 database.

Own checks
----------

Both databases passed every own check. On the ECO database:

.. code-block:: text

   slow   dq0_clk      763     0     206.4     210.6     4.1  ok
   slow   ca_clk       230     0     162.6     167.6     5.0  ok
   slow   dq1_clk      763     0     210.7     217.4     6.7  ok
   slow   core_clk    9816     8     289.8     312.8    23.0  ok
   SLVT share: 1380 of 47701 cells, 2.9% (limit 32%) ok; RVT 43099, LVT 3222
   compare_datasheets: largest difference 0.0 ps, the figures are equal
   Lane data sheet: build/eco1/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   SCAN PASS 16 chains, 11556 flops, 3020 output bits checked
   XCHECK PASS
   POWER RATIO PASS: idle is 1.9% of full load (limit 15%)
   96 passed, 0 failed                     (floorplan, against 1.0's placement start)
   shift exceptions: PASS, 8 exceptions
   ECO DECODE PASS
   random starts on the RTL: 48 passed, 0 failed
   eco_picture: 0 cells of build/pnr/6_final.def placed elsewhere in build/eco1/pnr/6_final.def,
                67 removed (67 taps, fillers or decaps)

Over the whole block, 67 cells of the 1.0 DEF are not in the 1.1 DEF, all of
them fill (65 FILLER, 2 FILLERxp5), and 36 are new: the 15 ECO cells and 21
fill cells (18 FILLER, 3 FILLERxp5). The edit took 480 fill cells out, and
the final stage filled the gaps again, mostly under the same names.

Hand-off
--------

.. code-block:: text

   67.750 pF on 49462 nets  build/signoff/dcc_eco1/parasitics/SS.spef
   67.750 pF on 49462 nets  build/handoff/dcc.spef
   SPEF PASS: +0.00% of the reference total, 2.0% allowed
   views: LEF 204.336 x 179.28 um, 415 pins, as the layout
   views: SS 177 outputs, clock to output 278.6 to 514.7 ps
   views: TT 177 outputs, clock to output 191.2 to 357.6 ps
   views: FF 177 outputs, clock to output 142.1 to 268.9 ps
   views: SS lane pins 159, setup within 2.1 ps (worst pin dq0_data[13]), hold within 2.1 ps
   views: FF lane pins 159, setup within 2.5 ps (worst pin dq0_data[60]), hold within 3.3 ps
   views: PASS

The Liberty views are timed on the router's own extraction, as in 1.0 (run
R10 gives why), and equal 1.0's figures. The SPEF handed off is the open
extractor's and holds sign-off's total.

Pictures
--------

.. image:: img/dcc_eco1_zoom_r11.png

The 15 ECO cells (red) in the gaps of the fill below the APB unit's cells,
with the wires of their 26 nets, beside the same window of 1.0.

.. image:: img/dcc_route_r11.png

CI
--

``.ci/run`` on a fresh clone of 6d17518 (the records commit of this run)
with an empty HOME: ``7 passed, 0 failed``, exit 0, in 13 min 28 s. The
steps signoff-function-eco1 (lock, design, bench, coverage and mutants of
the patched copy; the lock is not applicable without the locked folder) and
eco1-decode are new.

Not run
-------

- ``make model``: the protocol models leave out APB, and their sources did
  not change.
- Timing of the 1.1 views inside a top.
