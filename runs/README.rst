Runs
====

Each row is a run that decided something. Slack is the worst over the clocks
at SS for setup and over both modes and corners for hold, as the stage or
sign-off reports it. Overflow is the global router's, DRC the router's
violations or the deck's markers, and area the standard-cell area without
macros.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 10 8 10 10 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - 7a474d2
     - synthesis, depth 16
     - +48 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 6,604 at depth 24
   * - R02
     - 998f6b2
     - placement
     - +44.4
     - 0
     - n/a
     - 0.092 density, 26 edges
     - n/a
     - 6,885 to 7,198
   * - R03
     - 1434815
     - route, sign-off timing only
     - +43.1
     - 0
     - -5.5 (shift, FF)
     - 0
     - 0
     - not recorded
   * - R04
     - f0d5d83
     - route, first whole sign-off
     - +66.6
     - 0
     - +2.3 (shift, FF)
     - 0
     - 0 (deck)
     - 7,931
   * - R05
     - b64aba7
     - route, whole sign-off
     - +52.2
     - 0
     - +2.0 (shift, FF)
     - 0
     - 0 (deck)
     - 7,893

   * - R06
     - b3bbcc7
     - whole sign-off, SIGNOFF PASS
     - +52.2
     - 0
     - +2.0 (shift, FF)
     - 0
     - 0 (deck)
     - 7,893
   * - R07
     - 832e0e8
     - make signoff, clean checkout, SIGNOFF PASS
     - +52.2
     - 0
     - +2.0 (shift, FF)
     - 0
     - 0 (deck)
     - 7,893
   * - R08
     - 1e4d53b
     - make signoff, clean checkout, SIGNOFF PASS
     - +39.2
     - 0
     - +11.3 (func, FF)
     - 0
     - 0 (deck)
     - 7,933
   * - R09
     - f4b3794
     - make signoff, clean checkout, release bars, SIGNOFF PASS (release 1.0)
     - +46.9
     - 0
     - +10.7 (func, FF)
     - 0
     - 0 (deck)
     - 7,933
   * - R10
     - 3e1ff54 to f926f7e
     - ECO 1 on the R09 database, sign-off record of dcc_eco1, SIGNOFF PASS
     - +46.9
     - 0
     - +10.7 (func, FF)
     - 0
     - 0 (router), 0 (deck)
     - 7,935
   * - R11
     - f926f7e
     - make signoff, clean checkout, release bars, dcc and dcc_eco1 (release 1.1)
     - +46.9
     - 0
     - +10.7 (func, FF)
     - 0
     - 0 (deck)
     - 7,935
   * - R12
     - 0d5e4c0
     - grade 1.2: synthesis and layout at 0.8 ns, flow's own timing
     - +28.7 (route), +45.0 (placement)
     - 0
     - +3.1 (route), +12.3 (final)
     - 30 edges over the adjusted capacity, free tracks
     - 0 (router)
     - 7,926
   * - R13
     - 0d5e4c0, GDS of 1af5632
     - grade 1.2: first sign-off of dcc_1250 with --record, SIGNOFF PASS
     - +38.5
     - 0
     - +11.9 (func, FF)
     - 0
     - 0 (router), 0 (deck)
     - 7,926
   * - R14
     - 53b1584
     - make signoff, clean checkout, release bars, dcc, dcc_eco1 and dcc_1250
       (release 1.2)
     - +38.5 (1.2), +46.9 (1.0, 1.1)
     - 0
     - +11.9 (1.2, func, FF)
     - 0
     - 0 (deck)
     - 7,926 (1.2)
   * - R15
     - 53b1584
     - R14 again on a replacement machine, every file byte-identical to R14's
     - +38.5 (1.2), +46.9 (1.0, 1.1)
     - 0
     - +11.9 (1.2, func, FF)
     - 0
     - 0 (deck)
     - 7,926 (1.2)
   * - R16
     - 32f7e87
     - low-power build 1.3: synthesis trials, first layout and sign-off
       without a record row (every other check passed)
     - +31.5
     - 0
     - +10.6 (shift, FF)
     - 22 tracks at global route
     - 0 (router), 0 (deck)
     - 7,431
   * - R17
     - 32f7e87 (record in 409345d)
     - low-power build 1.3: the R16 database signed off with --record,
       SIGNOFF PASS dcc_lp; power split, gate enables and lane moves
     - +31.5
     - 0
     - +10.6 (shift, FF)
     - 22 tracks at global route
     - 0 (router), 0 (deck)
     - 7,431
   * - R18
     - 409345d
     - make signoff, clean checkout, release bars, dcc, dcc_eco1, dcc_1250
       and dcc_lp (release 1.3)
     - +31.5 (1.3), +38.5 (1.2), +46.9 (1.0, 1.1)
     - 0
     - +10.6 (1.3, shift, FF)
     - 22 tracks at global route (1.3)
     - 0 (deck)
     - 7,431 (1.3)
   * - R19
     - bde5d8b
     - tree trials on the 1.3 placement: root buffer behind every gate,
       capture registers balanced against gated FIFO words; rules of 1.4
     - tree stage only
     - n/a
     - -83 to -174 before repair (lanes)
     - n/a
     - n/a
     - n/a
   * - R20
     - c4bf4db (record in the release commit of 1.4)
     - release 1.4: spare stage (74 clusters), direct gates, lane trees
       first; sign-off without a record row (every other check passed)
     - +39.0
     - 0
     - +11.3 (shift, FF)
     - 39 tracks at global route
     - 0 (router), 0 (deck)
     - 7,275
   * - R21
     - d67d6b8
     - release run of 1.4, stopped: the kernel killed the 1.2 sign-off for
       memory; builds byte-identical to R18 and R20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R22
     - d67d6b8
     - make signoff, clean checkout, release bars, dcc, dcc_eco1, dcc_1250,
       dcc_lp and dcc_spare (release 1.4); 1.0 to 1.3 byte-identical to R18
     - +39.0 (1.4), +31.5 (1.3), +38.5 (1.2), +46.9 (1.0, 1.1)
     - 0
     - +11.3 (1.4, shift, FF)
     - 39 tracks at global route (1.4)
     - 0 (router), 0 (deck)
     - 7,275 (1.4)
   * - R23
     - dd5db11 and the record commit of 1.5
     - ECO 2 (release 1.5) on the 1.4 database: six spares of cluster 016,
       14 nets rerouted, 13 masks; sign-off under the release bars, 30
       checks passed, record failed for want of its rows (added from this
       run); not signed off
     - +38.9
     - 0
     - +11.3 (shift, FF)
     - n/a (incremental route)
     - 0 (router), 0 (deck)
     - 7,275

   * - R24
     - ae1c925
     - make signoff, clean checkout, release bars, dcc_spare and dcc_eco2
       (release 1.5); 1.0 to 1.4 byte-identical to R18 and R22, 1.5 to R23;
       own checks and 1.5 views passed
     - +38.9 (1.5), +39.0 (1.4)
     - 0
     - +11.3 (1.5 and 1.4, shift, FF)
     - n/a (incremental route, 1.5)
     - 0 (router), 0 (deck)
     - 7,275
   * - R25
     - d64c9b3 (with the spare stage fix of 0cbf24d)
     - release 1.6, first layout of the ECO 3 netlist (16-entry DQ FIFOs),
       sign-off with --record: SIGNOFF PASS, 30 checks; own checks failed
       the dq1 lane spread (100.4 ps at SS)
     - +43.4
     - 0
     - +5.9 (shift, FF)
     - 260 tracks at global route
     - 0 (router), 0 (deck)
     - 7,992
   * - R26
     - d047db8
     - release 1.6 with lane gates direct up to 40 um: SIGNOFF PASS, 30
       checks; own checks pass but the listed utilization (53.67%)
     - +47.5
     - 0
     - +3.9 (shift, FF)
     - 260 tracks at global route
     - 0 (router), 0 (deck)
     - 7,992
   * - R27
     - ee794e6
     - make signoff, clean checkout, release bars, dcc_eco3 (release 1.6);
       1.0, 1.2, 1.3 and 1.4 byte-identical to R18 and R22, 1.6 to R26;
       capacity runs, own checks and 1.6 views passed
     - +47.5
     - 0
     - +3.9 (shift, FF)
     - 260 tracks at global route
     - 0 (router), 0 (deck)
     - 7,992

Records:

- ``r01_trial_synthesis.rst``: cells per unit and the table depth
- ``r02_first_placement.rst``: the floorplan's figures and placed timing
- ``r03_first_route.rst``: shift-mode hold and scan-enable slew
- ``r04_first_signoff.rst``: the first whole sign-off, by class
- ``r05_signoff.rst``: the sign-off of the frozen RTL's layout
- ``r06_signoff_pass.rst``: the same layout with the directed bench, SIGNOFF PASS
- ``r07_clean_checkout.rst``: the whole build and sign-off from a clean checkout
- ``r08_clean_signoff.rst``: the same after the power-down fix, one testbench and
  the two-round ECO, with the hand-off views
- ``r09_release.rst``: release 1.0, after the frozen outline, the record latency
  check and the shift exception on trace_ready
- ``r10_eco1.rst``: ECO 1, the APB decode error, on the routed 1.0 database:
  the runs that decided its form, the record run and the hand-off SPEF
- ``r11_release_1_1.rst``: release 1.1, both configurations from a clean
  checkout
- ``r12_grade_trial.rst``: the 1.25 GHz grade's synthesis, placement with the
  worst paths by unit, and first layout
- ``r13_grade_signoff.rst``: the grade's first sign-off, worst paths before
  and after, and the lane data sheet against 1.1
- ``r14_release_1_2.rst``: release 1.2, the three configurations from a clean
  checkout
- ``r15_release_1_2_repeat.rst``: release 1.2 built again from a clean
  checkout on a replacement machine
- ``r16_lp_first.rst``: the low-power build's synthesis trials, first layout
  and first sign-off
- ``r17_lp_signoff.rst``: the low-power build's record run, its power split
  against 1.1, the gate enables and the lane moves
- ``r18_release_1_3.rst``: release 1.3, the four configurations from a clean
  checkout
- ``lane_moves_1_3.rst``: every lane figure of 1.3 that moves by more than
  5 ps against 1.1, split into data path and capture clock (generated)
- ``r19_tree_trials.rst``: the clock tree trials on the 1.3 placement that
  set the rules of 1.4
- ``r20_spare_first.rst``: release 1.4's layout with spare cells, its
  sign-off without a record row, and its figures
- ``r21_release_attempt.rst``: the first release run of 1.4, stopped when the
  kernel killed a sign-off for memory
- ``r22_release_1_4.rst``: release 1.4, the five configurations from a clean
  checkout
- ``lane_moves_1_4_vs_1_3.rst``, ``lane_moves_1_4_vs_1_1.rst`` and
  ``lane_moves_1_4_extraction.rst``: the lane figures of 1.4 that move by
  more than 5 ps against 1.3, against 1.1, and from the reports' own
  extraction to sign-off's, split into data path and capture clock
  (generated)
- ``r23_eco2.rst``: ECO 2 on the routed 1.4 database, the runs that decided
  its form and its first sign-off
- ``r24_release_1_5.rst``: release 1.5, dcc_spare and dcc_eco2 from a clean
  checkout, with 1.0 to 1.4 rebuilt byte-identical
- ``lane_datasheet_1_5_vs_1_4.rst``: the lane data sheet of 1.5 against
  1.4's, pin by pin (generated)
- ``r25_r26_layout_1_6.rst``: the layout of 1.6, its first sign-off, the
  dq1 spread miss and the lane gate fix
- ``r27_release_1_6.rst``: release 1.6, dcc_eco3 from a clean checkout, with
  1.0, 1.2, 1.3 and 1.4 rebuilt byte-identical
- ``lane_datasheet_1_6_vs_1_4.rst``: the lane data sheet of 1.6 against
  1.4's, pin by pin (generated)
