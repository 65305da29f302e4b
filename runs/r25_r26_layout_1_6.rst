R25 and R26 layout of 1.6
=========================

Release 1.6 is the 1.5 RTL with ECO 3, synthesized with the 1.3 settings
(35,214 cells) and laid out anew with the 1.4 flow and spare cells
(``make eco3-layout``, under two minutes at eight threads). Both runs signed
the layout off with ``signoff run signoff/dcc_eco3.toml --record`` on this
machine's build, before the release run.

R25, the first layout
---------------------

The first layout of the 1.6 netlist stopped in the spare stage: global
placement had left ``u_shadow.read_pair3_q[203]`` 7 um inside an SRAM, where
no cluster box fits. The spare stage now takes such a register at the edge of
the keep-out, where legalization puts it (commit 0cbf24d). 1.4 never reaches
that branch and rebuilt byte-identical. The layout then ran through with
80 clusters (77 from the grid, 3 added for reach), setup +25.9 ps and hold
+11.2 ps in the flow, and 0 router violations.

Sign-off passed (``SIGNOFF PASS dcc_eco3: 30 passed; not applicable:
antenna, rebuilt, levels, record``), with setup +43.4 ps, hold +5.9 ps and
69.142 mW. The own checks failed on one target, the lane spread:

.. code-block:: text

   corner clock      flops srams    min_ps    max_ps  spread  check
   slow   dq0_clk     1423     0     198.1     249.6    51.5  ok
   slow   ca_clk       230     0     145.3     188.4    43.1  ok
   slow   dq1_clk     1423     0     195.9     296.3   100.4  FAIL (limits 350 and 80)
   slow   core_clk    9844     8     300.0     333.5    33.4  ok

Only six registers were late: ``u_dq1.u_fifo.storage_q[5][53:48]``, at
296.3 ps on ``clknet_0__15147_``, against at most 258 ps for every other dq1
register. Their gate, one of the 16-entry FIFO's six-bit groups, had its
registers just over the 30 um direct span with the cells' width (28.5 um
between origins at placement), so the tree builder put a buffer behind it.
Every lane gate of that layout had its registers within 31 um between
origins.

The fix
-------

``flow/cts.tcl`` takes an optional ``lane_gate_direct_span`` for the gates
behind a lane root gate, and a gate wider than every size takes the last
(ICGx3). Only ``flow/eco3.tcl``, the settings of 1.6, sets it, to 40 um
(commit d047db8). 1.0, 1.2, 1.3 and 1.4 rebuilt from the tree stage
byte-identical. 1,476 gates now drive their registers directly.

R26, the layout of 1.6
----------------------

.. code-block:: text

   SIGNOFF PASS dcc_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
   setup/func/SS   0.047463 ns  u_regs.events_q[0] to u_regs.counter_q[447]/D
   hold/shift/FF   0.003928 ns  scan_in[14] to u_apb.response_q[29]/SI
   hold/func/FF    0.010306 ns  apb_paddr[10] to u_apb.hold_address_q[10]/D
   drop/VDD        2.3837 %     drop/VSS 2.0014 %
   lines           912 of 914   not dcc_lane_dq.sv:135, 136 (drop at a full FIFO)
   mutants         29 of 30, control 18 of 20
   faults          eco3_without_rtl caught by bench (test=powerdown: ALIGN_SLIPS
                   rose by 4 ...); moved_pin caught by frozen:pins
   goals           bench_bursts_per_kcycle 355, die_area_um2 36633, power_mw 69.123

=========================== ============ ============
Figure                      R25          R26
=========================== ============ ============
dq0 / ca / dq1 spread (SS)  51.5 / 43.1  51.9 / 43.7
                            / 100.4 ps   / 60.5 ps
dq1 insertion (SS)          195.9 to     200.0 to
                            296.3 ps     260.5 ps
core_clk insertion, skew    300.0 to     300.1 to
                            333.5, 33.4  332.7, 32.6
Setup (func, SS)            +43.4 ps     +47.5 ps
Hold (worst, shift FF)      +5.9 ps      +3.9 ps
Power (workload, TT)        69.142 mW    69.123 mW
Wire length                 421,319 um   420,310 um
=========================== ============ ============

``make own-checks-eco3`` on R26: every lane within 80 ps, SLVT 2.9%, idle
2.4% of full load (0.473 mW against 19.739 mW), 0 lane pins outside the
window, scan 16 chains and 12,896 flops, scan_en at all 1,500 gates, spares
80 clusters with the worst register 16.956 um from one, the fault patch
equal to what eco3.patch gives, the wrap test passed, and the floorplan
check's one failure the listed utilization (53.67% against the band's
53.75%). The spare map check failed only because the committed map was
R25's; it was written again from R26.

Lane windows
------------

The lanes were rebuilt, so the data sheet moved against 1.4's
(runs/lane_datasheet_1_6_vs_1_4.rst, generated): 1,287 figures by more than
5 ps, the largest 39.9 ps (dq0_dmi[3] SS setup margin), and no pin outside
the window. Summary at SS, 1.4 to 1.6: dq0 setup 85.5 to 117.7 ps, hold 44.0
to 38.0 ps; ca setup 68.1 to 49.1 ps, hold 45.4 to 56.0 ps; dq1 setup 91.2 to
114.2 ps, hold 44.0 to 37.4 ps. The moves were not split into data, clock
and library parts.

What went unchecked
-------------------

- Global route ends with 260 tracks of overflow on 258 gcell edges (1.4: 39),
  the tightest area 105% of what detailed routing can fill at (27.4, 25.1) um,
  in the DQ1 fence, where the FIFO doubled. The detailed router left 0
  violations and the deck passes, but the layout was not spread to remove
  the overflow first. A trial after the release run, with the lane fences
  at 50% density in place of 55% (not kept), stopped in the spare stage:
  global placement left ``u_shadow.read_pair2_q[67]`` at (99.4, 106.6) um,
  inside ``u_sram_high_1``, whose keep-out abuts that of ``u_sram_low_2``.
  The stage moves a register out of one keep-out only, so the point stayed
  inside the other and no cluster fitted.
- The clock gate enables were timed after the release run on R26's
  database with its sign-off parasitics (``make eco3-gate-slack``): setup
  +123.8 ps and hold +103.0 ps at SS, +269.0 and +48.1 ps at FF, no negative
  slack at any of the 1,500 gates.
