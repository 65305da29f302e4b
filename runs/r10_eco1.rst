R10 ECO 1: the APB decode error on the routed 1.0 database
==========================================================

Run R10 gathers the ECO runs that decided something, from the first edit of
the routed 1.0 database (the final database of run R09, byte-identical to
the one that make rebuilds from the release source) to the sign-off run that
recorded the ECO's figures. Each ran on this machine with 8 threads.

The change
----------

The interface note now answers an access to an unmapped word address with
``apb_pslverr = 1``, read data 0 and no effect (section Decode errors). The
APB side of dcc_apb already ended an access at once, with the error and no
request to the core, when it saw the core down. The patch (eco/eco1.patch)
lets an unmapped address do the same, so the decode is a function of
``apb_paddr[11:2]`` ANDed into the inverted core-down flag ahead of the
launch and error logic, and nothing else in the netlist changes.

In the layout that is 15 RVT cells: three inverters and eleven gates of the
decode, and an AND3 that takes the flag (``u_apb.u_core_down_sync.sync_q``,
net ``_010107_``), the decode's top bits and its lower part, and drives the
two loads that the flag had. ``scripts/check_eco_decode.py`` evaluates the
gate list for all 1,024 word addresses against the Registers table of the
interface note (75 mapped, 949 unmapped). It failed on a copy with one
NAND3 input moved from p3 to p2 (0x134 and 0x138 wrong) and on a copy of
the note with COUNTER_CLEAR moved to 0x144.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - What it showed
     - Decision
   * - Edit, first form
     - 15 cells placed at the mean of their pins, legal with every start
       cell locked (largest move 0.6 um); fill cleared 2 um and two rows
       around each cell took out 1,313 fill cells
     - Clearance cut to 1 um and one row: 480 fill cells, same placement
   * - Proof before routing
     - Edited netlist against the patched RTL: EQUIVALENT in 32 s. Against
       the 1.0 RTL: NOT-EQUIVALENT in 170 s, first difference at
       apb_pready
     - The proof gates the route stage
   * - Route, first form
     - Detailed route 0 violations, antennas 0. The stage then judged the
       whole block on the router's extraction, which reads the 1.0 layout
       itself at hold -11.0 ps (scan_in paths that sign-off meets at
       +10.7 ps), and ran the 1.0 flow's global repair. That changed 697
       nets, moved 563 repair cells up to 125.7 um and ended at setup
       -303.0 ps with 1,731 failing endpoints
     - Rejected. The stage now judges setup and hold on the paths through
       the touched nets only, and repairs hold there with delay cells
   * - Route, final form
     - Through the change setup +5,398.1 ps, hold +20.9 ps, 0 slew and 0
       capacitance violations, 0 router violations: no repair
     - Taken
   * - Sign-off, frozen only
     - ``fail listed: frozen.except names that match no change: FILLER_*``.
       The fill taken out is placed again by the final stage, and the check
       reads no change in it
     - The except entry was removed
   * - Sign-off, full
     - ``fail bench/runs: 13 runs (at most 12)``: the decode steps had been
       a run of their own
     - The steps joined the run apb_resets; all 12 runs pass on the
       patched RTL, and apb_resets and modes fail on the 1.0 RTL
   * - Sign-off, record
     - See below
     - runs/signoff.csv renewed for dcc_eco1

Record run
----------

``signoff run signoff/dcc_eco1.toml -j 8 --record`` on the ECO database
ended in SIGNOFF PASS dcc_eco1, 29 checks passed, with antenna, rebuilt,
levels, faults (none listed then) and record (written, not compared) not
applicable, and wrote the 18 rows of dcc_eco1 in runs/signoff.csv.

.. code-block:: text

   PASS  frozen       6 of 6      ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   PASS  goals        7 of 7      cells_moved 0, cells_removed 0, cells_resized 0,
                                  cells_added 15 (at most 15), nets_rerouted 26 (at most 26)
   PASS  equiv        6 of 6      ECO netlist against the patched copy's synthesis
   PASS  rtl          7 of 7
   PASS  coverage     3 of 3      lines 902 of 902, branches 359 of 359
   PASS  mutants      2 of 2      29 of 30 and 18 of 20, the survivors of 1.0 (19, 102, 103)
   PASS  slack       42 of 42
   SIGNOFF PASS dcc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: 1.0 (R09 record) against the ECO database
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - dcc (1.0)
     - dcc_eco1 (1.1)
   * - Setup slack, worst (func, SS)
     - +46.875 ps
     - +46.889 ps
   * - Hold slack, worst (func, FF)
     - +10.7 ps
     - +10.7 ps
   * - Standard-cell area
     - 7,933.1 um2
     - 7,934.5 um2
   * - Wire length
     - 439,043 um
     - 439,182 um
   * - Power, workload
     - 76.79 mW
     - 76.79 mW
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0

The worst paths are the same as 1.0's, since the change touches only APB
paths with over 5 ns of setup to spare (+5,398.1 ps through the change at
the route stage, hold +20.9 ps). TNS is 0 in both.

The patched copy's synthesis, which sign-off's equiv check takes as the
reference, has 41,379 cells against 1.0's 43,106. It is a reference only.
The layout keeps the 1.0 netlist with the 15 cells added.

A fault was added after this run: ``signoff/faults/eco1_without_rtl.patch``
drops the RTL hunk from the ECO patch, so that the copy keeps the 1.0 APB
unit. Sign-off's faults check caught it in the bench
(``--only faults``, 172 s).

Hand-off SPEF
-------------

The views of 1.1 were written from this database with ``make handoff``. The
SPEF handed off, from the open extractor, holds 67.750 pF on 49,462 nets,
equal to sign-off's SS SPEF (``SPEF PASS: +0.00%``). With it, the router's
timing views read dq0_dmi[7]'s FF hold 4.4 ps above the data sheet and
failed the view check (``views: FAIL FF hold of dq0_dmi[7]: data sheet
27.0 ps, view 31.4 ps``), so the views are timed on the router's own
extraction as in 1.0, and then pass within 3.3 ps. The lane data sheet of the
ECO database equals 1.0's on all 1,296 figures (largest difference 0.0 ps).
