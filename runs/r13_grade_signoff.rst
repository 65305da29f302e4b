R13 grade 1.2: first sign-off of the 1.25 GHz grade
===================================================

Run R13 signed off the database of run R12 with ``signoff run
signoff/dcc_1250.toml -j 8 --record``, at commit 0d5e4c0 plus the GDS
writer without time stamps (commit 1af5632; the GDS was written again from
the same DEF). It took 39 minutes and recorded the grade's figures in
runs/signoff.csv. A first start without ``--record`` was stopped after ten
minutes, with lock, size, structure, design, placement, equivalence, frozen
and grid passed, so that the recording run would not have to follow it.

.. code-block:: text

   SIGNOFF PASS dcc_1250: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: bench_bursts_per_kcycle=319 synth_cells=41706 die_area_um2=36633 ...
            power_mw=81.717 period_ns=0.8 setup_slack_ns=0.038509 hold_slack_ns=0.011879

The record check is not applicable in a recording run. Every other check
passed on the first layout of the grade, so the three-attempt rule of the
grade's closure was not needed.

Figures
-------

================================= =========================================
Figure                            R13
================================= =========================================
Setup, func at SS / TT / FF       +38.5 / +132.2 / +174.8 ps
Hold, func at FF / SS / TT        +11.9 / +22.4 / +25.1 ps
Hold, shift at FF / TT / SS       +13.3 / +25.2 / +41.5 ps
Static IR drop                    VDD 2.64% (18.5 mV), VSS 2.21% (15.5 mV)
Power, workload at TT             81.72 mW (52.02 mW in the SRAMs)
Throughput at 0.8 ns              319 bursts per 1,000 core cycles
Router violations, deck DRC       0, 0
Cells                             41,706 synthesized, 46,929 placed
Mutants                           29 of 30, 18 of 20 (the 1.1 survivors)
Frozen against the 1.0 DEF        ports, pins, pin order, outline: 0 changes
================================= =========================================

Worst paths
-----------

Sign-off's worst core_clk endpoints at SS (func), before in 1.0 at 0.8889 ns
(run R11) and after in the grade at 0.8 ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path (start to end)
     - 1.0, ps
     - Grade, ps
   * - u_regs counter chain (counter_q[160] to [188] in 1.0, counter_q[96]
       to [127] in the grade)
     - +46.9
     - +38.5
   * - u_regs mode registers (1.0) or the u_ca FIFO head (grade) to the
       u_table conflict flags
     - +52.7
     - +38.7
   * - next u_regs counter chains
     - +49.7
     - +39.5 to +41.5
   * - dq0 FIFO write pointer synchronizer to the level count
     - +59.9
     - not among the worst five

The same two groups bind, with 89 ps less period, because synthesis and
repair moved their cells to lower thresholds and larger sizes.

Both faults of the configuration were caught: the extra record stage by the
bench at 0.8 ns (``Assertion failed in dcc_tb.dut.record_within_latency``),
and the apb_clk pin moved by 36 nm in a copy of the final DEF by the frozen
check (``1 changes: apb_clk``).

Own checks
----------

``make own-checks-1250`` on the same database passed every step:

- constraints and pin file equal to what their sources give
- core_clk insertion 293.0 to 312.1 ps and skew 19.1 ps at SS with the SRAM
  pins, lanes 165.2 to 224.3 ps with 4.4 to 8.7 ps of spread
- SLVT 1,938 of 46,929 cells (4.1%)
- lane data sheet with no pin outside the window at SS or FF
- scan shift on the routed netlist: 16 chains, 11,556 flops, pass
- idle power 1.8% of full load (0.544 mW of standard cells in idle)
- starting utilization 53.95%, 96 floorplan checks passed
- the shift exceptions on the routed netlist, and the placement netlist
  proved equivalent to the 1.1 sources in 21 s
- random starts on the RTL at 0.8 ns: 48 passed

Lane data sheet against 1.1
---------------------------

The lanes were built anew, so their windows move. Of 1,296 figures, 544
move by more than 5 ps, the largest +28.0 ps (dq1_dmi[0] SS setup). The
comparison splits them by cause (``compare_datasheets.py --list-moves``):

- 42 pin and corner rows move their window by more than 5 ps with its width
  kept within 2 ps, most in dq0 at SS (22). There the data path and the
  capture clock changed against each other, so setup and hold trade.
- 114 rows change the width of their window by more than 2 ps (by -2.5 to
  +13.5 ps): 98 in dq1 (49 at each corner), 9 in ca at SS, 2 in dq0 and 5
  summary rows. Setup grew more than hold fell (ca_data[10] at SS: setup
  +26.2, hold -17.0, window +9.2 ps).

The hold repair chose other delay cells: ``scripts/lane_path_cells.py``
finds 122 of the 159 capture paths built from other cells than in 1.1 (0
between 1.0 and 1.1). Among the changed paths, an HB4xp67, the slowest delay
cell, now drives the capture flop on 48 in dq1 and 8 in ca, and on none in
dq0. Those are the lanes and about the counts of the widened rows. A slower
transition at D raises the flop's setup time and lowers its hold time, which
widens the window toward setup; in dq0 the last cell is a buffer or an
HB2xp67 as before, and the windows only moved. This cause was read from the
cells and the row counts, not measured pin by pin. The largest lane setup is
128.0 ps at SS (dq1), against 750 ps that the PHY's window leaves, and the
smallest hold margin 30.7 ps (ca, SS). Every pin stays inside the 80 ps /
500 ps window at both corners.

What was not run: the hand-off views at this stage, which the release run
writes, and CI on a fresh clone.
