R04 first whole sign-off
========================

The first whole sign-off ran on the layout of RTL 48f08d2 with the flow of
f0d5d83 (42,207 synthesized cells, 47,263 placed), in 37 minutes on six
cores. Every layout and timing class passed. What failed came from the
testbench of that time, which still followed rules that the protocol models
had changed, and from two pieces of configuration.

.. code-block:: text

   PASS  crossings    12 of 12      PASS  slack        42 of 42
   PASS  lvs           7 of 7       PASS  corners      11 of 11
   PASS  equiv         6 of 6       PASS  clocks       22 of 22
   PASS  grid          7 of 7       PASS  sdc          26 of 26
   PASS  electrical   13 of 13      PASS  constrained  19 of 19
   PASS  power         7 of 7       PASS  exceptions    3 of 3
   PASS  routing       6 of 6       PASS  ir            2 of 2
   PASS  drc           (0 violations, 43,423 stock markers)
   FAIL  bench        14 of 19
   FAIL  structure     unread_input: apb_paddr[0], apb_paddr[1], apb_penable,
                       apb_pwdata[30], apb_pwdata[31]
   FAIL  gatesim       trace_valid high in core reset, after: [200]
   ERROR record        runs/signoff.csv has no row for dcc

Figures: setup +66.6 ps (func, SS), hold +2.3 ps (shift, FF), static drop
2.58% (18.1 mV), power 76.8 mW of which 49.4 mW are the SRAMs at the
specification's 3 mW each, placed utilization 55.7%.

Diagnosis and what followed:

- bench: the failing runs (workload, shadow, missing, random, modes) met the
  new conflict rule with traffic that put write data ahead of an earlier
  read's, which legal LPDDR5 traffic never does. The bench now keeps data in
  command order, and its model follows the new rules. apb_resets failed under
  Verilator alone: the bench wrote the APB pins from class tasks, which
  Verilator does not propagate in the same time step. All 12 runs now pass.
- structure: the five APB inputs are unread by design and are now listed
  with their reasons.
- gatesim: the bench judged trace_valid at the first core clock edge of
  reset, before a flop from a random start had been cleared.
- record: the landed run is recorded with ``--record``.
- The APB handshake was also changed in the RTL (commit 783aa32) after a race
  was found by reading it: a write launched just before the core-down flag
  reached the APB side could take effect and still end with pslverr.
