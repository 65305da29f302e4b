R02 first placement on the designed floorplan
=============================================

The first netlist (commit 7a474d2, 39,940 instances after the scan swap) went
through the floorplan, the grid, the scan swap and stitch, and timing-driven
placement at the real clock.

Floorplan figures, derived from the netlist:

- cell area after the scan swap 6,885 um2, plus 11,236 um2 of macros, over
  0.54 asks for 33,557 um2
- core 200.02 x 167.67 um (aspect 1.19), die 204.34 x 172.80 um
- macro pairs at a 50.004 um pitch, low macro MY and high macro R0, both
  facing a 16.56 um channel
- lane fences dq0, ca, dq1 from north to south on the west edge

Placement timing at SS, ideal clocks, 5% derates and the specification's
uncertainty (slack in ps):

=========  ========= =========
Clock      Setup WNS Setup TNS
=========  ========= =========
core_clk   +44.4     0
dq0_clk    +499.7    0
dq1_clk    +497.6    0
ca_clk     +454.0    0
apb_clk    +5475.8   0
=========  ========= =========

Utilization was 54.03% at the start and 54.97% after placement repair. The
placer ended at 0.092 density overflow, and a trial global route left 26
gcell edges over capacity by 27 tracks in all, at 17.2% usage. Both targets
for this stage (core no worse than -44 ps, lanes no worse than -62 ps) were
met without RTL changes.


.. image:: img/dcc_place.png
