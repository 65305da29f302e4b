ECO 1: APB decode error
=======================

Release 1.1 answers an APB access to an address that the register map does not
hold with ``apb_pslverr = 1``. In release 1.0 such an access read 0, was ignored
and completed without an error, which the integration's APB fabric cannot tell
from a good access. The interface note gives the rule and the behaviour in
power-down and around each reset (section Decode errors).

The change is made on the routed 1.0 database, so that everything it does not
touch keeps its place, its wires and its sign-off. The released sources stay as
they are, and make still rebuilds the 1.0 database from them.

What the patch changes
----------------------

``eco1.patch`` applies with ``patch -p1`` at the project's root, and make
applies it to a copy under ``build/eco1/src``.

* ``rtl/dcc_apb.sv``: the APB side decodes ``apb_paddr[11:2]`` against the
  register map. An unmapped access is answered at once, as one that finds the
  core down already was: no request goes to the core, the access completes in
  its first access phase with the error and read data 0. The core therefore
  sees nothing of it, in any state.
* ``tb/dcc_model.sv`` and ``tb/dcc_tb.sv``: the model predicts the error, read
  data 0 and no effect at unmapped addresses. The run ``apb_resets`` goes on,
  after its reset steps, with decode steps that reach every unmapped word and
  every kind of mapped register, in traffic, in power-down, during each of the
  five resets and in the first apb_clk cycle after each ends. Sign-off allows
  twelve runs, so the steps join an existing run; ``+test=apb_decode`` runs them
  alone for debugging. The run fails on the 1.0 RTL at its first unmapped
  write, and so does ``modes``, whose register steps now expect the error.

The layout change
-----------------

The decode is 15 cells of the kit's RVT library, written out by hand in
``eco1_edit.tcl``. Its last gate takes the inverted core-down flag of the APB
side (the output of ``u_apb.u_core_down_sync``) and gives the launch and error
logic, which read that flag alone in 1.0, the flag and the decode together.

=========================== ==================================================
Stage                        What it does
=========================== ==================================================
``8_1_eco1_edit``            Adds and connects the cells, places each at the
                             mean of the cells it connects to, takes fill out
                             around them, legalizes them with every start cell
                             locked and routes the touched nets globally
equivalence                  Proves the edited netlist against the patched RTL
                             before any detailed routing
``8_2_eco1_route``           Routes the touched nets, checks antennas, and
                             repairs hold on the paths through the change
                             when the extracted layout misses the margin.
                             A setup miss through the change, or a slew or
                             capacitance violation anywhere, stops the stage
                             instead, since the change has nanoseconds of
                             setup to spare and none was seen
``6_final``, GDS             The 1.0 final stage and GDS merge on the ECO's
                             folder
=========================== ==================================================

The gate list was checked against the RTL's decode for all 1,024 word
addresses before the first run (``scripts/check_eco_decode.py``), and the
equivalence proof and sign-off's equiv and rtl checks judge the result.

ECO 2: records lost flag
========================

Release 1.5 adds STATUS[3], records_lost, which is 1 once RECORDS_DROPPED has
counted since the last core reset or COUNTER_CLEAR write with bit 0 set, even
after the counter has wrapped. A drop in the edge of a clear is lost with the
clear, as the counter loses it. The interface note gives the rule (sections
Register map and Queues). The change is made on the routed 1.4 database with
its spare cells and in metal alone: no cell is added, removed, moved or
resized, fill and taps included.

What the patch changes
----------------------

``eco2.patch`` applies after ``eco1.patch``, and make applies both to a copy
under ``build/eco2/src``. The copy is synthesized with the 1.3 script and
constraints (``make eco2-synth``), and that netlist is the ECO's reference.

* ``rtl/dcc_regs.sv``: the register ``records_lost_q``, cleared by a core
  reset or a counter clear and otherwise set by the registered drop event,
  and read as STATUS[3].
* ``tb/dcc_model.sv`` and ``tb/dcc_tb.sv``: the model predicts the flag from
  the drops that the bench finds, clears it at COUNTER_CLEAR and at a core
  reset, and allows either value only for a drop close to a clear, where the
  step requires it to agree with RECORDS_DROPPED. The run backpressure goes
  on with steps that hold trace_ready low until the burst queue and the
  output stage are full, so that each further read record is dropped. They
  check the flag after drops, after a clear, with the queues just full, in
  power-down and after a core reset. A sweep in four core clock phases
  places single drops around a COUNTER_CLEAR, so that some fall in the edge
  of the clear. ``+test=records_lost`` runs the steps alone for debugging.
* ``tb/dcc_counter_load.sv``: the wrap of RECORDS_DROPPED. The bench cannot
  drop 2^32 records, and sign-off's bench may not reach inside the design,
  so this module, bound into the register block, loads the counter near its
  wrap (the flag never), and only the own test ``make eco2-wrap-test``
  builds it. The step then checks the flag after the counter wraps to 0.
  Without the module the run prints that it leaves the wrap out. A flag
  read as RECORDS_DROPPED != 0 passes sign-off's bench and fails the wrap
  test.

Gate plan
---------

The flag is held by a spare flip-flop, which holds records_lost_q itself, as
synthesis maps a register, and gives its complement on QN. With ``drop`` the
registered drop event and ``clear`` the core reset or counter clear:

``D = (flag | drop) & ~clear``, a NAND2 of the inverted flag and event into
an AO22 whose second pair stays on the tie net

The read data of STATUS[3] in 1.4 is 0, so the new term is ORed into bit 3 of
the read data ahead of ``u_apb.response_q[3]``, which captures it:

``response_d = ~(~(status_low & status_high & flag) & ~read_bit3)``, an
inverter for the flag, a NAND3 and a NAND2

A first mapping held the complement in the flip-flop (an OAI21 into D and
the flag on QN), one cell fewer. The gate check passes it, but the
equivalence check pairs registers of like polarity only and ended
undecided after 17 minutes, so the plan keeps the polarity of synthesis.

Every input comes from a net of 1.4. The two decode nets were found by
simulating the 1.4 netlist over all 1,024 word addresses, and the others by
their drivers. The equivalence proof checks every one of them.

=============== ============================= ============================================
Signal          Net of 1.4 (driver)           Function
=============== ============================= ============================================
dropped_n       ``_00883_`` (events_q[5] QN)  registered drop event, inverted
clear_n         ``net2994`` (rebuffer2994)    core reset or counter clear, inverted
status_low      ``_15946_`` (_36230_)         word[3:0] = 2
status_high     ``_18537_`` (_38792_)         word[9:4] = 0
read_n          ``_30711_`` (_50293_)         read data bit 3, inverted
clock           ``clknet_leaf_364__12673_``   leaf of events_q[5]
=============== ============================= ============================================

All six cells come from cluster 016 (site 112.4, 29.2 um), the cluster
nearest to the drop event register (7.6 um) and to the clear and read nets.
Each input is lifted off the cluster's tie net but the AO22's B1 and B2, and
``response_q[3]/D`` is cut from ``_30712_`` and joined to the last NAND2's
output.

=================== ====== ================================================ ========================
Spare cell          Kind   Inputs                                           Output net
=================== ====== ================================================ ========================
spare_016_nand2_0   NAND2  A = eco2_records_lost_n, B = dropped_n           eco2_lost_or_drop
spare_016_ao22_0    AO22   A1 = eco2_lost_or_drop, A2 = clear_n, B tied low eco2_lost_next
spare_016_dff_0     DFFHQN D = eco2_lost_next, CLK = clock                  eco2_records_lost_n
spare_016_inv_0     INVx2  A = eco2_records_lost_n                          eco2_records_lost
spare_016_nand3_0   NAND3  A = status_low, B = status_high,                 eco2_status_n
                           C = eco2_records_lost
spare_016_nand2_1   NAND2  A = eco2_status_n, B = read_n                    eco2_response_d
=================== ====== ================================================ ========================

``scripts/check_eco2_gates.py`` reads this gate list from the edit script and
compares it with the patched RTL's next state and read data in all 16,376
states of flag, drop, clear, word and old read bit (bit 3 of the old read
data is 0 at STATUS and free elsewhere). It fails on a NOR2 in place of the
first NAND2 (``make eco2-gate-check-test``).

Connections
~~~~~~~~~~~

Lengths are Manhattan, from the spare to the nearest other cell of the net,
between cell centres, as the edit stage prints them. The delay is that of
the spare plan for a wire of that length at SS (plan, The spare cells of
release 1.4), against its 18 um and 44 ps.

================================ ========= ========= ==========================
Connection                       Length    SS delay  Against 18 um and 44 ps
================================ ========= ========= ==========================
dropped_n to the NAND2           6.9 um    15 ps     within
clear_n to the AO22              10.9 um   25 ps     within
clock leaf to the flip-flop      2.2 um    5 ps      within
status_low to the NAND3          16.6 um   38 ps     within
status_high to the NAND3         12.5 um   29 ps     within
read_n to the last NAND2         8.8 um    20 ps     within
five nets inside the cluster     1 to 4 um 2 to 9 ps within
last NAND2 to response_q[3]/D    49.1 um   119 ps    beyond; replaces 52 um
================================ ========= ========= ==========================

``u_apb.response_q[3]`` lies 48 um from the read logic in 1.4, and its D
input was already driven over 52 um by an INVx1 (``_50294_``). The NAND2 takes
that wire's place, and the INVx1 output is left open. The path from the
address registers to response_q[3] had about 470 ps of setup slack at SS in
1.4, so the change needs no buffer.

Clock leaf
~~~~~~~~~~

The flip-flop joins ``clknet_leaf_364__12673_``, the leaf of the drop event
register ``u_regs.events_q[5]``, 2.2 um from it. The leaf is behind the core
gate ``u_power.u_gate.u_icg`` only, as are the RECORDS_DROPPED counter and the
event register, so every edge at which the counter counts or clears also
reaches the flag. It adds one clock pin (0.47 fF) and about 1.5 um of wire
(0.26 fF) to the leaf's 11 sinks, 1 to 2 ps later at SS by the spare plan's
estimate. The run record gives the leaf's arrivals before and after.

Reset, clear and hold
~~~~~~~~~~~~~~~~~~~~~

The clear net already carries the core reset, so a core reset clears the
flag as it clears the counter, in the same edge. The flag's data inputs are
the event register on the same leaf and the flag itself, each through two
gates, and the clear, which starts at the held APB registers (a crossing with
no hold check, bounded at 1,250 ps like every u_regs register) or at the
core's own request and reset registers. The flip-flop's name is not matched
by the crossing bounds of the released constraints, so ``eco2_func.sdc``
gives it the same bound and reason. The read path leaves the flag through
three gates and 49 um of wire into a register of another gate's branch, which
leaves tens of ps of hold margin against the 10 ps that the ECO stages keep.

Layers and masks
~~~~~~~~~~~~~~~~

The new connections are short enough for M1 to M4. The router, however,
takes each touched net anew, and trial runs of the route stage on a scratch
copy before this plan showed that it does not keep them there: with global
routes held to M2 to M4 it still used M5 to M7, and a lower top layer makes
it route every net with wire above that layer anew (23,752 violations). Three
of the touched nets of 1.4 (net2994, _15946_ and _30712_) already run on M5
to M7, so their masks change whenever they are routed again. The plan therefore lets
the change use the signal layers M1 to M7 and the vias V1 to V6, and no
other layer: sign-off's frozen check holds V0 and the grid's V7, M8, V8 and
M9 unchanged. The run record counts the masks that changed.

Nets and power
~~~~~~~~~~~~~~

14 nets are routed again: the six output nets of the spares, the six nets
that gain a load (dropped_n, clear_n, status_low, status_high, read_n and the
clock leaf), the cluster's tie net, which loses twelve pins, and
``_30712_``, which loses response_q[3]. The flag adds its own power to 1.4's
68.4571 mW: the DFFHQNx1 clock pin draws 0.35 and 0.57 fJ a cycle at most
(Liberty, TT), 1.05 uW at 1.125 GHz, and 0.7 fF more on the leaf adds
0.4 uW. The new logic switches only on drops and reads. The goal is
68.4591 mW, with 0.5 uW in hand.

Scan
~~~~

The spare flip-flop is no scan flop and stays off the chains. The flag and
the gates that it feeds cannot be observed or controlled by scan, and the
scan notes list them.

The layout change
-----------------

=========================== ==================================================
Stage                        What it does
=========================== ==================================================
``9_1_eco2_edit``            Lifts the spare inputs off the tie net, connects
                             the gate list, moves response_q[3]/D, and routes
                             the 14 nets globally with their old wires
                             destroyed
equivalence                  Proves the edited netlist, less the spare cells
                             that no fix uses, against the patched RTL,
                             guided by the hints of the patched synthesis,
                             before any detailed routing
``9_2_eco2_route``           Routes the 14 nets first and without timing,
                             cures antennas with metal alone, and stops on a
                             router violation, an antenna or a miss through
                             the change
``6_final``, GDS             The final stage and GDS merge on the ECO's folder
=========================== ==================================================

``eco2_spares.txt`` lists the six spares, and the spare check accepts
exactly those as connected.

ECO 3: power-down fixes and DQ FIFO depth
=========================================

Release 1.6 mends two faults of the 1.5 RTL that show around power-down and
restores the capacity of one BL16 burst every two core cycles. Nothing changes
at the pins. The DQ lane FIFOs grow, which no metal change can give, so the
change is laid out anew with the 1.4 flow and its spare cells rather than
edited into a routed database.

What the patch changes
----------------------

``eco3.patch`` applies after ``eco1.patch`` and ``eco2.patch``, and make
applies all three to a copy under ``build/eco3/src``.

* ``rtl/dcc_power.sv``: ``dq_enable`` is the core gate's state at the last
  core_clk edge (``gate_open_q``), so it falls only once the gate has held off
  an edge, and the restart flush follows every fall. The registered idle
  decision is ``keep_open_q``.
* ``rtl/dcc_cmd_decoder.sv``: a PDE expires every spacing reference, as a gap
  in the CA word indices does, so a power-down of any length restarts the
  checks.
* ``rtl/dcc_lane_dq.sv``, ``rtl/dcc_burst_assembler.sv`` and ``rtl/dcc.sv``:
  the DQ FIFOs have 16 entries and their read levels five bits. The slip level
  stays at six words (plan, section Sizing).
* ``tb/dcc_model.sv`` and ``tb/dcc_tb.sv``: the model restarts its spacing
  references at every PDE. The run powerdown goes on with two steps: 250
  power-downs of 0 to 5 CK, each followed by a write and a read, with DQ1 two
  and then three lane cycles behind DQ0, after which ALIGN_SLIPS must not have
  moved and every burst must be checked; and ACTs, a read and a PDE followed
  by power-downs of 256, 512, 255, 257 and 0 CK, after which a read and a PRE
  that would be short against the ACTs give no record. ``+test=short_powerdown``
  and ``+test=powerdown_spacing`` run them alone. ``+test=capacity`` runs with
  core_clk at the lanes' 800 MHz (``+period_ns=1.25``): 1,000 reads back to
  back at fixed phases with DQ0 one lane cycle after DQ1, then 3,000 reads,
  writes and some wrong reads at the phases of its seed, with DQ1 up to three
  lane cycles before or after DQ0. Every burst must be checked, with no missing
  burst, no slip and no unexpected record. Sign-off's runs take the 0.8889 ns
  core period, so ``make eco3-capacity`` runs it over a list of seeds.

Each new step fails on the 1.5 RTL: ALIGN_SLIPS rises by 5 and 16 at the two
settings of short power-downs, the read after a power-down of 256 CK gives a
TRCD record, and the fixed capacity case loses 200 of its 1,000 bursts.

The layout
----------

``make eco3-synth`` synthesizes the copy with the 1.3 script and constraints,
and ``make eco3-layout`` lays it out in ``build/eco3/pnr`` with the settings
of ``flow/eco3.tcl``, the pins of ``flow/pins.txt`` and new spare cells. The
settings are those of 1.4 (``flow/spare.tcl``), but the lane clock gates
drive their registers directly up to a 40 um span, which keeps each lane's
spread within its budget (runs R25 and R26). The configuration
``signoff/dcc_eco3.toml`` keeps the die, ports, pins and pin order of 1.1.

The layout stages of ECO 1 and ECO 2 edit routed databases that 1.6 does not
build on. They stay in this folder with their make rules, outside
``make signoff`` and CI, and run at commit ae1c925 (run R24).
