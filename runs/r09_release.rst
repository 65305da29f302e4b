R09 release 1.0: make signoff from a clean checkout of f4b3794
===============================================================

Run R09 is the release run. ``make signoff`` was run on a clean clone of
commit f4b3794, with an empty HOME and ``build/`` a link to an empty folder
under /var/cache, and now applies sign-off's release bars, under which
nothing may stand open. It took 70 minutes on the 15-core machine and
exited 0. Its netlist and routed DEF are byte-identical to those of the
record run that renewed runs/signoff.csv in commit be412f3.

Changes since R08
-----------------

- Outline (38ba9b6). The die and core boxes are settings, frozen at
  204.336 x 179.28 um, and the locked limits hold the die to 36,640 um2. The
  floorplan check reports the rows that sizing at 54% would give (642, the
  frozen count) and fails outside 54 +- 0.25 points.
- RTL checks (8fb890c). A check at the top holds the record latency to the
  pipeline's 8 cycles from the last pair's pop, and the core assertions start
  once the core reset has been seen. The synthesized netlist is unchanged.
- Shift constraints (7ecc231). The shift hold repair of R08 answered two
  endpoints, u_record.skid_valid_q/D and u_record.trace_valid_q/D, from
  trace_ready, by turning the port buffer input5203 into an HB1xp67 delay
  cell (79 ps at SS on the functional path). Both flags are scan flops, which
  take SI while scan_en is high, so those two hold checks are now left out in
  shift, with a proof on the routed netlist. The port buffer is a BUFx6f
  again, and the worst functional path moved off trace_ready.
- Lane data sheet (e48c23f). It counted from ahead of the constraints' port
  drivers; it now counts from the pins, as the Liberty views do, and the view
  check compares the two.

The first form of the shift exception named every D pin of the record unit.
Sign-off's constrained check failed it (``fail port_hold: 1 ports are timed
against a clock for setup, with hold cut``), because a clocked port must keep
a hold check, so the exception names only the two flags. trace_ready keeps
its shift hold to the record's data registers at 41 ps.

Sign-off
--------

.. code-block:: text

   PASS  lock          2 of 2        PASS  size          2 of 2
   PASS  design       14 of 14       PASS  structure     7 of 7
   PASS  bench        19 of 19       PASS  equiv         6 of 6
   PASS  coverage      3 of 3        PASS  rtl           7 of 7
   PASS  mutants       2 of 2        PASS  crossings    12 of 12
   PASS  gatesim      24 of 24       PASS  slack        42 of 42
   PASS  placement     4 of 4        PASS  clocks       22 of 22
   PASS  routing       6 of 6        PASS  electrical   13 of 13
   PASS  power         7 of 7        PASS  sdc          26 of 26
   PASS  ir            2 of 2        PASS  constrained  19 of 19
   PASS  drc           3 of 3        PASS  exceptions    3 of 3
   PASS  lvs           7 of 7        PASS  goals         2 of 2
   PASS  faults        1 of 1        PASS  record       20 of 20
   ... and grid, macros, parasitics, corners
   SIGNOFF PASS dcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   survivor 19 (all): rtl/dcc_async_fifo.sv:169: bit 0 of ... u_dq1.u_fifo.level_q
   survivor 102 (control): rtl/dcc_regs.sv:271: u_regs.counter_q[433] stuck at 0
   survivor 103 (control): rtl/dcc_pending_table.sv:130: 'age_q[i] != 2'd3' stuck at 1

======================== ===================== =====================
Figure                   R08 (1e4d53b)         R09 (f4b3794)
======================== ===================== =====================
setup slack (func, SS)   +39.2 ps              +46.9 ps
worst setup path         trace_ready input     u_regs.counter_q[160]
                                               to counter_q[188]
hold slack, worst        +11.3 ps (func, FF)   +10.7 ps (func, FF)
hold slack, shift FF     +12.7 ps              +12.7 ps
synthesized cells        43,106                43,106
placed cells, area       47,686, 7,933 um2     47,686, 7,933 um2
wire length              439,042 um            439,043 um
power, workload          76.8 mW               76.8 mW
static drop              2.46% (17.2 mV)       2.46% (17.2 mV)
coverage, lines/branches 861 / 334, 100%       893 / 349, 100%
mutants, main bench      29 of 30, 18 of 20    29 of 30, 18 of 20
exceptions               34                    35
======================== ===================== =====================

The worst hold is now the functional path from trace_ready to
u_record.skid_valid_q at FF, which lost the delay cell. It keeps 10.7 ps
against the flow's 10 ps margin.

Own checks and views
--------------------

.. code-block:: text

   slow   dq0_clk      763     0     206.4     210.6     4.1  ok
   slow   ca_clk       230     0     162.6     167.6     5.0  ok
   slow   dq1_clk      763     0     210.7     217.4     6.7  ok
   slow   core_clk    9816     8     289.8     312.8    23.0  ok
   fast   core_clk    9816     8     160.1     177.2    17.1  ok
   SLVT share: 1380 of 47686 cells, 2.9% (limit 32%) ok; RVT 43084, LVT 3222
   Lane data sheet: build/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   SCAN PASS 16 chains, 11556 flops, 3020 output bits checked
   XCHECK PASS
   full     27.444 mW standard cells (76.792 mW total, 49.348 mW macros)
   idle      0.514 mW standard cells (25.545 mW total, 25.031 mW macros)
   POWER RATIO PASS: idle is 1.9% of full load (limit 15%)
   note  start: 642 rows frozen; sizing this netlist at 54% would give 642 rows (173.34 um)
   ok    start: utilization 54.02% of 34671 um2 (cells 7493, macros 11236; with taps 54.40%)
   96 passed, 0 failed
   shift exceptions: PASS, 8 exceptions
   random starts on the RTL: 48 passed, 0 failed
   views: SS 177 outputs, clock to output 278.6 to 514.7 ps
   views: FF 177 outputs, clock to output 142.1 to 268.9 ps
   views: SS lane pins 159, setup within 2.1 ps (worst pin dq0_data[13]), hold within 2.1 ps
   views: FF lane pins 159, setup within 2.5 ps (worst pin dq0_data[60]), hold within 3.3 ps
   views: PASS

Pictures
--------

The placement by unit shows the data flow: the three lanes in their fences on
the west edge, the pending table with the assembler in the middle of the
band, the link ECC north-west of it under pairs 0 and 1, the shadow along the
macro row, and the record queues toward the east edge beside the trace pins.
Synthesized cells are drawn in the unit that most of their connections have.
The read-data registers of pairs 1 and 2 sit in their channels, but those of
pair 0 (centre 42.2, 95.4 um) and pair 3 (141.8, 90.1 um) sit beside theirs,
unlike the plan's floorplan. Timing is met, and we left the placement as it
is.

.. image:: img/dcc_units_r09.png

.. image:: img/dcc_route_r09.png

Not run
-------

Flat timing of the block inside a top, a check of the command map and ECC
matrix against the standard, and shift-mode arcs in the Liberty views.
``make model`` ran on the same commit outside this run (release record).
