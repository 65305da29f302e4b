PORTICO-DCC plan
================

PORTICO-DCC checks one x16 LPDDR5-6400 channel for a protocol analyzer. The PHY
deserializes the bus and forwards it on three lanes, each with an 800 MHz clock
of its own: two DQ byte lanes (64 data and 8 DMI bits a word) and the CA lane
(14 bits and CS). The block decodes the commands, predicts which lane words
carry each burst, checks link ECC, compares reads in a programmable window
against a 32 KB shadow of the latest writes, and sends mismatch, ECC and
timing-violation records to the trace buffer. The analyzer carries four copies,
one per channel.

We build it in ASAP7 at 1.125 GHz as one flat hardened level, ``dcc``, of
about 48,000 cells and eight fakeram_256x128 SRAMs. A flat run of the flow and
of sign-off takes minutes at this size, and the lanes get what they need from
placement regions, so the block is not partitioned.

What is seen at the ports and registers is specified in the interface note.
This plan covers how the block is built.

Data flow
---------

Each lane captures its word right behind the pins on its lane clock, tags it
with a free-running 8-bit word index and writes it into a small asynchronous
FIFO. On the core side the decoder reads the CA FIFO, tracks the open rows of
the 16 banks and turns each RD16, WR16 or MWR into a prediction of the bus
time of its first data word. The pending table holds the predictions. The
burst assembler pops the two DQ FIFOs as aligned pairs, matches the first pair
of a burst against the table and joins both pairs into one 256-bit burst.
After the match the direction and modes are known, so DBI is undone in the
lanes' core-side stage and the check bits go to link ECC. The shadow then
writes or reads the burst's SRAM pair, and the compare and any finding go to
the record queues and out on the trace stream.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Unit
     - Clock
     - Job
   * - dcc_lane_dq (x2)
     - dqN_clk, core_clk
     - Capture, word index, FIFO write, root clock gate. Core side: DBI undone
       once the burst's direction and mode are known
   * - dcc_lane_ca
     - ca_clk
     - Capture of CA and CS, word index, power-down level and the lane's gate
   * - dcc_async_fifo (x3)
     - lane, core
     - 16 entries on the DQ lanes and 8 on CA, Gray pointers, two-flop
       synchronizers, registered head
   * - dcc_cmd_decoder
     - core_clk
     - Command decode, bank state, mode-register shadow, predictions,
       spacing checks
   * - dcc_pending_table
     - core_clk
     - PENDING_DEPTH entries, allocate, match and retire in one cycle
   * - dcc_burst_assembler
     - core_clk
     - Lane alignment and burst assembly
   * - dcc_link_ecc
     - core_clk
     - SEC-DED syndrome and correction of four codewords a burst
   * - dcc_shadow
     - core_clk
     - Window decode, 1,024 valid bits, window generation, SRAM control,
       256-bit compare
   * - dcc_sram_256x128 (x8)
     - core_clk
     - Wrapper around the kit's fakeram_256x128
   * - dcc_record
     - core_clk
     - Record build, burst and command queues, output and skid registers
   * - dcc_regs, dcc_apb
     - core_clk, apb_clk
     - Registers and counters, APB slave and its four-phase handshake. From
       release 1.1 the APB side also decodes the address and answers an
       unmapped one at once with an error, without a request to the core
   * - dcc_power
     - core_clk (ungated)
     - Idle detection, root clock enables, wake-up
   * - dcc_clock_gate, dcc_sync, dcc_reset_sync
     - any
     - Wrappers for the ICG, the synchronizer and the reset synchronizer

Throughput and pipeline
-----------------------

A BL16 burst takes two CK cycles of the bus, 2.5 ns. At 888.9 ps a core cycle,
that is 2.8125 core cycles a burst, or 355.6 bursts per 1,000 core cycles at
the full bus rate. The block accepts one burst every two core cycles (500 per
1,000), 1.41 times the full rate, because each DQ lane pops one word a core
cycle and its 16-entry FIFO holds the leading lane's words while the two DQ
lanes are up to 3 lane cycles apart (see Sizing). The capacity is measured
with the lanes at one lane cycle per core cycle, core_clk at 800 MHz: the
workload then retires 4,000 bursts in 7,998 core cycles, every one checked,
and the capacity test passes at 16 phase settings with the DQ lanes up to 3
lane cycles apart (``make eco3-capacity``, run R27). The
workload run must report at least 355 (the specification's throughput
figure). At the nominal clocks words arrive one a lane cycle, slower than the
core pops them, so the lanes set the pace and the pipeline has no stall.

Cycles are counted from the cycle in which the burst's second pair of words
leaves the FIFOs (cycle 0). Both DQ lanes of a burst pop together, so cycle 0
is set by the later lane.

============ ============================================================
Cycle        Work
============ ============================================================
-1           First pair pops, table match, burst tag known
0            Second pair pops, first word's decoded stage register
1            Both words decoded, ECC syndromes of the four codewords
             registered
2            ECC correction, SRAM pair accessed at the edge that ends the
             cycle with wd_in straight from the correction, valid bits
             updated
3            SRAM read data registered beside the pair
4 to 5       256-bit compare, record build
6            Burst record queue
7            Output register, trace_valid seen in cycle 8
============ ============================================================

Every burst uses the SRAM port once, at the edge that ends cycle 2, for reads
and writes alike. Two bursts are at least two cycles apart, so they do not
meet at the port, a write stores corrected data, and a read two cycles after a
write to the same entry sees it. A missing-burst item carries no data and only
clears a valid bit, so it may follow a burst by one cycle. The assembler and
table let at most one item into the pipeline a cycle.

With trace_ready high a burst record is valid on the stream in cycle 8. The
trace buffer's pre-trigger window allows 10 cycles from the last word leaving
its FIFO, which leaves two cycles of margin. Burst records have their own
queue with priority at the output, so a stream of command records cannot
delay them.

Sizing
------

**Pending table.** An entry lives from the decode of its command until its
first pair arrives, ``L = latency + d`` CK, where d is how much later the
later DQ lane captures the words of a CK cycle than the CA lane captures its
CA word (the PHY's lane delays). At the full bus rate an entry is allocated
each 2 CK, so at most ``L/2 + 1`` entries are live, and a depth D covers
``L <= 2(D - 1)``.

================ ==================================
PENDING_DEPTH    Longest L covered at full rate
================ ==================================
12               22 CK
16               30 CK
24               46 CK
================ ==================================

The longest latency in the reset tables is RL 17 CK. Twelve entries cover it
with up to 5 CK of d, and sixteen with up to 13 CK. The depth also sets the
width of the one-cycle match loop (PENDING_DEPTH comparisons for the match,
the conflict check and the missing check). We planned 16 and chose the depth
at the first synthesis (run record R01). At 16 the block had 39,426 cells, and
each step of eight entries adds about 1,700, so no allowed depth reaches the
planned 48,000. We set PENDING_DEPTH to 24, the nearest, which covers an L of
46 CK. The estimate of about 48,000 cells was made before the RTL existed.
Our corrected estimate is the synthesized count of the frozen RTL, 43,106
cells in the flat netlist (run R08), with nothing padded and no function cut.
The size limit of sign-off (96,000 planned cells, judged at 1.5 times that) is
a ceiling for the size check and not a second estimate, because synthesis
settings alone move the count by about half.
The one-cycle loop kept 45 ps of slack in the synthesis estimate and passes at
sign-off.

The shortest L is set by the decoder. It pops a CA word in the cycle in which
the word reaches the head of its FIFO and makes the entry in the next cycle,
and the table matches a first pair in that allocation cycle. CA and DQ words
cross into the core through the same FIFO stages, so the first pair comes no
earlier than the allocation cycle when the later DQ lane captures it at least
one core cycle (0.889 ns, 0.71 CK) after the CA lane captured the command. The
block therefore follows any L of 1 CK or more at every phase of the clocks. At
an L of 0 or less the pair pops no later than the decode, before the entry
exists, and the burst is reported missing.

**Lane FIFOs.** The DQ words of one bus cycle reach the block at most N = 3
lane cycles apart on the two DQ lanes (integration notes, section PHY). The
lane that leads keeps its words in its FIFO until the other lane's words of
the same bus times arrive. We size the DQ FIFOs at the highest rate that the
core can take, one lane word per core cycle, which is also the rate at which
the capacity is measured (core_clk at 800 MHz). A word is then seen on the
read side about two cycles after its write, waits there up to N cycles for
its partner, and its pop is seen on the write side about two cycles later.
With the registered head and up to a cycle of phase on each crossing, the
write side of the leading lane counts up to N + 7 words, 10 at N = 3. An
8-entry FIFO fills and drops words, so the DQ FIFOs have 16 entries. The CA
FIFO keeps 8, because the decoder takes its head in every cycle.

The slip level stays at six words. At one lane word per core cycle the
leading lane shows up to N + 3 words on the read side, six at N = 3, and its
head is discarded only while the other lane has nothing to pair, so the slip
level also keeps N at 3 or less. At the nominal clocks the core pops faster
than the lanes write, and both counts are lower. When one DQ lane's clock
stops, the other lane's FIFO reaches the slip level through the synchronizer
lag and can fill. Words dropped at a full FIFO are then counted as slips, so
no word is lost without a count.

**Record queues.** With every burst failing at the full bus rate, burst records
come at 0.356 a core cycle. Eight queue entries and the output and skid
registers hold 10 records, which is about 28 core cycles with trace_ready low
before the first drop. The four-entry command queue merges records once three
entries are taken.

Clocks and modes
----------------

============= ================== ========= ============== =========================
Clock         Source             Period    Uncertainty    Sinks
                                           setup / hold
============= ================== ========= ============== =========================
core_clk      analyzer PLL       888.9 ps  25 / 8 ps      most flops, all SRAMs
dq0_clk       PHY, forwarded     1,250 ps  35 / 8 ps      DQ lane 0
dq1_clk       PHY, forwarded     1,250 ps  35 / 8 ps      DQ lane 1
ca_clk        PHY, forwarded     1,250 ps  35 / 8 ps      CA lane
apb_clk       system             10 ns     25 / 8 ps      APB slave
scan_clk      tester             10 ns     35 / 8 ps      every scan flop (shift)
============= ================== ========= ============== =========================

The lane clocks are mesochronous with each other and asynchronous to core_clk.
No path runs from one lane to another, and each lane crosses into core_clk
alone. apb_clk is asynchronous to all of them.

The modes are ``func``, the main mode, and ``shift``. In shift the tester drives
scan_clk into all five clock pins, so the shift constraints define one clock
on those pins. There is no clock mux in the block, which keeps each lane root
down to one gate.

Resets
------

Each domain has an active-low reset pin. The pin goes through a
dcc_reset_sync in that domain, which asserts at once and releases after two
flops. The logic behind it resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. The reset synchronizers are not scanned.

A reset that enters another running domain (a lane reset into the core, the
core reset into a lane, APB and core into each other) goes through a
dcc_sync on the receiving clock. Its assertion is synchronized as well as its
release, because the receiving logic resets synchronously and must see the
reset change at a clock edge.

A root clock gate is held open while its domain or the core is in
reset, and the enables reset to open, so synchronous resets always see clock
edges.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - DQ lane n
     - Clears lane n's capture, word index and both sides of its FIFO. Marks
       the DQn offset stale. Clears the pending table (entries counted as
       unchecked) and flushes the shadow. Both DQ lanes are discarded while the
       core sees the reset. A burst between its cycle -1 and cycle 0 is
       dropped without a record. Lane n's gate is held open.
   * - CA
     - Clears the CA lane, its word index, its power-down level and both sides
       of its FIFO, and the decoder's partial command. Sets all banks
       UNKNOWN. Marks both DQ offsets stale, because the CA index restarts
       while the DQ indices run on. Clears the pending table and flushes the
       shadow. The CA gate is held open.
   * - Core
     - Clears the checker, its configuration and counters, every FIFO's read
       side, the record queues and the output stage. Holds each lane's write
       side clear until the core is out of reset. Marks both offsets stale,
       sets all banks UNKNOWN and returns the mode-register shadow and the
       latency tables to their reset values. While it lasts, APB accesses end
       with apb_pslverr set, trace_valid is low and the lanes write nothing.
       All root gates are held open. The lane word indices and the CA
       power-down level are kept.
   * - APB
     - Clears the APB side of the handshake, and through a synchronizer its
       core side. Traffic, records and counters go on.

On a lane reset the FIFO sides clear in a safe order. The core side blocks
reads as soon as it sees the lane reset. The write side clears its pointer two
lane cycles after the pin, and the cleared pointer needs two more core cycles
through the Gray synchronizer, so the core always blocks reads before it can
see the cleared pointer.

After a core reset every bank's row is unknown, so no shadow write or compare
happens in a bank until its next ACT. The mode-register shadow is loadable
over APB, because a running system sends no new MRW.

Power and clock gating
----------------------

Idle is the bus in power-down with all five clocks running. The CA gate, both
DQ gates and the core gate are then closed. Idle standard-cell power, macros
excluded, must be 15% of full load or less. Both figures come from the routed
netlist with extracted parasitics and the activity of two testbench runs of
the same length, test=workload and test=idle. Neither is measured yet.

- core_clk enters a root clock gate. An ungated branch, core_free_clk, holds
  the core reset synchronizer, dcc_power, the APB request synchronizer, the
  lanes' reset synchronizers into the core and the CA power-down level
  synchronizer. Everything else in the core is on the gated branch.
- Each DQ lane has one ICG at its clock root. Its enable (dq_enable) comes from
  the core through a two-flop synchronizer on the lane's ungated branch, so the
  gating check is timed in the lane domain. The gate is forced open while the
  lane's reset or the core reset is active.
- The CA lane owns its gate. Its ungated branch captures CA and CS every
  cycle and keeps the power-down level, set by a PDE word and cleared by PDX
  or any word with CS high. The gate is enabled when the level is clear, when
  the word just captured has CS high (so the exit word is written), or in
  reset. The PDE word itself is written before the gate closes.
- dcc_power closes the core gate only while the synchronized power-down level
  is set, the table is empty, the assembler holds no word, every pipeline
  stage, both record queues and the output and skid registers are empty with
  trace_valid low, no APB request is pending and no domain is in reset. This
  idle decision is registered and keeps the gate open while work drains. A
  wake (the level clearing, an APB request or a reset) opens the gate in the
  same cycle.
- dq_enable is the core gate's state at the last core_clk edge. It falls only
  once the core gate has held off an edge, and rises at the first edge that
  the reopened gate passes.
- Every fall of dq_enable is followed, when the core gate reopens, by a flush
  of both DQ FIFOs on the read side on the second to fourth core edges. The
  words that a lane wrote after the core clock stopped are then gone before
  the lane writes again. Kept, they carry indices from before the stop, which
  after a long power-down wrap against the new words and misalign the two
  lanes.
- scan_en forces the gates open.

Waking from an exit takes one ca_clk edge for the level to clear behind the
PDX word, two core_clk edges through the level synchronizer, which open the
core gate at once, and one more core_clk edge for dq_enable. dq_enable
therefore rises 3.03 to 3.92 ns after the ca_clk edge that captures PDX. A
DQ lane then takes two edges through its enable synchronizer and opens its
gate for the next edge, whose word it writes at the edge after, so it
captures every word on an edge more than 2.5 ns after dq_enable rises. Every
DQ word from 6.42 ns (5.1 CK) after PDX on is thus captured at any phase, and
the interface note gives 6 CK. The restart flush ends at the fourth core edge
after the gate reopens, before the first new word, written at least 3.75 ns
after dq_enable rises, can reach the read side. test=powerdown checks with the
first command at tXP that the first data after an exit is captured.

Floorplan
---------

The core area is set from the synthesized netlist with scan flops:

``core area = (standard-cell area + 11,236 um2) / 0.54``

The macros take 8 x 16.72 x 84 um = 11,236 um2, and 0.54 is the starting
utilization. The first layout of the landed netlist (run record R05) has
7,479 um2 of standard cells after the scan swap, which gives 34,671 um2. The
earlier planning estimate of about 7,000 um2 gave about 33,800 um2.

The macro row sets the width. Each pair is two macros with a 16 um channel
between them, 16.72 + 16 + 16.72 = 49.44 um, and four pairs abut back to back
in 197.8 um, so the core is 200 um wide. The pairs then stand on a 50 um pitch,
which widens each channel to 16.56 um. The height is the area over 200 um (170
um with the estimate, aspect 1.18). The outline may not exceed an aspect of
1.3, so at 200 um wide the height must lie between 154 and 260 um. That fits
standard-cell areas from about 5,400 to 16,800 um2 at 54%. Outside that range
the macro row is planned again.

- The eight macros stand in one row flush against the north core edge. Their
  pins lie on one long edge on M4. In each pair the west macro is mirrored
  (MY) and the east one unrotated, so both face the channel, and pairs meet at
  their pinless edges. Pair p holds window bursts 256p to 256p+255, west macro
  low half, east macro high half.
- Each channel (about 1,390 um2) takes rows with taps, since it is wider than
  14 um. It holds the pair's 256 read-data registers and the delay cells on the
  SRAM address, enable and write-enable pins.
- The logic fills the southern band under the macro row (86 um high with the
  estimate), in data-flow order from west to east: lanes, FIFO read sides and
  assembly, decoder and pending table, ECC, compare, record queues, APB and
  counters.
- The lanes sit in fenced regions on the west edge of the southern band, from
  north to south dq0, ca, dq1, each beside its own pins. Region sizes follow
  from the first synthesis.

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 64 10

   * - Edge
     - Ports, north to south
     - Count
   * - West
     - dq0 lane (clock pin amid its data pins), ca lane, dq1 lane,
       scan_in and scan_out [2:0]
     - 171
   * - East
     - trace stream, then APB, scan_en, scan_in and scan_out [15:3]
     - 240
   * - South
     - core_clk and core_rst_n at the middle
     - 2

All signal pins lie within the southern band. With the estimated height the
east edge spreads 240 pins over 86 um, about 0.36 um a pin.

Clock structure and budgets
---------------------------

Lane clocks
~~~~~~~~~~~

Each lane root has one ICG next to its clock pin, and the capture flops sit
within a few microns of the data pins. The lane budget at SS is 350 ps at most
from the clock pin to the flops and 80 ps at most of spread across the lane's
flops. We aim at about 200 ps and 50 ps.

The PHY's data is valid by 500 ps after the lane clock edge at the pin and
changes no earlier than 80 ps after it. With L the clock insertion to a capture
flop, D the data path from the pin to its D input, and h and s the flop's
hold and setup times at the corner, the capture holds when

``D + 80 >= L + h + 8``

and meets setup when

``D + 500 + s + 35 <= 1250 + L``.

So ``L + h - 72 <= D <= L + 715 - s``. With D padded to about L, hold keeps
72 - h and setup about 715 - s, some 700 ps. The 5% derates of sign-off
(data early and clock late for hold, the reverse for setup) turn this into

``(1.05 L + h - 72) / 0.95 <= D <= (0.95 L + 715 - s) / 1.05``.

=========== ======================= ========================
L           D at least (hold)       D at most (setup)
=========== ======================= ========================
200 ps      145 ps + 1.05 h         862 ps - 0.95 s
350 ps      311 ps + 1.05 h         998 ps - 0.95 s
=========== ======================= ========================

Each capture path is therefore padded to a little more than the clock insertion
of its flop, at both SS and FF, and setup is not a concern. The spread limit
keeps the padding alike across a lane. The lane inputs are constrained from the
lane clock at its pin, not from the mean register arrival, because the PHY's
window is given at the pin.

Core clock
~~~~~~~~~~

core_clk has one root ICG near its pin at the middle of the south edge, a
balanced trunk on M6 and M7 to the band and the SRAM channels, and low-Vt
clock buffers. Insertion is 350 ps at most and skew 80 ps at most over all
sinks, SRAM clock pins included. The design review estimated 260 to 330 ps of
insertion, so the first tree build measures it. A core path has 863.9 ps
(888.9 - 25), less any skew that works against it.

The SRAM clock pins are balanced with the flops, with no intended offset. The
SRAM timing model is typical-only, so sign-off derates it by 10%, and the
figures below are estimates.

- Clock to output 218 ps, 240 ps derated. The read data then has about 620 ps,
  less skew, to reach the registers in the channel.
- Setup 50 ps, 55 ps derated. The correction stage and the wires to wd_in have
  about 809 ps, less skew.
- Hold 50 ps, 55 ps derated, plus the 8 ps uncertainty and any skew. The long
  wd_in paths from the correction stage meet it, and delay cells on the
  address, enable and write-enable pins do the rest.

Ports on core_clk
~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The trace
outputs have 888.9 - 445 - 25 = 418.9 ps for clock to output and the wire to
the east pins, and trace_ready has the same for its wire and the setup of the
output and skid registers, which it alone drives. Both registers stand at the
east edge. APB paths have 6 ns of the 10 ns period beside the 4 ns budgets in
and out, and the scan ports likewise beside their 40%.

SLVT stays at 32% of cells or less, counted on the routed netlist.

Crossings
---------

Each crossing is bounded with set_max_delay of at most one source period, and
1.25 ns at most over the block, with set_false_path -hold on the same paths.
The exceptions are written on the crossing's pins (launch flops to
synchronizer first stages, FIFO storage to read registers), so they hold in
both modes. In shift, scan_clk drives all five trees and the crossings become
same-clock paths, which the same exceptions cover. No scan data crosses a
domain, since each chain stays in one domain and no synchronizer stage is on a
chain.

.. list-table::
   :header-rows: 1
   :widths: 34 18 28 20

   * - Crossing
     - Direction
     - Scheme
     - Bound
   * - FIFO write pointer
     - lane to core
     - Gray, two flops
     - 1.25 ns
   * - FIFO storage to read head
     - lane to core
     - qualified by the pointer
     - 1.25 ns
   * - FIFO read pointer
     - core to lane
     - Gray, two flops
     - 0.889 ns
   * - dq_enable
     - core to DQ lane
     - two flops
     - 0.889 ns
   * - CA power-down level
     - CA to core_free_clk
     - two flops
     - 1.25 ns
   * - Lane resets
     - lane to core
     - dcc_sync
     - 1.25 ns
   * - Core reset
     - core to lanes, APB
     - dcc_sync
     - 0.889 ns
   * - APB request
     - APB to core_free_clk
     - two flops, four-phase
     - 1.25 ns
   * - Address, write data, write flag
     - APB to core
     - held, qualified by the request
     - 1.25 ns
   * - Acknowledge
     - core to APB
     - two flops, four-phase
     - 0.889 ns
   * - Read data
     - core to APB
     - held, qualified by the acknowledge
     - 0.889 ns
   * - APB reset
     - APB to core
     - dcc_sync
     - 1.25 ns
   * - Reset pins
     - outside to own domain
     - dcc_reset_sync
     - 1.25 ns

The bounds keep held data ahead of its control. A FIFO word and its pointer
leave on the same lane edge. The word settles within 1.25 ns, and the read side
uses it no earlier than two core cycles (1.78 ns) after the pointer's first
stage caught the change. APB data settles within 1.25 ns against the request's
1.78 ns, and read data within 0.889 ns against two apb_clk cycles.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps (M5 across the macros' M4
supply bars) and an M8 and M9 mesh. Each rail is fed from bump points on M9
at a pitch of about 40 um, about five by four points over the core, and these
points are given to sign-off as the power sources. Signals route on M1 to M7.

Static IR drop is 3% per rail at most, 21 mV at the typical corner's 0.7 V. In
a hierarchy the levels' drops add and the budget is divided between them. This
block is hardened as one level with the bumps on its M9, so all of the 21 mV is
the block's. The drop is computed from the workload's power with 3 mW per SRAM
macro (24 mW for the eight). No figure is measured yet.

Scan
----

Sixteen chains, each within one clock domain:

============ ===================== ======
Chain bits   Domain                Pins
============ ===================== ======
0            dq0_clk               west
1            ca_clk                west
2            dq1_clk               west
3            apb_clk               east
4 to 15      core_clk              east
============ ===================== ======

The core's twelve chains are balanced, and their length follows from the scan
insertion. Reset synchronizers and synchronizer stages are left off the
chains. scan_en drives the test enable of each clock gate. In the RTL the scan
ports stand unconnected and scan_out is driven low. The chains are stitched by
location after the first global placement. Shift runs at 100 MHz with scan_clk
on all five clock pins and 40% of the period for the scan ports in and out.

The 1.25 GHz grade (release 1.2)
--------------------------------

Release 1.2 runs core_clk at 0.8 ns from the 1.1 RTL, unchanged, with the same
die, pins and registers. Only synthesis, placement, the trees, routing and the
closing ECO differ. A core path then has 775 ps (800 - 25) in place of 863.9
ps, and the trace ports 800 - 445 - 25 = 330 ps for clock to output and the
wire to the east pins, in place of 418.9 ps.

Paths at risk
~~~~~~~~~~~~~

The 1.0 layout met 0.8889 ns with +46.9 ps at SS (run R11), so every core
path with less than 89 ps there misses at 0.8 ns unless it is rebuilt. The
worst endpoints of the 1.0 sign-off, and the groups that share their logic
depth, are:

- the event counters in u_regs (counter carry chains, +46.9 ps at 0.8889 ns)
- the pending-table match and retire loop behind the mode registers
  (mr1/mr2 to the conflict flags, +52.7 ps)
- the FIFO read side, from the write pointer synchronizer to the level count
  (+59.9 ps)
- the 256-bit shadow compare beside the SRAM read data, whose 240 ps of
  derated clock to output leaves about 535 ps at 0.8 ns
- the ECC syndrome and correction ahead of the SRAM write data
- the trace output and trace_ready paths, which lose 89 ps of their budget

The crossings keep their bounds, except that those launched from core_clk are
bounded by the new period (800 ps) in place of 888.9 ps.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps for the 0.8 ns clock and takes LVT and SLVT cells only where a
path needs them. Flops, clock gates and scan flops stay RVT as in 1.0, and the
clock buffers LVT. A trial synthesis of the 1.1 sources for 0.8 ns gave 88.0%
RVT, 8.5% LVT and 3.4% SLVT cells, at the area of the 1.0 netlist (17,633
against 17,658 um2). Layout repair may swap further cells to lower thresholds.
We aim at 10% SLVT or less, well inside the 32% limit, so that leakage and the
idle ratio stay near 1.0's.

Clock trees
~~~~~~~~~~~

The trees are built as in 1.0. The aims stay 40 ps of skew (half the
budget) and an insertion near 1.0's 312.8 ps for core_clk, within the 350 ps
limit. Skew costs a larger share of the shorter period, so a tree that gives
more than 40 ps is read path by path before it is accepted. The lanes keep
their aims of about 200 ps insertion and 50 ps spread. They are rebuilt with
the rest, and the lane data sheet is compared with 1.1's.

Floorplan
~~~~~~~~~

The floorplan, macro places, channels, fences and power grid stay as in 1.0.
The outline may not move, the pins are those of the 1.0 layout (the pin file
flow/pins.txt, written from its final DEF), and the trial netlist starts at
53.9% utilization, inside the floorplan check's band. The 1.0 layout routed
with no overflow and its worst paths lie inside the units, not across the
floorplan, so no reason to move a macro or fence was found. A synthesis for
0.8 ns that left the band would be brought back by synthesis or placement
settings, never by a new outline.

The low-power build (release 1.3)
---------------------------------

Release 1.3 is a low-power build of 1.1 at the base core clock (0.8889 ns),
from the same RTL (rtl/ with the ECO 1 patch), pins and die. Only synthesis,
placement, the trees, routing and the closing ECO differ. Its goal is 72.6 mW
or less on the workload at TT, which leaves the standard cells 23.25 mW, 4.19
mW below 1.1's 27.44 mW. The SRAMs see the same accesses, so their share
stays.

Power of 1.1
~~~~~~~~~~~~

The split below is taken from the routed 1.1 database with sign-off's TT
parasitics and the workload activity of sign-off's power window, by
``make power-split POWER_RUN=build/signoff/eco1_power`` on a sign-off power
run of 1.1 (scripts/power_split.tcl and power_split.py). Its total equals
sign-off's power_mw (76.792 mW, +0.00%), and each group equals sign-off's
clock, sequential, combinational and macro figure.

=================== ======= ======== ==========================================
Group               Cells   mW       Content
=================== ======= ======== ==========================================
Clock network       471     6.918    root gates, tree buffers, clock nets
Registers           11,648  16.184   of which 14.459 mW at the clock pins
Logic               35,571  4.342    gates, repair buffers, ties
SRAMs               8       49.348   24.000 mW of it assumed (3 mW each)
Total                       76.792
=================== ======= ======== ==========================================

The clock-pin part of a register is its internal power with every other pin
of every register given no toggles, at its own duty. The four root gates are
open for the whole workload window (ENA duty 1.000), so each of the 11,648
registers is clocked on every edge. By unit, the registers of u_shadow (2,950,
3.75 mW at the clock pins), u_table (2,298, 3.08 mW) and u_record (1,665,
2.27 mW) take 9.1 of the 14.5 mW.

Registers by enable
~~~~~~~~~~~~~~~~~~~

Most core registers load through an enable and hold through a multiplexer in
1.1: the 1,024 window valid bits load once a burst, a pending-table entry once
an allocation or retirement, the record queue words once a record, the mode
and configuration registers once an APB write. A trial synthesis of the 1.1
sources with register clock gating found 7,223 register bits in enable groups
of four bits or more, behind 1,272 gates, with 411 bits in smaller groups and
360 bits whose enable is late or untimed, which keep their multiplexers. How
often each group loads is read from the enable pins of the gates in the
build's own sign-off power run, since 1.1 has no pin that carries an enable.

Gating plan
~~~~~~~~~~~

- Synthesis turns every enable of four bits or more into an integrated clock
  gate (ICGx1) in front of the registers that share it. Below four bits the
  gate's own clock pin and latch draw about what the held registers save.
  Flat synthesis gives one gate to each enable and drive, so wide words are
  split over several gates of five to eight bits.
- Synthesis keeps the multiplexer of an enable that is late, untimed or on a
  timing exception. In 50 trial syntheses whose constraints kept the crossing
  bounds (with slower clocks, other group sizes, power weights or design
  rules) it gated no register of the core units. Trials that kept none of the
  crossing bounds, or a single block of them, gated them (run R16 lists the
  trials). Synthesis therefore reads a generated copy
  of the constraints (constraints/dcc_lp_synth.sdc) in which the lane clocks
  run at the core period, the APB clock at ten core periods and the crossings
  section is left out. Each crossing is then a path of one core period, never
  looser than its bound in the base constraints. Layout and sign-off read the
  base constraints.
- The gate's test enable (SE) is joined to scan_en, as the root gates' are, so
  that every gated register is clocked in shift. Synthesis ties it low, and a
  build step moves it to scan_en. A check of the routed netlist traces scan_en
  to SE of every gate.
- The placer puts each gate beside its registers, since the gate's clock net
  connects only them. The tree builder sees the gates as clock gates and
  builds a subtree behind each.

Clock trees and enables
~~~~~~~~~~~~~~~~~~~~~~~

The aims stay 40 ps of skew and an insertion near 1.1's 312.8 ps, with the
SRAM pins and every register behind a gate counted. A gate's enable must
settle before the rising edge at the gate, which comes earlier than at its
registers by the gate's delay and the subtree behind it (30 to 60 ps at SS).
An enable path therefore has that much less than a data path into a
multiplexer, and the sign-off timing checks it as a clock gating check at the
gate's own clock arrival. The lane trees also take gates (the FIFO write
enables), so the lane insertion grows and the lane data sheet is compared
with 1.1's pin by pin.

Sizing and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At TT the standard cells of 1.1 leak 0.027 mW of the 1.058 mW, the rest being
the SRAMs'. Returning LVT and SLVT cells to RVT where timing allows saves
leakage only, so it could recover at most 0.03 mW on the workload. Downsizing
cells on paths with slack lowers the internal and switching power of logic,
which is 4.34 mW in all. Both steps are held back unless gating falls short.

Expected saving
~~~~~~~~~~~~~~~

=========================== =============== ===================================
Step                        Expected (mW)   Basis
=========================== =============== ===================================
Register clock gating       5 to 8          7,223 of 11,648 clock pins gated,
                                            less the gates' own clock pins
Fewer hold multiplexers     0.3 to 0.5      share of logic power
Threshold voltage recovery  under 0.03      TT leakage of the cells
Sizing recovery             under 0.4       a tenth of logic power
=========================== =============== ===================================

Gating alone should find the 4.19 mW. Each step is measured on the same
workload activity and recorded in the runs.

Floorplan
~~~~~~~~~

The outline, macro places, channels, fences and power grid stay as in 1.0,
and the pins come from flow/pins.txt. Gating takes the hold multiplexers of
the gated registers out of the netlist, so its cell area falls by about a
tenth and its starting utilization on the frozen outline lies below the
floorplan check's band (about 52% against 54% +/- 0.25 points). The outline
of a drop-in build cannot shrink, and cells that serve no function are never
added to fill it, so this target is missed by design. The floorplan check
still runs in full, and the build's target passes only while that item is
its one failure and lies below the band.

The spare cells of release 1.4
------------------------------

Release 1.4 is the low-power build laid out again with spare cells, so that a
fix found after the masks are made needs only new metal masks. It lays out
the synthesized netlist of 1.3 unchanged, on the same die and pins, and it is
the base of any later metal-only ECO. The spare population is planned from
the kinds of fix that this design's units can need, never from a particular
fix.

Count and mix
~~~~~~~~~~~~~

A fix after tape-out corrects logic that is already there. In this design we
expect five kinds:

- a decode term (a command, bank or address compare in the decoder, the
  pending table or the APB map), which takes two- and three-input NAND and
  NOR gates with inverters
- an enable or select (a FIFO write, a queue push, a mode select), which takes
  an AND-OR or OR-AND-invert gate
- a status or error flag (a sticky error bit, a counter overflow), which
  takes a flip-flop and an OR term
- a counter or pipeline bit (a missing stage, a wrap), which takes a
  flip-flop and an XOR
- an inverted polarity (an active-low enable, a swapped compare), which takes
  an inverter

ECO 1 is one data point. It took three inverters and twelve gates of an
address decode, so a decode fix of its size spends about two clusters. A net
that a fix must carry across a unit (about 50 to 100 um) needs a stronger
driver than an x1 gate, so each cluster holds one BUFx4f.

=========== ========== ======= =========== ============== ==============
Label       Cell       Count   Area (um2)  Leakage TT     Leakage SS
=========== ========== ======= =========== ============== ==============
inv         INVx2      2       0.117       102 pW         1,414 pW
nand2       NAND2x1    2       0.175       91 pW          1,020 pW
nor2        NOR2x1     2       0.175       82 pW          1,353 pW
nand3       NAND3x1    1       0.160       59 pW          555 pW
ao22        AO22x1     1       0.131       55 pW          755 pW
oai21       OAI21x1    1       0.117       70 pW          955 pW
xor2        XOR2x1     1       0.175       116 pW         1,546 pW
buf         BUFx4f     1       0.117       136 pW         1,886 pW
dff         DFFHQNx1   2       0.583       230 pW         3,148 pW
tiehi       TIEHIx1    1       0.044       0.4 pW         0.6 pW
tie (low)   TIELOx1    1       0.044       0.8 pW         0.9 pW
Cluster                15      1.837       942 pW         12,633 pW
=========== ========== ======= =========== ============== ==============

Every cell is RVT. The leakage is the mean over the input states in the
Liberty views. The two flip-flops of each cluster are enough for a two-bit
state or flag fix, and every unit has several clusters within reach. The
TIEHIx1 lets a fix take a constant 1 without a new cell.

Reach and clusters
~~~~~~~~~~~~~~~~~~

A fix puts a spare gate into a path, and the wire to the spare and back is
new delay. We allow that detour the delay of one more gate at SS, 44 ps or 5%
of the 888.9 ps core period. At SS a NAND2x1 slows by 6.4 ps per fF of load
(Liberty, 20 ps input slew), and the router's estimate for signal wires is
0.173 fF and 32.3 ohm per um. For a spare at Manhattan distance d, the old
driver and the spare each drive a wire of length d:

``2 x 6.4 x 0.173 d + 2 x 0.38 x 0.0323 x 0.173 d^2 = 2.22 d + 0.0042 d^2 ps``

which reaches 44 ps at d = 18.6 um. The reach is therefore 18 um: every
register of the core, lane, APB and trace logic must have a whole cluster
within 18 um (Manhattan) of it. A fix that must go further uses the cluster's
BUFx4f, which loads the wire at 1.6 ps per fF.

- Candidate sites lie on a square grid of 17 um pitch over the core, which
  puts every point of the core within 17 um of a grid point. The 1 um below
  the reach is kept for the registers, which still move in detailed
  placement after the sites are chosen.
- A script (flow/insert_spares.tcl) finds the rows, the macros with their
  halo, the placement blockages and the fences by query. A cluster takes two
  rows about 4 um wide around its site, on rows, clear of every keep-out, and
  either wholly inside one fence or outside every fence. A grid point that
  fails moves to the nearest point that fits.
- A site with no register within reach is dropped.
- Every lane fence gets its own clusters, so the lane capture regions have
  spares inside their fences. The pending table (u_table) gets a cluster
  inside the box of its registers.
- A register still out of 17 um reach gets a cluster of its own beside it.

On the 1.3 netlist this gives 74 clusters, 72 of them from the grid (run
R20). The count follows from the reach alone, never from the utilization
target.

Insertion
~~~~~~~~~

- The clusters are inserted after global placement and the scan stitch, as
  a stage of their own (3_3_spares), and legalized with the other cells.
- Each cluster has one TIELOx1 whose output net ties every input of the
  cluster's spares, the flip-flops' data and clock pins included. The kit's
  gates take constants from tie cells, never straight from a rail. Every
  output is left open.
- Every spare but the flip-flops is dont_touch, and so is the tie net, so
  that the repair and ECO stages neither use nor remove them. The tree
  builder stops at a dont_touch flip-flop, so the spare flip-flops stay free.
- The spare flip-flops are DFFHQNx1, not scan flops, and they are not on the
  scan chains. The scan notes say so.
- Sign-off takes the spares without an entry. A fix connects them and is
  then judged as any netlist change.

Clock of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tie the clock pin low. A tied flip-flop draws leakage alone and is no
sink of any tree. A fix must then reach a clock net in metal, for which the
nearest leaf net of the tree serves: leaves run through every register area,
and one more clock pin (0.47 fF) with a few um of wire slows that leaf by
1 to 2 ps.

The other choice is a spare clock gate in each cluster, on the tree, with
its enable tied low. Its 2.19 fF clock pin would be charged on every cycle
(1.2 uW at 0.7 V and 1.125 GHz, and about as much inside the gate), so about
2.5 uW a cluster or 0.19 mW for 74 clusters, and the tree would get 74 more
sinks. A fix would then only lift the enable, and its flip-flops would be
clocked on a balanced branch. The tied clock costs a fix a short clock wire
and costs nothing in power, which keeps the power goal of 1.4 at that of
1.3, so we take it.

Share and power goal
~~~~~~~~~~~~~~~~~~~~

With 74 clusters the spares are 1,110 cells and 136 um2, 0.39 points of
utilization on the 34,671 um2 core, and leak 70 nW at TT and 0.93 uW at SS. The starting utilization is reported both ways: without the
spares, as the floorplan check measures every build (after the scan swap),
and with them (after the spare stage). 1.3's listed utilization miss
(51.74%) stands unless the spares bring the figure into the band, which
0.39 points cannot.

Their own power is their leakage, since no spare has a clock. The goal of
1.4 is therefore 68.813 mW (1.3, run R18) plus 0.00007 mW, and the
configuration holds power_mw to 68.8131 mW.

Clock trees of 1.4
~~~~~~~~~~~~~~~~~~

The layout is rebuilt, so two findings on the trees of 1.3 are settled in it.

- A buffer behind nearly every gate. In 1.3, 1,263 of the 1,272 inferred
  gates drive one BUFx12 each, the root buffer that the tree builder puts at
  the head of every tree behind a gate, and that buffer drives the gate's
  four to six registers. Their registers lie within a median of 7.5 um of
  the gate (largest 83 um). The rule of 1.4: a gate whose registers lie
  within a half perimeter of 30 um drives them itself. Its net is kept from
  the tree builder while the trees are built. An ICGx1 driving them directly
  reached 80 ps of clock slew at TT in the trials of run R19, over
  sign-off's 60 ps, so
  such a gate is sized to ICGx2 up to 20 um and ICGx3 up to 30 um (at most
  43 and 31 ps at TT in those trials). Wider gates keep their trees. We expect
  about 500 core clock buffers in place of 1,281, and less clock network
  power, since every removed BUFx12 switched with its gate.
- The lane capture registers two levels deeper. The tree builder balances
  the registers behind the lane root gates against the gated FIFO words,
  which come a gate delay later, so the capture registers were pushed down by
  that delay, one buffer level deeper for DQ and two for CA than in 1.1. In
  1.4 the trees behind the lane root gates are built first with the gates
  counted as plain sinks, and kept while the rest is built. The capture
  registers then sit at the shallowest level of their tree, and the gated
  FIFO words come a gate delay after them. The lane spread grows by about
  that delay, which stays within the 80 ps limit, and the capture clock
  comes earlier, which takes hold delay off the lane data pins.

Each change must cost no other target. A tree that three well-founded
attempts cannot improve stays as in 1.3, with its figures and reason in the
run records.

Status
------

The RTL is frozen at commit 783aa32. From there on an RTL change needs a reason
from a report, a review or a failing test. Changes since the freeze:

- The DQ read-side flush after the core gate reopens (see Power and clock
  gating). The testbench check exit_skew failed without it: with the DQ lanes
  one CK apart, a read at tXP after 200 to 300 ns of power-down ended as a
  missing burst.
- The assertions of the decoder, the pending table and the assembler start
  once their domain's reset has been seen. From a random start they fired
  before the core reset synchronizer had acted.
- A record latency check at the top holds the pipeline's 8 cycles from the
  last pair's pop to the record's transfer (see Throughput and pipeline). The
  bench bounded the latency only from lane capture, which a pipeline two
  stages too long still passed.

The flags and registers of these checks drive nothing, so synthesis removes
them and the netlist is unchanged.

Later changes come as patches applied to a copy of the frozen sources (ECO
notes): the APB decode error (1.1), the records lost flag (1.5), and in 1.6
dq_enable taken from the core gate's state, the spacing checks restarted at
every PDE and the 16-entry DQ FIFOs (see Power and clock gating, and Sizing).

The outline is frozen with the RTL, at the boxes that 54% starting
utilization gave on the frozen netlist (die_box and core_box in the flow
settings). One row of the core is 54 um2, 0.16 points of utilization. The
floorplan check fails when a netlist moves the utilization more than 0.25
points from 54%, which is half a row for the rounding of the outline and one
row of cells for changes since the freeze. A netlist beyond that needs a new
outline, decided here with its reason. The builds from 1.3 on replace 1.1 in
the same socket and keep its outline: the low-power netlists start at 51.74%,
and 1.6 at 53.67%, below the band.

=========== =================== ===========
Item        Width x height (um) Aspect
=========== =================== ===========
Core        200.02 x 173.34     1.15
Die         204.34 x 179.28     1.14
=========== =================== ===========

The measured figures (cell count, clock insertion and skew, power, IR drop
and the lane windows) are in the README and the run records, each with the run
that gave it.
