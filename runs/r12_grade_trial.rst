R12 grade 1.2: synthesis for 0.8 ns, placement and the first layout
===================================================================

Run R12 is the first build of the 1.25 GHz grade, from the 1.1 sources (the
ECO 1 copy of ``rtl/``) with the grade's constraints, which are the 1.0 ones
with core_clk at 800 ps (``scripts/grade_sdc.py``). It ran on this machine with
8 threads in ``build/g1250``, at commit 0d5e4c0 with the flow of the 1.0
release and only the grade's settings file (``flow/grade_1250.tcl``: the pin
file and the shift constraints). The floorplan, fences, grid, tree and repair
settings are 1.0's, as the plan's section on the grade sets out.

Synthesis
---------

Synthesis for 0.8 ns took 98 s and gave a netlist of the same area as 1.0's,
with fewer LVT and more SLVT cells. Its own timing report reads the netlist
worse than placement does, as for 1.0.

================== =================== ===================
Figure             1.0 (0.8889 ns)     Grade (0.8 ns)
================== =================== ===================
Cell area          17,657.7 um2        17,632.7 um2
RVT / LVT / SLVT   81.7 / 15.9 / 2.4%  88.0 / 8.5 / 3.4%
Synthesis WNS      -90.3 ps            -123.6 ps
================== =================== ===================

Placement
---------

The floorplan took every pin from ``flow/pins.txt`` (``Pins: 413 pins from
flow/pins.txt``) and started at 53.9% utilization, inside the floorplan
check's band. Placement closed core_clk with +45.0 ps at SS on the flow's
estimate (1.0: +38.1 ps at 0.8889 ns). The worst 20 endpoints
(``make grade-worst-paths``) lie in three groups:

============================== ========== ========== ==================
Group (start unit to end unit) Endpoints  Worst (ps) Logic levels
============================== ========== ========== ==================
u_ca FIFO head and u_regs mode  10         +45.0      14 to 22
registers to u_table conflict
flags
trace_ready to u_record trace   7          +70.9      7 to 8
data and skid registers
u_table entries to u_assembler  3          +76.0      14 to 15
tags
============================== ========== ========== ==================

The counter chains of u_regs, the worst 1.0 path, come in at +74.6 ps
(``u_regs.events_q[23]`` to ``counter_q[31]``). None of the groups needed a
change of floorplan or settings, so the layout went on with the flow as it
stands.

Layout
------

The full flow took 3 min 17 s of stage time. Stage slacks, in ps at SS for
setup and over both modes and corners for hold:

========================== ======= ====== ==========================
Stage                      Setup   Hold   Notes
========================== ======= ====== ==========================
3_place                    +45.0   +16.0  overflow estimate 29 edges
4_cts                      +24.2   +7.4   308 hold buffers, then 47
                                          in shift
5_2 global route, repaired +15.9   +5.2   30 edges over the adjusted
                                          capacity, all with free
                                          tracks
5_route                    +28.7   +3.1   0 router violations, 0
                                          antenna violations
7_eco_2 (final)            +28.7   +12.3  9 and 12 hold buffers in
                                          the two ECO rounds
========================== ======= ====== ==========================

The setup repair after placement resized 17,881 cells (13,521 of them to
another threshold voltage, 2,546 up and 1,814 down in size), removed 977
buffers and inserted 1,019. The final block holds 46,929 cells: 41,901 RVT,
3,090 LVT and 1,938 SLVT (4.1%, limit 32%), and 468 hold delay cells against
507 in 1.1. The core tree has 312.1 ps of insertion and 19.1 ps of skew at SS
with the SRAM pins, and the lanes 165 to 224 ps with 4.4 to 8.7 ps of spread.

Decision
--------

The first layout met every stage target of the flow, so it went to sign-off
as it stood (run R13). No second attempt was needed at placement.

What was not run here: sign-off's own timing, which R13 gives, and any
setting other than 1.0's.
