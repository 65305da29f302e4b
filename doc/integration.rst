PORTICO-DCC integration notes
=============================

PORTICO-DCC is delivered as one hardened level, ``dcc``, with its own power
grid up to M9. The analyzer places four copies, one per x16 channel of the
probed LPDDR5-6400 package. Each copy sits with its west edge against the PHY
lanes of its channel and its east edge toward the trace buffer and the APB
interconnect. Port names and the registers are in the interface note, and the
floorplan and budgets in the plan.

The figures below come from run R09, ``make signoff`` from a clean checkout
of the release 1.0 source (runs/r09_release.rst), unless a row names another
run. A figure that rests on the SRAM's typical-only view is marked as an
estimate. Release 1.1 changed the block by a functional ECO on the routed 1.0
database (see Release 1.1 below), which keeps every pin, lane path and clock
tree, so the 1.0 figures of those stand for 1.1 too.

Release 1.6
-----------

Release 1.6 is the 1.5 RTL with ECO 3, laid out anew with the flow and spare
cells of 1.4 (ECO notes, section ECO 3). Software sees three changes:

* ALIGN_SLIPS no longer counts at short power-downs while both lane clocks
  run. dq_enable now falls only once the core gate has held off an edge, and
  the restart flush follows every fall (plan, Power and clock gating).
* every PDE restarts the spacing checks, so a power-down of any length,
  256 CK and its multiples included, gives no false TRCD, TRP, TRAS or TCCD
  record (interface note, Spacing checks).
* the DQ FIFOs hold 16 words, so the block takes one burst every two core
  cycles with the DQ lanes up to 3 lane cycles apart. The PHY must deliver
  the DQ words of one bus cycle within that spacing (see PHY below).

Every register, bit and other behaviour is that of 1.5. Nothing changes at
the pins: the die, the ports, every pin's shape, layer and place and the pin
order are those of 1.1, which sign-off's frozen check compares with the 1.0
layout whose pins 1.1 kept. Cells, clock trees, spares and wires are new.

What changes for the integrator:

* take the 1.6 views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF,
  and the SDC of both modes) from ``make handoff`` into
  ``build/handoff_1.6``. The 1.5 views are written by ``make handoff-1.5``
  into ``build/handoff`` from the ECO 2 build, which the release run no
  longer makes.
* read the 1.6 lane data sheet (doc/lane_datasheet_1_6.rst, run R26). The
  lanes were rebuilt, so the windows moved by up to 39.9 ps against 1.4, all
  inside the 80 ps / 500 ps window at both corners
  (runs/lane_datasheet_1_6_vs_1_4.rst). The sheet and the Liberty views are
  timed on sign-off's extraction.
* keep the spare map of 1.6 (doc/spare_map_1_6.rst) with the views. Its 80
  clusters replace those of 1.4 and 1.5.
* the workload draws 69.123 mW at TT (1.5: 68.459 mW), run R26.

Release 1.5
-----------

Release 1.5 is release 1.4 with ECO 2, a metal-only change made with six of
its spare cells. Software gains STATUS[3], records_lost, which is 1 once
RECORDS_DROPPED has counted since the last core reset or COUNTER_CLEAR write
with bit 0 set, even after the counter has wrapped to 0. One STATUS read now
tells whether trace records were lost since the last clear, without keeping a
snapshot of the counter (interface note, sections Register map and Queues).
Every other register, bit and behaviour is that of 1.1, at every address and
in every mode.

Nothing changes at the pins. The die, the ports, every pin's shape, layer and
place and the pin order are those of 1.4, and every cell of 1.4 keeps its
master and place, fill and taps included: only the metal of M1 to M7 and the
vias V1 to V6 changed. The constraints gain one crossing bound, for the spare
flip-flop that holds the flag, which the functional SDC of the views carries.

What changes for the integrator:

* take the 1.5 views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF,
  and the SDC of both modes) from ``make handoff-1.5`` into
  ``build/handoff``.
  The 1.4 views moved to ``make handoff-1.4`` (``build/handoff_1.4``). The
  LEF equals 1.1's in size and in every pin;
* software that reads STATUS must treat bit 3 as the new flag. It read 0 in
  every earlier release;
* keep the spare map of 1.5 (doc/spare_map_1_5.rst) with the views. It marks
  the six spares that ECO 2 uses and lists the whole clusters left.
* the lane data sheet of 1.4 (doc/lane_datasheet_1_4.rst) stands for 1.5:
  measured again on the 1.5 layout, every figure at both corners equals
  1.4's (run R24).

Release 1.4
-----------

Release 1.4 is the base for tape-out of the low-power build: the netlist of
1.3, unchanged, laid out again with 74 clusters of spare cells for later
metal-only fixes. Nothing changes at the pins. The die, the ports, every
pin's shape, layer and place and the pin order are those of the released
layout (sign-off's frozen check against the 1.0 final DEF, and the view
check against the 1.1 abstract). The function, the registers, the
constraints and the scan protocol are those of 1.1 and 1.3.

What changes for the integrator:

* take the 1.4 views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF,
  and the SDC of both modes) from ``make handoff`` into ``build/handoff``.
  The 1.3 views moved to ``make handoff-1.3`` (``build/handoff_1.3``). The
  LEF equals 1.1's in size and in every pin, so a floorplan built for 1.1
  holds;
* budget 68.457 mW on the workload at TT (1.3: 68.813 mW). The clock
  network draws 0.30 mW less, because 1,261 of the 1,276 clock gates now
  drive their registers without a buffer. The spares leak 70 nW at TT;
* read the 1.4 lane data sheet (doc/lane_datasheet_1_4.rst). The capture
  registers sit at the top of the lane trees, so the capture clock comes 87
  ps earlier than in 1.3 on dq0 at SS, and the worst setup a pin asks of
  the PHY at SS falls from 147.8 to 85.5 ps (dq0), 107.0 to 68.1 ps (ca) and
  153.8 to 91.2 ps (dq1). The worst hold rises by up to 9 ps, to 46.1 ps at
  most, and 4 to 6 ps of that is the via resistance that the 1.4 sheet
  counts and the older sheets leave out (the same layout reads 38.6 ps of
  hold at dq0 on the reports' own extraction, against 44.0 ps). Every pin stays inside the 80 ps / 500 ps window at SS and FF. The
  sheet and the Liberty views of 1.4 are timed on sign-off's extraction and
  agree within 0.1 ps;
* keep the spare map (doc/spare_map.rst) with the views. It gives each
  cluster's place and content and the clusters within reach of each unit,
  for the owner of a later metal-only fix. The spare cells have no function:
  their inputs are tied low through one tie cell per cluster and their
  outputs are open, so they add no port, arc or constraint.

The figures are those of run R20 (runs/r20_spare_first.rst).

Release 1.3
-----------

Release 1.3 is a low-power build of 1.1: the 1.1 RTL, unchanged, synthesized
with register clock gating and laid out anew at the base core clock. It is a
drop-in for 1.1. The die, the ports, every pin's shape, layer and place and
the pin order are those of the released layout (sign-off's frozen check
against the 1.0 final DEF, and the view check against the 1.1 abstract). The
function, the registers, the constraints and the scan protocol are those of
1.1. Cells, clock gates, clock trees and wires are new.

The block draws 8.0 mW less on the workload at TT, all of it in the standard
cells (run R18, sign-off's power check at TT with the workload activity).

=================== ============= ============= ===============================
Group               1.1 (mW)      1.3 (mW)      Cause
=================== ============= ============= ===============================
Clock network       6.918         7.082         1,272 gates and the buffers
                                                behind them
Registers           16.184        8.518         clock pins held by the gates
Logic               4.342         3.826         hold multiplexers removed
SRAMs               49.348        49.387        the same accesses
Total               76.792        68.813
=================== ============= ============= ===============================

The integrator must:

* take the 1.3 views (GDS, LEF, netlist, SPEF, Liberty and SDC), all from
  ``make handoff`` into ``build/handoff``. The LEF equals 1.1's in size and in
  every pin, so a floorplan built for 1.1 holds. The SDC files are 1.1's;
* budget the block's power from the table above, and its idle power from the
  Power section below, whose 1.3 row gives the build's figures;
* read the new lane data sheet (doc/lane_datasheet_1_3.rst). The lane trees
  now hold clock gates, so their insertion grew by about 40 ps at SS, and
  each pin's setup at the pin grew by up to 55 ps at SS. Every pin stays
  inside the PHY's 80 ps / 500 ps window at SS and FF;
* keep scan_en at 0 in functional mode, as before. In shift, scan_en also
  opens every register clock gate through its test enable, so the scan
  protocol of 1.1 holds without change.

The block's registers and their reset values are unchanged. A register
behind a gate holds its value while its enable is low, as it did through its
multiplexer.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz grade: the 1.1 RTL, unchanged, synthesized and
laid out again so that core_clk may run at 0.8 ns. It is a drop-in for 1.1.
The die, the ports, every pin's shape, layer and place and the pin order are
those of the released layout (sign-off's frozen check against the 1.0 final
DEF, and the view check against the 1.1 abstract), and the function and
registers are those of 1.1. Cells, clock trees and wires are new.

The integrator must:

* take the 1.2 views (GDS, LEF, netlist, SPEF, Liberty and SDC), all from
  ``make handoff-1.2`` into ``build/handoff_1.2`` (``make handoff`` into
  ``build/handoff`` until release 1.3). The LEF equals 1.1's in size and in
  every pin, so a floorplan built for 1.1 holds;
* time the block with the 1.2 constraints: core_clk at 800 ps, with the same
  uncertainties, and the trace and APB budgets of 1.1 at the pins. The trace
  stream keeps 445 ps of output and input delay, which leaves the block
  800 - 445 - 25 = 330 ps;
* read the new lane data sheet (doc/lane_datasheet_1_2.rst). The lanes were
  rebuilt, so every pin's window moved by up to 28 ps against 1.1, and all
  stay inside the PHY's 80 ps / 500 ps window at SS and FF;
* expect 1.25 GHz as the highest core clock. The grade was signed off at
  0.8 ns only; a slower core clock was not run on it.

Release 1.1
-----------

Release 1.1 answers an APB access to an unmapped address with
``apb_pslverr = 1`` (interface note, Decode errors). It was made on the routed
1.0 database: 15 cells were added beside the APB unit and 26 nets were routed
again. No start cell moved, and sign-off's frozen check holds the ports, pin
shapes, pin order, outline, clock trees and placement equal to 1.0.

Nothing changes at the pins. The ports, their shapes and order, the outline,
the abstract's pins and the SDC files are those of 1.0, and the lane data
sheet measured on the ECO database equals 1.0's to 0.0 ps on every figure.
The integrator must still:

* take the 1.1 views (GDS, netlist, SPEF and Liberty) in place of 1.0's,
  since the netlist holds the new cells;
* expect PSLVERR from the block on an unmapped address, so that the APB
  fabric reports a decode error where 1.0 completed silently. Software that
  reads the whole 4 KB window, or writes outside the register map, gets bus
  errors there. Mapped addresses behave as in 1.0;
* note that an unmapped access during power-down no longer wakes the core
  clock and completes with no wait state.

The 1.1 SPEF is written by the extractor that sign-off uses, where 1.0's came
from the layout tool's (see Views), so timing on the 1.1 views is slightly
less pessimistic than on 1.0's.

Outline and pins
----------------

The outline is frozen with the RTL. It is an input of the layout (die_box and
core_box in the flow settings), and the floorplan check fails a layout whose
boxes differ.

============= ============================= ==================================
Item          Box (um, lower left to upper  Size (um)
              right)
============= ============================= ==================================
Die           0, 0 to 204.336, 179.28       204.336 x 179.28, 36,633 um2
Core          2.16, 3.78 to 202.176, 177.12 200.016 x 173.34
SRAM row      y 93.12 to 177.12, four pairs eight fakeram_256x128, pins on M4
============= ============================= ==================================

Signal pins lie on M4 and M6 on the west and east edges and on M5 on the
south edge, all in the band under the SRAM row. Supply pins are the M9 straps
(see Power). The LEF abstract blocks every layer in use over the die, so a
top routes over the block only above M7 and reaches the pins at the edge.

==================== ================= ===== ====== ================ ===================
Interface            Pins              Side  Layers Span (um)        Order
==================== ================= ===== ====== ================ ===================
DQ0 lane             dq0_clk           west  M4     73.16
DQ0 lane             dq0_rst_n         west  M4     54.92
DQ0 lane             dq0_data[63:0]    west  M4/M6  57.52 to 89.49   interleaved
DQ0 lane             dq0_dmi[7:0]      west  M4/M6  60.88 to 80.08   interleaved
CA lane              ca_clk            west  M4     47.68
CA lane              ca_rst_n          west  M4     53.00
CA lane              ca_data[13:0]     west  M4/M6  44.84 to 50.12   interleaved
CA lane              ca_cs             west  M4     45.61
DQ1 lane             dq1_clk           west  M4     22.28
DQ1 lane             dq1_rst_n         west  M6     28.56
DQ1 lane             dq1_data[63:0]    west  M4/M6  11.79 to 37.93   interleaved
DQ1 lane             dq1_dmi[7:0]      west  M4/M6  19.21 to 36.59   interleaved
Core clock and reset core_clk          south M5     102.16
Core clock and reset core_rst_n        south M5     104.17
Trace stream         trace_data[127:0] east  M4/M6  38.41 to 86.89   interleaved
Trace stream         trace_valid       east  M6     39.57
Trace stream         trace_ready       east  M4     39.56
APB                  apb_clk           east  M4     26.03
APB                  apb_rst_n         east  M4     28.81
APB                  apb_psel          east  M4     27.56
APB                  apb_penable       east  M4     37.55
APB                  apb_pwrite        east  M4     26.51
APB                  apb_paddr[11:0]   east  M4/M6  4.11 to 37.52    interleaved
APB                  apb_pwdata[31:0]  east  M4/M6  19.69 to 37.78   interleaved
APB                  apb_prdata[31:0]  east  M4/M6  21.26 to 26.51   interleaved
APB                  apb_pready        east  M6     27.54
APB                  apb_pslverr       east  M6     26.90
Scan                 scan_en           east  M6     174.10
Scan                 scan_in[2:0]      west  M4/M6  4.11 to 54.83    falling bit with y
Scan                 scan_in[15:3]     east  M6     97.87 to 171.02  falling bit with y
Scan                 scan_out[2:0]     west  M4/M6  40.46 to 91.50   falling bit with y
Scan                 scan_out[15:3]    east  M6     94.86 to 167.95  falling bit with y
==================== ================= ===== ====== ================ ===================

Spans are the y of the pin centres on the west and east edges and the x on
the south edge. The layout places the pins of a bus in the order that its
placement prefers, so bus bits are interleaved. The pin order note
(doc/pins.rst, written by ``scripts/pin_table.py`` from the routed layout)
lists every pin in edge order. The 1.0 flow runs the pin placer in every
layout. The 1.2 grade takes every signal pin from the pin file
``flow/pins.txt``, which ``scripts/pin_file.py`` writes from the routed 1.0
layout (``make grade-pins``; ``make grade-pins-check`` fails when the file and
that layout differ), so its pins are exactly those of 1.0 and 1.1.

Clocks
------

============= ========== ======================================================
Clock         Frequency  Relation
============= ========== ======================================================
core_clk      1.125 GHz  From the analyzer PLL. The trace buffer runs on it too
dq0_clk       800 MHz    Forwarded by the PHY with DQ lane 0
dq1_clk       800 MHz    Forwarded by the PHY with DQ lane 1
ca_clk        800 MHz    Forwarded by the PHY with the CA lane
apb_clk       100 MHz    System clock of the APB interconnect
============= ========== ======================================================

The three lane clocks are mesochronous with each other. No phase relation is
needed between the lane clocks, core_clk and apb_clk, because each crossing
in the block is synchronized. All five clocks must keep running while the bus
is in power-down. The block stops its branches inside, and the idle power
figure assumes running clocks at the pins.

In shift the tester drives one scan clock at 100 MHz into all five clock
pins. There is no clock mux in the block.

Lane window
-----------

Each lane word is launched on the rising edge of its lane clock. The block is
built for a PHY whose data is valid no later than 500 ps after that edge at
the block's pins and changes no earlier than 80 ps after it. That leaves
750 ps of setup and 80 ps of hold at each pin. The lane timing data sheet
(doc/lane_datasheet.rst, written by ``make layout-checks``) gives what each
pin needs at SS and FF, measured on the routed block with extracted
parasitics, the sign-off derates and the clock uncertainty (35 ps setup,
8 ps hold). The clock edge and the data edge are both taken at the block's
pins and are sharp, as in the Liberty views.

======== ======= ================ ================ ================
Lane     Corner  Setup required   Hold required    Margin (setup,
                 (ps)             (ps)             hold, ps)
======== ======= ================ ================ ================
dq0      SS      114.4            33.6             635.6, 46.4
dq0      FF      54.4             34.1             695.6, 45.9
ca       SS      62.1             51.1             687.9, 28.9
ca       FF      31.2             44.1             718.8, 35.9
dq1      SS      109.2            37.4             640.8, 42.6
dq1      FF      52.4             34.9             697.6, 45.1
======== ======= ================ ================ ================

The PHY must hold its 500 ps and 80 ps at every pin and corner. The tightest
lane is ca at SS, with 28.9 ps of hold to spare. A transition of 40 ps at both
the clock and the data pins raises setup by up to 6 ps and lowers hold by up
to 4 ps. Unequal transitions move the figures further, and the Liberty views'
tables give them. The hand-off view check requires the views and the data
sheet to agree within 5.0 ps at every lane pin, because the views are timed
on the layout tool's extraction and the data sheet on sign-off's. On run R09
(1.0) they agree within 3.3 ps, and on run R14 (1.2) within 4.6 ps, the views
asking more FF hold than the data sheet at eight dq0 pins.

Resets
------

Each domain has a reset pin (core_rst_n, dq0_rst_n, dq1_rst_n, ca_rst_n,
apb_rst_n), active low and asynchronous. Its assertion acts at once inside
its own domain, and its release passes two flops of that domain's clock. The
resets may be asserted in any order and alone. A reset is held low for at
least 20 ns (two apb_clk cycles) with the clocks of its domain running, so that
each domain that sees it through a synchronizer catches it. What a reset of one
domain does at the ports is in the interface note (section Resets). In short:

- A DQ lane reset stops that lane's capture, discards both DQ lanes' words in
  the core, clears the pending table and flushes the shadow. Software writes
  the lane's DQ offset once the reset has ended.
- A CA reset makes every bank unknown, clears the pending table and flushes
  the shadow. Software writes both DQ offsets once it has ended.
- A core reset holds trace_valid low and ends every APB access at once with
  apb_pslverr set. The registers return to their reset values.
- An APB reset leaves traffic, records and counters alone. An access that it
  cuts may or may not have taken effect in the core.

After a core, CA or DQ lane reset, software sets the block up again as the
interface note's section Setting up describes. There is no required order
between the five resets at power-up, because every crossing is synchronized
in both directions.

Trace buffer
------------

The trace stream is a valid/ready interface on core_clk: trace_data[127:0],
trace_valid and trace_ready. A record moves on a rising edge with both high,
and trace_valid, once high, stays high with trace_data unchanged until it
moves.

The block is built for 445 ps of output delay on trace_data and trace_valid
and 445 ps of input delay on trace_ready, counted from the mean clock arrival
at the block's port registers. The trace buffer's side must fit in those
budgets. trace_ready drives only the block's output and skid registers at the
east edge.

A mismatch record must reach the trace buffer within 10 core cycles of the
burst's last word leaving its lane FIFO, without backpressure, because the
pre-trigger window is sized to it. The block gives it in 8 cycles, counted
from the pop of the last word pair to the record's transfer, which a check
in the RTL holds in every testbench run. With trace_ready low, burst records
are queued (about 28 core cycles at the full bus rate with every burst
failing) and then dropped, and the next record that leaves carries the drop
count.

PHY
---

Besides the lane window, the PHY owes the block the following.

- A DQ word holds eight beats of one byte lane, beat b in data bits
  [8b+7:8b] and its DMI bit in dmi bit b, in bus order.
- DMI is passed as it appeared on the bus. For reads with DBI, bit b = 1 means
  beat b is inverted.
- With write link ECC on, the PHY places the write parity that the controller
  sends on RDQS_t in the DMI field of the lane word whose data it protects,
  check bit j in DMI bit j.
- A CA word holds one CK cycle of CA on both edges in ca_data[13:0], with
  ca_cs high on the first word of a command. The bits must lie where the
  block's command map expects them (interface note, section Commands). That
  map has not been checked against the standard's tables.
- The lane clocks run without a break. A lane clock that stops shows up as
  ALIGN_SLIPS and missing bursts.
- The DQ words of one bus cycle reach the block at most 3 lane cycles apart on
  the two DQ lanes.
- The PHY reports, for one CK cycle of the bus, the number of lane clock
  cycles since each lane's reset ended for the words of that cycle. Software
  sets the DQ offsets from it (interface note, section Setting up). The report
  also gives how many CK the DQ words reach the block after the CA word of the
  same cycle. With its 24 table entries the block follows a read or write
  latency plus that difference of 1 to 46 CK at the full bus rate.

APB
---

The slave is an APB interface on apb_clk at 100 MHz with a 12-bit byte address
and 32-bit data, without pstrb or pprot. The block is built for 4 ns of input
and output delay. An access normally has wait states, whose number is not fixed
because the access crosses into core_clk. While the core is in reset, accesses
complete at once with apb_pslverr set. The interconnect must accept any number
of wait states.

Scan
----

The scan ports are scan_en, scan_in[15:0] and scan_out[15:0]. Every chain
stays in one clock domain. The chains are stitched by location after
placement, so their lengths come with the layout. Those of run R09:

=========== ========== ===================== =====
Chain       Domain     Flops                 Pins
=========== ========== ===================== =====
0           dq0_clk    749                   west
1           ca_clk     218                   west
2           dq1_clk    749                   west
3           apb_clk    76                    east
4 to 15     core_clk   813 or 814, 9,764     east
=========== ========== ===================== =====

The chains hold 11,556 flops. Every scan flop drives the next from QN, so a
bit is inverted at each flop. build/pnr/scan_chains.txt lists the flops of
each chain in shift order. The 92 flops of the reset and crossing
synchronizers are on no chain.

To shift, the tester holds scan_en high, which selects the scan input of
every scan flop and opens every clock gate, and drives the scan clock into
all five clock pins. The resets are held inactive. There is no other test
mode pin. The block is built for 40% of the 10 ns period (4 ns) of input and
output delay on the scan ports and on every functional port in shift.
A shift simulation of the routed netlist (``make scan-sim``) flushes every
chain.

Power
-----

========================= =============== ============== =================
Window (10 us)            Standard cells  SRAMs          Total
========================= =============== ============== =================
Full load (workload run)  27.444 mW       49.348 mW      76.792 mW
Idle (bus in power-down)  0.514 mW        25.031 mW      25.545 mW
========================= =============== ============== =================

========================= =============== ============== =================
Release 1.3 (run R18)     Standard cells  SRAMs          Total
========================= =============== ============== =================
Full load (workload run)  19.426 mW       49.387 mW      68.813 mW
Idle (bus in power-down)  0.491 mW        25.031 mW      25.522 mW
========================= =============== ============== =================

========================= =============== ============== =================
Release 1.4 (run R20)     Standard cells  SRAMs          Total
========================= =============== ============== =================
Full load (workload run)  19.071 mW       49.387 mW      68.457 mW
Idle (bus in power-down)  0.434 mW        25.031 mW      25.465 mW
========================= =============== ============== =================

The figures are sign-off's power check on the routed netlist at TT with the
workload's activity. The first table holds for 1.1 (run R08 and later). The SRAM column is an estimate: it is the macro's
typical-only Liberty (0.13 mW of leakage each, and about 3.0 mW of internal
power each at full load) plus the 3 mW per macro that the specification
assumes, which sign-off adds in both windows.

The supply rails VDD and VSS are fed from bump points on the block's M9 straps,
each rail at a pitch of 40 um in x and y (20 points each, VDD at x = 12.16 +
40k, VSS at x = 32.16 + 40k, y = 12.97 + 40j for VDD and 32.97 + 40j for VSS).
The static drop signed off is 2.46% on VDD and 2.21% on VSS (17.2 and
15.5 mV of 0.7 V), against the 3% limit, with 3 mW per SRAM macro. The limit is taken by the block alone. If
the block is placed under a chip-level grid instead of its own bumps, the
chip's drop down to the block's M9 comes out of the same 3%, and the two
levels must divide it.

Constraints at the top
----------------------

The block was signed off with two modes, whose constraint files come with the
views. A top that places the block must hold the same budgets at the
block's pins.

=================== ==========================================================
Mode and ports      Budget at the block's pins
=================== ==========================================================
func, clocks        core_clk 888.9 ps, lane clocks 1,250 ps, apb_clk 10 ns;
                    uncertainty 25 ps (core, APB) and 35 ps (lanes) for setup,
                    8 ps for hold
func, lane inputs   valid by 500 ps and held past 80 ps after the lane clock
                    edge at its pin
func, trace stream  445 ps of output delay and 445 ps of input delay
                    (trace_ready), from the mean clock arrival at the block's
                    port registers, 0 ps for hold
func, APB           4 ns of input and output delay from the mean arrival of
                    apb_clk, 0 ps for hold
func, resets        1,250 ps from the pin, no removal check (asynchronous)
shift               one 10 ns scan clock on all five clock pins, scan_en held
                    at 1, 4 ns on every scan and functional port
=================== ==========================================================

The table holds for 1.0, 1.1 and 1.3, which signs off with the 1.1 files. The 1.2 constraints (dcc_1250_func.sdc and
dcc_1250_shift.sdc in the project, dcc_func.sdc and dcc_shift.sdc in its
views) differ only in core_clk's period, 800 ps, in the scan ports' budget on
core_clk chains (40% of 800 ps), and in the bound of the crossings launched
from core_clk, 800 ps. They are generated from the 1.0 files by
``scripts/grade_sdc.py``.

The constraints' exceptions inside the block (the crossings and, in shift,
the hold checks that scan_en makes irrelevant) name instance pins relative
to the block. A top that times the block flat must read them with the
block's instance path in front. The Liberty views need none of them.

Views
-----

``make handoff`` builds the hand-off views of release 1.3 from the low-power
build's database into ``build/handoff``, and ``make signoff`` builds them too.
``make handoff-1.2`` builds those of release 1.2 from the grade's database
into ``build/handoff_1.2``, ``make handoff-1.1`` those of release 1.1 from the
ECO database into ``build/handoff_1.1`` (both also in ``make signoff``), and
``make handoff-1.0`` those of release 1.0 into ``build/handoff_1.0``. All come
from the routed database of the same run, which is run R18 for releases 1.3,
1.2 and 1.1 and run R09 for release 1.0. The SPEF of 1.1, 1.2 and 1.3 is
written by the extractor that sign-off runs, and the Liberty views of every
release by the layout tool on its own extraction (see the tools notes).

============== ======================== ==================================================
View           File                     Use and how it is made
============== ======================== ==================================================
GDS            ``dcc.gds``              Layout, standard cells and SRAMs merged
LEF            ``dcc.lef``              Abstract for the top's floorplan and routing:
                                        pins, supply pins on M9, every layer in use
                                        blocked over the die
Liberty        ``dcc_SS.lib``,          Timing views at SS, TT and FF, functional mode,
               ``dcc_TT.lib``,          each written in a session with only its own
               ``dcc_FF.lib``           corner loaded
Netlist        ``dcc.v``                Routed gate netlist with scan stitched, without
                                        taps and fill, for the top's timing and LVS
SPEF           ``dcc.spef``             Parasitics of the routed block for a flat timing
                                        of the top
SDC            ``dcc_func.sdc``,        Constraints of the modes func and shift, with the
               ``dcc_shift.sdc``        port budgets above
============== ======================== ==================================================

The kit has one set of extraction rules, so sign-off's slow, typical and fast
corners read the same parasitics, and one SPEF serves all three. In release
1.1 it is extracted from the final DEF by the open extractor that sign-off
runs, with the platform's via resistances, and ``make handoff`` fails unless
its total capacitance lies within 2% of sign-off's SS SPEF. Release 1.0's
SPEF came from the layout tool's extraction, which counts the cells' pin
shapes and the SRAMs' obstructions as metal under the wires and held 8.5%
more capacitance (73.4 against 67.7 pF on run R09). The Liberty views of every
release are timed by the layout tool on its own extraction. On sign-off's
parasitics its delay calculation reads up to 4.4 ps more hold at a lane pin
than sign-off's timer (dq0_dmi[7] at FF), more than the view check allows,
while on its own extraction the views stay within 3.3 ps of the data sheet.
The views are therefore slightly pessimistic against sign-off, and the data
sheet gives the lane windows that sign-off's timer measures.

The Liberty views are timed from the functional constraints without the input
driving cell, because its delay would otherwise count into every arc. Clocks
are propagated through the built trees, so the arcs include the insertion
delay. Every timing figure of the views rests partly on the SRAM's
typical-only view with its 10% derate, so paths through the macros are
estimates. The view writer leaves out path exceptions with ``-through`` or
``-to``. In this block those cover only crossings between registers inside
it, which no arc of a view holds, and the reset ports' exceptions are kept.
The views hold no shift-mode arcs: a top that times shift uses the netlist,
the SPEF and dcc_shift.sdc.

A check of the views (``scripts/check_views.py``) compares the abstract's
size and pins with the final DEF, requires every output's clock-to-output
delay to fall from SS to TT to FF, and compares the setup and hold of every
lane pin in the SS and FF views with the lane data sheet, within 5.0 ps.
For releases 1.2 and 1.3 it also requires the abstract's SIZE and every PIN to equal
those of the 1.1 LEF, and it was seen to fail on a copy of that LEF with one
pin moved by 1 nm (run R14). On run R09 (1.0) and on run R11 (1.1) alike the
views have 415 pins and 177 timed outputs, whose clock-to-output delays span
278.6 to 514.7 ps at SS, 191.2 to 357.6 ps at TT and 142.1 to 268.9 ps at
FF, early arc to late. On run R14 the 1.2 views have the same 415 pins and
177 timed outputs, spanning 280.5 to 509.4 ps at SS, 191.9 to 359.0 ps at TT
and 142.1 to 271.8 ps at FF. The 1.3 views have the same 415 pins and 177
timed outputs, spanning 304.6 to 546.1 ps at SS, 210.3 to 377.8 ps at TT and
156.8 to 284.3 ps at FF, later than 1.1's by the deeper trees behind the
gates, and their lane pins agree with the data sheet within 3.8 ps (run R18).

The block is one level with no hardened block inside, so there is no
hierarchy of its own to time flat. A top that places it times it through
these views or flat with the netlist and SPEF. Flat timing inside a top was
not run here.
