R19 clock tree trials for release 1.4
=====================================

Run R19 tried the tree stage alone on the placement of 1.3 (the 3_place
database of run R18), at four threads, to find why 1.3 has a buffer behind
nearly every clock gate and lane capture registers deeper than 1.1's, and to
choose the rules of 1.4. Each trial was a variant of the tree stage script
(flow/cts.tcl of commit bde5d8b), run once; the variants were not kept, and
the rules that landed are in flow/cts.tcl with the settings in flow/spare.tcl.
The figures are the tree builder's own (CTS-0901, SS, placement parasitics)
and the clock depth script (scripts/clock_depth.tcl), which counts the
buffers from a lane's root clock gate or clock pin to each capture register.

Cause
-----

- In 1.3, 1,263 of the 1,272 inferred gates drive exactly one BUFx12, which
  drives the gate's four to six registers. The tree builder builds a tree
  behind every clock gate, and every tree starts with a root buffer (the
  -root_buf cell). The registers of a gate lie within a half perimeter of
  7.5 um of it at the median, 26.9 um at the 99th percentile and 82.8 um at
  most.
- The lane trees balance the registers behind each lane root gate against
  the gated FIFO words, which come a gate and its BUFx12 later. The capture
  registers were pushed down by that delay: one buffer level deeper for DQ
  (4 against 3) and two for CA (7 against 5). The CA capture registers hang
  on the ca_clk pin's own tree beside the root gate, whose branch the pin
  tree is balanced against.

Trials
------

- t1: trees built only on the root gates' nets, the APB clock and the wide
  gates' nets (-clk_nets). The gates drove their registers directly, but the
  listed trees were not balanced against each other: ca_clk arrived from 64
  to 238 ps. Rejected.
- t2: every gate with registers within 30 um drove them directly, its net
  kept dont_touch while the trees were built. 1,263 gates direct, 368 core
  clock buffers. An ICGx1 driving them reached 80 ps of clock slew at TT at
  30 um (59 ps at 10 to 15 um), over sign-off's 60 ps.
- t2b: t2 with the direct gates sized, ICGx2 up to 20 um and ICGx3 up to
  30 um: at most 43 ps at TT. Capture depth DQ 3, CA 6.
- t3: t2b, then the trees behind the lane root gates built again with the
  gates as plain sinks (-no_insertion_delay). DQ depth 2, but CA stayed at 6,
  because its pin tree had been balanced against the older, deeper branch.
- t4: the trees behind the lane root gates built first with the gates as
  plain sinks and kept, then the full build. DQ depth 2, CA 4. Taken for 1.4.

=================== ========== ========== ========== ========== ==========
Figure (CTS, SS)    1.1        1.3        t2         t2b        t4
=================== ========== ========== ========== ========== ==========
Core clock buffers  319        1,281      368        363        300
Core latency (ps)   264-272    276-304    255-282    277-302    272-301
dq0_clk (ps)        180-182    227-251    198-216    190-200    145-200
ca_clk (ps)         134-136    192-205    169-183    162-168    112-156
dq1_clk (ps)        183-185    226-241    194-217    190-200    144-198
Capture depth DQ    3          4          4 and 3    3          2
Capture depth CA    5          7          7          6          4
Lane hold at tree   -          -174       -150       -137       -83
=================== ========== ========== ========== ========== ==========

The lane hold row is the worst DQ hold slack right after the tree, before
repair, which the PHY's pin hold sets. t4 spreads the lanes over 44 to 55 ps
at this stage, since the gated FIFO words now come a gate delay after the
capture registers; the limit is 80 ps.

Not run: the trials stopped at the tree stage, so their routed slack, power
and sign-off figures are those of the 1.4 runs that follow.
