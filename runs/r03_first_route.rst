R03 first route and the first sign-off timing
=============================================

The netlist of R02 went through the first clock trees, routing, fill and the
GDS. The router left no violation, and the flow's own timing after routing
was core_clk +37.8 ps setup and +11.7 ps hold, every lane above +467 ps.

Sign-off's timing checks alone (``--only slack,electrical,clocks``) then
found two classes of miss on this layout:

.. code-block:: text

   slack       output_hold/shift/FF -0.005535 ns (at least 0),
               u_ca.capture_cs_q$_DFF_P_/QN to scan_out[1]; 4 of 177 endpoints miss
   electrical  slew/func/SS 13 pins over; worst rebuffer377/A 0.3403 ns (at most 0.32)

Diagnosis and fix:

- In shift mode one clock drives all five trees, so the scan outputs and the
  APB ports see hold paths that the functional constraints never time. The
  flow now repairs hold in shift mode after the tree and again in the ECO.
- The scan enable is held at 0 by case analysis in the functional
  constraints, so the repair saw no slew on its buffer tree while sign-off
  still judges it. The enable is released during each electrical repair.

Both are gone in R05, where setup and hold pass in both modes at every
corner and the electrical check passes.

======================== ============ ============
Figure                   R03          R05
======================== ============ ============
setup, func SS           +43.1 ps     +66.6 ps
hold, worst mode/corner  -5.5 ps      +2.3 ps
slew misses              13           0
router violations        0            0
======================== ============ ============
