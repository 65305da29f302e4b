R05 sign-off of the frozen RTL
==============================

The layout was built from commit b64aba7 (frozen RTL, both constraint files,
the layout library) and signed off with the testbench of commit d26c91f, in
40 minutes on six cores. Every class passed but one:

.. code-block:: text

   PASS  structure     7 of 7        PASS  slack        42 of 42
   PASS  equiv         6 of 6        PASS  corners      11 of 11
   PASS  rtl           11609 of 11645 registers proved, the rest by random runs
   PASS  crossings    12 of 12       PASS  clocks       22 of 22
   PASS  coverage      lines 99.883 % (857 of 858), branches 99.701 % (333 of 334)
   PASS  bench        19 of 19       PASS  gatesim      24 of 24
   PASS  power         7 of 7        PASS  ir            2 of 2
   PASS  routing       6 of 6        PASS  drc           3 of 3
   PASS  lvs           7 of 7        PASS  electrical   13 of 13
   PASS  goals         1 of 1        PASS  sdc          26 of 26
   FAIL  mutants       all: 70 % (at least 85), 21 of 30 caught

Main figures (also in runs/signoff.csv):

========================== ======================================
Figure                     Value
========================== ======================================
setup slack                +52.2 ps (func, SS)
hold slack                 +2.0 ps (shift, FF), +6.4 ps (func, FF)
static drop                2.28% (16.0 mV)
power, workload window     76.3 mW, of which 49.4 mW SRAMs
synthesized cells          42,130
placed cells               46,648 (7,893 um2, 55.6% of the core)
die                        204.34 x 179.28 um
wire length                421,279 um, 0 router violations
========================== ======================================

The project's own checks on the same layout:

.. code-block:: text

   slow   dq0_clk      763     0     205.9     210.6     4.7  ok
   slow   ca_clk       230     0     162.6     168.4     5.8  ok
   slow   dq1_clk      763     0     210.4     217.3     6.9  ok
   slow   core_clk    9812     8     295.2     314.9    19.7  ok
   SLVT share: 1267 of 46648 cells, 2.7% (limit 32%) ok
   POWER RATIO PASS: idle is 1.7% of full load (limit 15%)
   SCAN PASS 16 chains, 11552 flops, 3024 output bits checked
   XCHECK PASS
   Lane data sheet: 0 pins outside the window

The mutant miss came from the main bench alone. The survivors were a lane
write enable held open, a handshake term of the APB gate request, a term of
the CA read flush, a FIFO level after a flush, a register table bit, the
drop-count limit, a command queue count and one data position of the ECC
correction. A directed bench of the same top (tb/dcc_directed_tb.sv) was
written for them. With it, a run of the bench and mutant checks alone caught
26 of 30 over all modules and 16 of 20 in control logic, and the check
passed. Four survivors stand: u_dq0.write_open_q stuck at 1, the handshake
term of u_apb.apb_pending, a term of the CA FIFO read flush after a core
reset, and bit 0 of a FIFO level after a flush. No test written from the
specification has shown them yet.

Not checked in this run: the block's LEF and Liberty views (not generated
yet), and the routed block from a clean checkout (this run used the build
folder of the same commits).

.. image:: img/dcc_route.png
