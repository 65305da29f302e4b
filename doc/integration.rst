PORTICO-DCC integration notes
=============================

PORTICO-DCC is delivered as one hardened level, ``dcc``, with its own power
grid up to M9. The analyzer places four copies, one per x16 channel of the
probed LPDDR5-6400 package. Each copy sits with its west edge against the PHY
lanes of its channel and its east edge toward the trace buffer and the APB
interconnect. Port names and the registers are in the interface note, and the
floorplan and budgets in the plan.

Clocks and resets
-----------------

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

Each domain has a reset pin (core_rst_n, dq0_rst_n, dq1_rst_n,
ca_rst_n, apb_rst_n), active low and asynchronous. The resets may be asserted
in any order and alone. A reset is held low for at least 20 ns (two apb_clk
cycles) with the clocks of its domain running, so that each domain that sees
it through a synchronizer catches it. After a core, CA or DQ lane reset,
software sets the block up again as the interface note's section Setting up
describes.

PHY
---

The PHY owes the block the following.

- Each lane word is launched on the rising edge of its lane clock. At the
  block's pins it is valid no later than 500 ps after that edge and changes no
  earlier than 80 ps after it.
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
  map is an open item until it is checked against the standard.
- The lane clocks run without a break. A lane clock that stops shows up as
  ALIGN_SLIPS and missing bursts.
- The PHY reports, for one CK cycle of the bus, the number of lane clock
  cycles since each lane's reset ended for the words of that cycle. Software
  sets the DQ offsets from it (interface note, section Setting up). The report
  also gives how many CK the DQ words reach the block after the CA word of the
  same cycle. With 16 table entries the block follows RL 17 at the full bus
  rate with up to 13 CK of that difference.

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
pre-trigger window is sized to it. The block's pipeline gives trace_valid by
cycle 8 with trace_ready high. With trace_ready low, burst records are queued
(about 28 core cycles at the full bus rate with every burst failing) and then
dropped, and the next record that leaves carries the drop count.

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

The scan ports are scan_en, scan_in[15:0] and scan_out[15:0]. Chains 0 to 2
belong to the dq0, ca and dq1 lanes and have their pins on the west edge.
Chain 3 belongs to the APB domain and chains 4 to 15 to the core, with their
pins and scan_en on the east edge.

In shift the tester drives one scan clock at 100 MHz into all five clock pins
and holds scan_en high, which also opens the clock gates in the block. The
block is built for 40% of the 10 ns period (4 ns) of input and output delay on
the scan ports. The chain lengths and their polarity come with the stitched
netlist.

Power
-----

The block's supply rails are fed from bump points on its M9 at a pitch of
about 40 um for each rail. The specification's limit of 3% static drop per
rail (21 mV at 0.7 V) is taken by the block alone as one level. If the block
is placed under a chip-level grid instead, the chip's drop down to the block's
M9 comes out of the same budget, and the two levels must divide it.

Views
-----

``make handoff`` builds the hand-off views from the routed block into
``build/handoff``. The target ``make signoff`` builds them too.

============== ==================================================
View           Content
============== ==================================================
GDS            Layout, standard cells and SRAMs merged (``dcc.gds``)
LEF            Abstract with pins, supply pins on M9 and every
               layer in use blocked over the die (``dcc.lef``)
Liberty        Timing views at SS, TT and FF (``dcc_SS.lib`` and
               the others), functional mode
Netlist        Routed gate netlist with scan stitched, without
               taps and fill (``dcc.v``)
SPEF           Parasitics extracted with the kit's rules (``dcc.spef``)
SDC            Constraints of the modes func and shift
============== ==================================================

Each Liberty view is written in a timing session with only its own corner's
libraries loaded. With the slow and fast libraries in one session, the fast
view takes the slow clock-to-output delays and hides hold misses at the top.
The views are timed from the functional constraints without the input
driving cell, because its delay would otherwise count into every arc. Clocks
are propagated through the built trees, so the arcs include the insertion
delay. The kit's extraction rules hold one model, so one SPEF serves all
corners. The view writer leaves out path exceptions with ``-through`` or
``-to``. In this block those cover only crossings between registers inside
it, which no arc of a view holds, and the reset ports' exceptions are kept.

A check of the views (``scripts/check_views.py``) compares the abstract's
size and pins with the final DEF and requires every output's clock-to-output
delay to fall from SS to TT to FF. On the routed block of run R08 the views
have 415 pins and 177 timed outputs, and the longest clock-to-output delay is
487.7 ps at SS, 340.9 ps at TT and 257.4 ps at FF. Given the SS view in place
of the FF view, the check fails.

The routed block of run R08 measures 204.34 x 179.28 um. Pin positions are in
its DEF.

Lane timing data sheet
----------------------

The data sheet gives the setup and hold that each lane requires at its pins,
at SS and FF, measured on the routed block with extracted parasitics and the
sign-off derates. For each lane the setup required is the largest
``D + s - L`` over its capture flops plus 35 ps of uncertainty, and the hold
required is the largest ``L + h - D`` plus 8 ps. D is the data path from the
pin, L the clock insertion from the lane clock pin, and s and h the flop's
setup and hold. The PHY's window offers 750 ps of setup (1,250 - 500) and
80 ps of hold.

The figures below come from the routed block of run R08, in ps. The full
table by pin is in the lane data sheet note, which the lane data sheet script
writes (``make layout-checks``).

======== ======= ================ ================ ================
Lane     Corner  Setup required   Hold required    Margin (setup,
                                                   hold)
======== ======= ================ ================ ================
dq0      SS      109.2            42.7             640.8, 37.3
dq0      FF      53.9             37.9             696.1, 42.1
ca       SS      60.8             57.3             689.2, 22.7
ca       FF      33.8             46.6             716.2, 33.4
dq1      SS      104.2            46.7             645.8, 33.3
dq1      FF      52.0             38.7             698.0, 41.3
======== ======= ================ ================ ================
