PORTICO-DCC scan and power notes
================================

Scan chains
-----------

The block has 16 scan chains. Plain flops are swapped for ASAP7 SDFH scan flops after the
floorplan, and the layout stitches them by location after global placement. Every chain stays
inside one clock domain. The synchronizer stages of the FIFO pointers, the resets and the gate
enables are not on any chain (89 flops in layout 15a819ef, the layout of run R05). The SDFH cell has only a QN
output, so a bit is inverted at every flop it passes.

In shift mode ``scan_en`` is high and one tester clock (10 ns) drives all five clock pins. The
clock gates take ``scan_en`` as their test enable, so every branch of the clock tree runs.

Layouts are named here by the start of the SHA-256 of their ``6_final.def``. The chains of
layout 15a819ef (run R05):

===== ========== =====
Chain Domain     Flops
===== ========== =====
0     dq0_clk    749
1     ca_clk     218
2     dq1_clk    749
3     apb_clk    76
4     core_clk   813
5     core_clk   813
6     core_clk   814
7     core_clk   813
8     core_clk   813
9     core_clk   814
10    core_clk   813
11    core_clk   813
12    core_clk   814
13    core_clk   813
14    core_clk   813
15    core_clk   814
Total            11552
===== ========== =====

Chain lengths change with the netlist. ``build/pnr/scan_chains.txt`` lists the flops of each
chain in shift order and is the reference for the bench below.

Release 1.4 holds two spare flip-flops in each of its 74 spare clusters (148 in all). They are
plain DFFHQNx1 cells, not scan flops, and they are inserted after the chains are stitched, so no
chain holds them. Their data and clock pins are tied low until a fix connects them. A fix that
takes a spare flip-flop into the function leaves it off the chains unless the fix also restitches
one, and the fix's own notes must then say which.

Release 1.5 takes one of them, ``spare_016_dff_0``, into the function. It holds records_lost_q
(STATUS[3], see the interface note), with the flag on its QN, and its clock pin moves from the tie
net to the core clock leaf of the drop event register. A metal-only fix cannot restitch a chain,
so the flip-flop stays off the chains, and the chains stay those of 1.4 in order and length. This
costs the following in test:

- The flag can be neither loaded nor unloaded by scan. Its leaf runs in shift with the rest of the
  core tree, so the flip-flop takes whatever its OAI21 (``spare_016_oai21_0``) makes of the
  shifting drop event and clear, and its value after a load is not controlled.
- The gates around it cannot be observed or controlled through it. Faults on the flip-flop, on the
  OAI21 feedback and on the inverter before it (``spare_016_inv_0``) are not covered by scan test,
  because the flag is their only way out.
- ``u_apb.response_q[3]`` keeps its place on its chain and its scan input, so shift does not see
  the new gates. In capture it takes the OR of the old read bit and the flag term from the NAND3
  (``spare_016_nand3_0``) and the NAND2 (``spare_016_nand2_0``) of the STATUS[3] read. Scan can
  only hold the flag term off, by selecting a word other than STATUS, and the NAND2 then passes
  the old read bit. Faults of the two gates that need the flag term on to show, which include
  nearly all of the NAND3's, are not covered.
- The flag powers up unknown, as every plain flop does, and a core reset clears it. In scan test
  it is unknown after every load, so a capture into ``u_apb.response_q[3]`` with STATUS selected
  is unknown, and a tester must not compare it.

The project runs no test pattern generation, so these faults are found from the gates and not
counted. ``make eco2-scan-sim`` runs the shift simulation on the 1.5 netlist with the chain list
of 1.4.

Release 1.6 is synthesized and stitched anew, so the records lost flag is a register of the
netlist and sits on a core chain like any other, and the limits above apply to 1.5 alone. Its 16
chains hold 12,896 flops, and its 80 spare clusters hold 160 spare flip-flops, again off every
chain. ``make eco3-scan-sim`` runs the shift simulation on the 1.6 netlist (run R26).

Shift simulation
----------------

Sign-off does not trace the chains, so we flush them in a gate-level simulation of the stitched
netlist. ``scripts/scan_bench.py`` reads the chain list and the netlist and writes a bench under
``build/dft/``. The bench holds the resets high and ``scan_en`` at 1, ties the functional inputs
low and shifts all 16 chains at once on the 10 ns scan clock.

Each chain gets the same pattern:

- a one that walks across the chains (chain k sees it in cycle k), then a walking zero, so that
  every chain carries a marker of its own
- 0011 repeated until the longest chain has been flushed with 64 bits of it

After edge n the scan output of a chain of length L must equal bit n - L of its input pattern,
inverted when L is odd. Flops start from random values, so no output before edge L of a chain is
judged. Besides the outputs, the bench follows the state of every scan flop in a model of
its chain and reports the first flop that differs. A mismatch line names the chain, its domain
and length, the cycle and the pattern bit. The run ends with ``SCAN PASS`` or ``SCAN FAIL`` and
a non-zero exit on failure.

The kit's RVT models of the SDFH and ICG cells work in the simulator as they are. The kit has
no Verilog for the LVT and SLVT cells, so the generator copies the RVT modules under their names
at run time. The netlist's scan flops must be exactly the flops of the chain list, or the
generator stops before any simulation.

``make scan-sim`` runs the routed netlist, and ``SCAN_NETLIST=build/pnr/3_place.v`` takes the
netlist after placement. ``make scan-sim-bad`` exchanges the scan inputs of flop 100 of chain 4
and flop 200 of chain 5 in a copy of the netlist, and passes only if the bench then fails.

Results on layout 437aa45a, an earlier layout of the same RTL:

======================== ========================= ============================================
Run                      Netlist                   Result
======================== ========================= ============================================
``scan-sim``             ``6_final.v``             SCAN PASS, 3025 output bits checked
``scan-sim``, seed 2     ``6_final.v``             SCAN PASS, 3025 output bits checked
``scan-sim``             ``3_place.v``             SCAN PASS, 3025 output bits checked
``scan-sim-bad``         ``6_final.v``, swapped    SCAN FAIL on chains 4 and 5
======================== ========================= ============================================

On layout 15a819ef (run R05) ``scan-sim`` on ``6_final.v`` gives
``SCAN PASS 16 chains, 11552 flops, 3024 output bits checked``.
On the layout of run R08, after the DQ read-side flush added four flops on the
ungated core branch, it gives ``SCAN PASS 16 chains, 11556 flops, 3020 output
bits checked``.

The failing run finds the break where it was made::

    SCAN MISMATCH chain 4 (core_clk, 813 flops) cycle 813, pattern bit 1: scan_out 0, expected 1
    SCAN MISMATCH chain 5 (core_clk, 813 flops) cycle 814, pattern bit 2: scan_out 0, expected 1
    SCAN CHAIN 4 FAIL: 47 of 98 output bits wrong
      first wrong flop: position 100 (u_shadow.s3_data_q[249]$_DFF_P_), from cycle 101
    SCAN CHAIN 5 FAIL: 16 of 98 output bits wrong
      first wrong flop: position 200 (u_shadow.read_pair0_q[181]$_DFFE_PP_), from cycle 202
    SCAN FAIL 2 of 16 chains

Building the bench takes about 10 s and the shift under a second. The simulation has no cell
delays, so it proves the connections and the order of the chains, not shift timing, which the
shift mode of the timing sign-off covers.

Shift timing exceptions
-----------------------

In shift one scan clock drives all five trees, so the crossings become paths
inside one clock. Their hold checks are left out in the shift constraints,
and so are the two from trace_ready to the record unit's valid flags, whose
repair had put a delay cell on the functional input. Each such exception
needs a proof, which ``scripts/check_shift_exceptions.py`` gives on the routed
netlist (``make own-checks``). Every endpoint of a shift hold exception must
be either a scan flop whose Liberty next state ignores D while SE is high and
whose SE is scan_en through buffers, or a flop on no chain whose output
reaches no scan input, clock pin or port, and no clock gate but at the
enable of one that scan_en holds open. On the layout of run R09 it proves all eight exceptions: 9,542
scan flop endpoints and 39 synchronizer stages. It failed on netlist copies
with one SE rewired, one scan flop swapped for a plain flop, and one
synchronizer stage driving a scan input.

Idle and full-load power
------------------------

Idle power of the standard cells must be at most 15% of their power under full load. The SRAM
macros are left out of both figures.

Both figures come from the power check of sign-off, run twice on the final netlist with its
extracted parasitics. Only the bench run and its window differ:

========= ==================== ============================================
Figure    Bench run            Window
========= ==================== ============================================
Full load ``test=workload``    ``workload_start_ns`` to ``workload_end_ns``
Idle      ``+test=idle``       ``idle_start_ns`` to ``idle_end_ns``
========= ==================== ============================================

The bench prints both windows, each 10 us long. The full-load window covers traffic at the full
burst rate, and the idle window the bus in power-down with every clock running at the pins.
Without a window the idle run would also count its start-up and the bursts that follow
power-down exit. The idle run is given as plusargs because ``design.json`` names only the
workload as a run, and sign-off refuses ``test=idle`` as a run name.

Standard-cell power is ``power_mw - macro_power_mw`` of the power check in each ``report.json``.
``scripts/power_ratio.py`` reads both reports, prints the two figures and their ratio, and fails
above 15%, when a report, a passing power check or a figure is missing, or when the two reports
record different inputs.

Results
~~~~~~~

On layout 15a819ef (run R05), with nothing changed in the tree between the two runs
(``make power-ratio``):

========= ================= =========== =========== ==============
Run       Power check       Total (mW)  SRAMs (mW)  Cells (mW)
========= ================= =========== =========== ==============
Full load pass              76.331      49.354      26.977
Idle      pass              25.490      25.031      0.459
========= ================= =========== =========== ==============

::

    full     26.977 mW standard cells (76.331 mW total, 49.354 mW macros)
    idle      0.459 mW standard cells (25.490 mW total, 25.031 mW macros)
    POWER RATIO PASS: idle is 1.7% of full load (limit 15%)

On the layout of run R08 the same pair of runs gave::

    full     27.444 mW standard cells (76.792 mW total, 49.348 mW macros)
    idle      0.514 mW standard cells (25.545 mW total, 25.031 mW macros)
    POWER RATIO PASS: idle is 1.9% of full load (limit 15%)

The SRAM figures rest on the specification's assumption of 3 mW for each macro under load,
because the macro's views are typical-only, so they are estimates. Earlier layouts gave 1.8%
on a pair of runs whose inputs differed, which the script refused, and no figure where the
workload failed on the netlist of an older testbench.

Release 1.3
-----------

The low-power build adds 1,272 register clock gates (ICGx1) that synthesis
infers. Each gate's test enable is on scan_en, as the root gates' are, so in
shift every gate passes the scan clock and the chains are those of 1.1 in
length and domain. The shift simulation passes on the build's routed netlist,
and fails on a copy in which one gate's test enable is tied low (verification
note). ``make lp-gate-check`` traces scan_en to the test enable of every gate.

On the layout of run R18 the pair of power runs gave::

    full     19.426 mW standard cells (68.813 mW total, 49.387 mW macros)
    idle      0.491 mW standard cells (25.522 mW total, 25.031 mW macros)
    POWER RATIO PASS: idle is 2.5% of full load (limit 15%)

Gating lowers the full-load figure by 8.0 mW and leaves the idle figure
nearly as it was, since in idle the root gates already hold the trees still,
so the ratio rises from 1.9% to 2.5%.

