R23 ECO 2: the records lost flag in metal on the routed 1.4 database
====================================================================

Run R23 gathers the ECO 2 runs that decided something, from the first trial
of the stage scripts on a scratch copy of the routed 1.4 database (the final
database of run R20, byte-identical to R22's) to the sign-off run that
recorded the ECO's figures. Each ran on this machine with 8 threads, the
proofs with 4. The edit stage and two route trials ran on the scratch copy
before the gate plan was committed (commit b7d2fbf). They showed how the
router treats the layers, which the plan's section on layers reports.

The change
----------

STATUS[3], records_lost, is set by any count of RECORDS_DROPPED and cleared
by a core reset or a counter clear, as the counter is (interface note,
section Queues). In the layout it is six cells of spare cluster 016 and
metal alone (ECO notes, section ECO 2: records lost flag).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - What it showed
     - Decision
   * - Edit and route trials, scratch copy
     - The edit connected the first gate plan (five spares, 13 nets) in a
       minute; detailed routing of the 13 nets took seconds with 0
       violations. The router put parts of 8 of them on M5 to M7 although
       their global routes lay on M2 to M4 (also routed first and without
       timing, and with every other net dont_touch). A top routing layer of
       M4 routed every net with wire above it anew: 23,752 violations and an
       extraction error
     - The plan lets the change use M1 to M7 and V1 to V6
   * - Timing through the change, scratch copy
     - Setup -365.2 ps at the spare flip-flop, on the path from the held
       APB address through the counter clear: the crossing bounds of the
       released constraints name ``u_regs.*/D`` and miss a spare's name
     - eco/eco2_func.sdc gives the flip-flop the same bound and no hold
       check. Then setup +127.9 ps and hold +26.1 ps through the change
   * - Proof before routing, first plan
     - The first plan held the complement of records_lost_q in the
       flip-flop (OAI21 into D, the flag on QN). eqcheck against the patched
       RTL, with the unused spares in: no end after 7 minutes (stopped).
       Without them: INCONCLUSIVE (exit 2) after 1,068 s, "no relation
       between the registers was found". Against the patched synthesis
       netlist: INCONCLUSIVE after 301 s. The 1.4 netlist without spares
       against the 1.1 RTL: EQUIVALENT in about 100 s
     - The proof pairs registers of like polarity and by name. The plan now
       holds the register itself, as synthesis does (NAND2 and AO22 into D,
       an INVx2 for the flag: six spares, 14 nets), and the proof copy gives
       the flip-flop the register's synthesis name
   * - Sign-off trial, first plan, scratch copy
     - design failed: the bench's counter load for the wrap reached inside
       the design through a bind. frozen failed 13 layer items: its layers
       list names the layers that must stay, not those that may change.
       Structure, placement, parasitics, electrical, slack, bench, corners,
       grid, coverage, crossings, macros, equiv, lvs and routing passed
     - The counter load moved to tb/dcc_counter_load.sv and an own wrap
       test. The frozen layers are V0, V7, M8, V8 and M9. Stopped
   * - Proof before routing, final plan
     - EQUIVALENT in 32 s (exit 0), mode replace with free registers,
       scan_en held at 0
     - The proof gates the route stage
   * - Route and final, final plan
     - 0 router violations, 0 antenna violations, through the change setup
       +129.3 ps and hold +30.8 ps on the flow's extraction (both corners),
       no slew or capacitance violation, no repair
     - Signed off below

Sign-off
--------

``signoff run signoff/dcc_eco2.toml -j 8 --release`` on the database of the
final plan (build of this machine, final DEF sha256 ee43c0f9a9a6c0f6..., GDS
639108d36f5a34cc..., both equal to the first build of the stage on an earlier
machine), before the record rows of dcc_eco2 existed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dcc_eco2
   SIGNOFF FAIL dcc_eco2 (not signed off): 30 passed; failed: record;
   not applicable: antenna, rebuilt, levels

The 18 recorded figures of this run were added to runs/signoff.csv as the
rows of dcc_eco2. No sign-off has run with them yet, so 1.5 is not signed
off: the release run that would give SIGNOFF PASS under --release for
dcc_spare and dcc_eco2 has not run (see Open).

Figures of the sign-off run, 1.4 (run R20) against 1.5 (this run):

================================ ================= =================
Figure                           1.4 (R20)         1.5 (R23)
================================ ================= =================
Setup WNS, func SS               +39.0 ps          +38.9 ps
TNS, all modes and corners       0                 0
Hold, worst (shift, FF)          +11.3 ps          +11.3 ps
Hold, func FF                    +11.9 ps          +11.9 ps
Cells added, removed, moved,     n/a               0, 0, 0, 0
resized
Nets rerouted                    n/a               14 (goal 14)
Power, workload at TT            68.4571 mW        68.4587 mW (goal 68.4591)
Idle standard cells / full       2.3%              2.3% (0.434 / 19.072 mW)
Wire length                      382,322 um        382,383 um
DRC (deck), LVS, antenna         0, pass, 0        0, pass, 0 (router)
Equivalence (sign-off)           pass              pass (6 of 6), patched RTL
Router violations                0                 0
Mutants, all / control           29 of 30, 18/20   29 of 30, 18 of 20
Lines and branches               100% / 100%       100% / 100%
================================ ================= =================

The mutant survivors are the three of every release (a FIFO level bit, a
counter bit that needs 131,072 reads, a table age compare).

Clock leaf
----------

Late rising arrivals at SS on sign-off's parasitics (``make eco2-clock-leaf``)
at the 11 sinks of ``clknet_leaf_364__12673_``: 1.4 313.0 to 313.6 ps, 1.5
313.8 to 314.2 ps, the spare flip-flop 314.1 ps. Each sink is 0.6 to 0.8 ps
later, within the plan's 1 to 2 ps. At FF the sinks are at 171.7 to
172.1 ps in 1.5 (1.4: 171.3 to 171.8 ps).

Masks
-----

The route changed wire on M1 to M7 and vias V1 to V6: 13 masks (changed nets
per layer: M1 14, M2 14, M3 13, M4 10, M5 9, M6 7, M7 4). V0, V7, M8, V8 and
M9 are unchanged (frozen check).

Own checks of this build
------------------------

Run one at a time on this machine after the sign-off: spare check SPARE PASS
(6 listed spares used, 12 inputs off the tie nets, 1 clock); spare map of 1.5
equal to doc/spare_map_1_5.rst, its self-test passed; gate check 6 gates in
16,376 states, its NOR2 self-test fails 4,094; wrap test 1 passed; shift
simulation SCAN PASS, 16 chains, 11,556 flops; scan_en reaches all 1,276 clock
gates; shift exceptions PASS; proof copy test pass; power ratio 2.3%. The
layout checks of 1.5 stopped because the 1.4 lane data sheet that they compare
with had not been written (it comes from the own checks of 1.4, which this
trial did not run); they passed on an earlier machine, with the largest lane
change against 1.4 at 0.0 ps.

Picture
-------

.. image:: img/dcc_eco2_zoom_r23.png

The six spares of cluster 016 and the rerouted nets, 1.4 left and 1.5 right.
The whole layout is in img/dcc_route_r23.png.

CI
--

``.ci/run`` on a fresh clone of commit 2d76c53 with an empty HOME and
``build/`` a link to an empty folder, with nothing else running on the
machine: ``26 passed, 0 failed``, exit 0 after 1,522 s.
