PORTICO-DCC release 1.0
=======================

Release 1.0 is the ``dcc`` block as chip integration takes it: the LPDDR5 data
capture checker for one x16 channel, in ASAP7 at 1.125 GHz, one hardened level
with eight 256x128 SRAMs. Its source is commit f4b3794. Run R09 built it with
``make signoff`` from a clean checkout of that commit, with ``build/`` a link to
an empty folder under /var/cache, and every figure below comes from that run
unless a row names another (runs/r09_release.rst). The commit that carries this
record changes only documents and run records.

Tools
-----

========================== =======================================================
Step                       Tool and version
========================== =======================================================
Synthesis                  gatesyn 0.19.0 (tools/README.rst)
Placement and routing      laypnr 0.25.0
Simulation                 Poppy 2026-12-14, Verilator 5.046 for sign-off's bench
Equivalence                eqcheck 0.14.0
Sign-off                   signoff 1.6d, on Yosys 0.69, OpenROAD 26Q2, KLayout 0.30.8
Protocol models            Rumur v2025.02.02
========================== =======================================================

tools/README.rst gives the exact version strings and which tool runs each step.

Sign-off
--------

The release run's sign-off, ``signoff run signoff/dcc.toml -j 8 --release``
inside ``make signoff``:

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

The project's own checks and the hand-off view check passed in the same run
(runs/r09_release.rst lists their lines).

Targets
-------

============================================ ============================ ====================================
Target (specification)                       Limit                        Measured (R09)
============================================ ============================ ====================================
Core clock, setup at SS with 5% OCV          888.9 ps, 25 ps uncertainty  +46.9 ps (func, SS), TNS 0
Hold at SS and FF, both modes                8 ps uncertainty             +10.7 ps (func, FF), +12.7 ps (shift)
Mismatch record latency                      10 core cycles               8 cycles (RTL check, every run)
Lane insertion, pin to flop (SS)             350 ps                       210.6, 167.6, 217.4 ps
Lane spread across its flops (SS)            80 ps                        4.1, 5.0, 6.7 ps
core_clk insertion and skew (SS)             350 and 80 ps                312.8 and 23.0 ps
Idle standard-cell power against full load   15%                          1.9%
SLVT share of cells                          32%                          2.9%
Starting utilization, die area               54%, 36,640 um2 at most      54.02%, 36,633 um2
Static IR drop per rail                      3%                           2.46% (estimate)
Signal routing layers                        M1 to M7                     M1 to M7
Throughput, sustained workload               355 bursts per 1,000 cycles  355
Size                                         about 48,000 cells           43,106 synthesized
Scan                                         16 chains, one domain each   16 chains, 11,556 flops
Coverage, lines and branches                 90%                          100% and 100%
Mutants, all and control                     85% and 70%                  96.7% and 90%
============================================ ============================ ====================================

The lanes are dq0, ca and dq1 in that order. The IR drop and the power rest
on the SRAM's typical-only view and the specification's 3 mW per macro.

Open items
----------

The project has no signoff/pending list: sign-off finds no miss, and no row
stands against a fault of the sign-off command. The release bars, under which
nothing may stand open, passed.

Known weaknesses
----------------

- Three of the 30 mutants drawn over all modules survive the testbench. Bit 0
  of a DQ FIFO level and one term of an age counter change nothing that any
  input can show at the ports. Bit 17 of NOT_COMPARED needs 131,072 reads,
  longer than a run may take. The verification note argues each.
- The command map and the link ECC matrix are the block's own. Their agreement
  with the LPDDR5 standard's tables has not been checked, and the latency
  tables' reset values have not been either. Software loads the tables.
- The testbench bounds ALIGN_SLIPS only loosely around offset writes, where
  the specification leaves the instant of a register write free.
- The SRAM macro has only a typical view. Timing through it carries a 10%
  derate, and its power, the power totals and the IR drop rest on the
  specification's 3 mW per macro, so they are estimates.
- The hand-off SPEF, extracted by the layout tool, holds 8.5% more capacitance
  than sign-off's own extraction of the same layout (run R08), so timing on it
  is slightly pessimistic against sign-off.
- The pins are placed by the layout flow in every run, not fixed by a pin file.
  A new layout run of the same source gives the same pins (R08 and R09 agree),
  but any change upstream may move them along their edge.
- The read-data registers of SRAM pairs 0 and 3 are placed beside their
  channels rather than in them, unlike the plan's floorplan, which pairs 1 and
  2 follow. Timing is met, and the plan's text is kept as the intent.

Not run
-------

- Flat timing of the block inside a top. The block is one level with no
  hardened block inside, so there is no hierarchy of its own to time flat.
- A check of the command map, the ECC matrix and the latency tables against the
  standard.
- Shift-mode arcs in the Liberty views. A top that times shift uses the
  netlist, the SPEF and the shift constraints.
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS ran.
- Antenna checks: the kit has no antenna rules.

Protocol models
---------------

``make model`` ran on a clean clone of the release source, with both models
passing: dcc_protocol with 5,272,476 states in 174 s and dcc_pipeline with
646,210 states in 77 s, the same state counts as their first run. The models are written by hand and read no RTL. They leave
out the core clock gate and power-down, the lane FIFOs and clock crossings,
APB, trace_ready low, the data path and the counters (protocol models note).
