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
