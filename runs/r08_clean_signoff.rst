R08 make signoff from a clean checkout, after the power-down fix
================================================================

Three changes came after R07, and ``make signoff`` was run again from a clean
clone of commit 1e4d53b, with an empty HOME and no build folder.

- RTL (be35b23). The new testbench step exit_skew failed: with the DQ lanes
  one CK apart, a read at tXP after 200 to 300 ns of power-down ended as a
  missing burst. Words that a DQ lane wrote after the core clock stopped stayed
  in its FIFO, and their 8-bit indices wrapped against the new words. Both DQ
  read sides are now flushed when the core gate reopens.
- Testbench (d961690, 3cb5261). The directed bench's tests became steps of
  the main bench's runs, so the bench that a release counts holds them, and
  exit_skew runs inside powerdown.
- ECO (fbe4120, 37f64d1). Sign-off read shift hold at FF 2.0 ps (R07), and
  3.7 ps on the new RTL, about 5 ps below the flow's own figure on a scan_in
  path. The ECO now keeps 10 ps of functional and 15 ps of shift hold, in two
  rounds, the second from the extracted result of the first. The first round
  added 140 hold buffers.

``make signoff`` now also writes the hand-off views. The run took 73 minutes
on the machine's 15 cores and exited 0.

.. code-block:: text

   PASS  size          2 of 2        PASS  structure     7 of 7
   PASS  design       14 of 14       PASS  lvs           7 of 7
   PASS  electrical   13 of 13       PASS  slack        42 of 42
   PASS  equiv         6 of 6        PASS  crossings    12 of 12
   PASS  bench        19 of 19       PASS  coverage      3 of 3
   PASS  routing       6 of 6        PASS  power         7 of 7
   PASS  gatesim      24 of 24       PASS  ir            2 of 2
   PASS  drc           3 of 3        PASS  mutants       2 of 2
   PASS  rtl           7 of 7        PASS  record       20 of 20
   ... and lock, parasitics, corners, placement, grid, macros, constrained,
       clocks, exceptions, sdc, goals
   SIGNOFF PASS dcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   survivor 19 (all): rtl/dcc_async_fifo.sv:169: bit 0 of ... u_dq1.u_fifo.level_q
   survivor 102 (control): rtl/dcc_regs.sv:271: u_regs.counter_q[433] stuck at 0
   survivor 103 (control): rtl/dcc_pending_table.sv:130: 'age_q[i] != 2'd3' stuck at 1

======================== ===================== =====================
Figure                   R07 (832e0e8)         R08 (1e4d53b)
======================== ===================== =====================
setup slack (func, SS)   +52.2 ps              +39.2 ps
hold slack, worst        +2.0 ps (shift, FF)   +11.3 ps (func, FF)
synthesized cells        42,130                43,106
placed cells, area       46,648, 7,893 um2     47,686, 7,933 um2
wire length              421,279 um            439,042 um
power, workload          76.3 mW               76.8 mW
static drop              2.28% (16.0 mV)       2.46% (17.2 mV)
coverage, lines/branches 100% / 100%           100% / 100% (861/334)
mutants, main bench      21 of 30, 15 of 20    29 of 30, 18 of 20
======================== ===================== =====================

Setup lost 13 ps. The worst path is now the trace_ready input at SS. The
shift hold repair turned its port buffer into a delay cell (input5203,
HB1xp67, 79 ps in the path), and the path keeps 39.2 ps, 4.4% of the period. The three survivors are argued in the verification note: two change
nothing at the ports, and one needs 131,072 reads.

The own checks that followed:

.. code-block:: text

   slow   dq0_clk      763     0     206.4     210.6     4.1  ok
   slow   ca_clk       230     0     162.6     167.6     5.0  ok
   slow   dq1_clk      763     0     210.7     217.4     6.7  ok
   slow   core_clk    9816     8     289.8     312.8    23.0  ok
   fast   core_clk    9816     8     160.1     177.2    17.1  ok
   SLVT share: 1379 of 47686 cells, 2.9% (limit 32%) ok; RVT 43085, LVT 3222
   Lane data sheet: build/pnr/reports/lane_datasheet.rst, 0 pins outside the window
   SCAN PASS 16 chains, 11556 flops, 3020 output bits checked
   XCHECK PASS
   full     27.444 mW standard cells (76.792 mW total, 49.348 mW macros)
   idle      0.514 mW standard cells (25.545 mW total, 25.031 mW macros)
   POWER RATIO PASS: idle is 1.9% of full load (limit 15%)
   ok    start: utilization 54.02% of 34671 um2 (cells 7493, macros 11236; with taps 54.40%)
   94 passed, 0 failed
   views: LEF 204.336 x 179.28 um, 415 pins, as the layout
   views: SS 177 outputs, clock to output up to 487.7 ps
   views: FF 177 outputs, clock to output up to 257.4 ps
   views: PASS

Not checked in this run: the protocol models (``make model``), which model
the shadow and not the power gate, and a flat timing of the block inside a
top.

.. image:: img/dcc_route_r08.png
