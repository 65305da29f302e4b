# PORTICO-DCC

PORTICO-DCC is the LPDDR5 data capture checker of a memory protocol analyzer. One block checks one x16
LPDDR5-6400 channel: it takes the deserialized bus from the PHY on three forwarded-clock lanes (two DQ byte
lanes and CA), decodes the commands, checks link ECC, compares reads against a 32 KB shadow of the latest
writes held in eight 256x128 SRAMs, and sends mismatch, ECC and timing-violation records to the trace
buffer. It is one flat hardened level, `dcc`, in ASAP7 on a 204.336 x 179.28 um die, with a 1.125 GHz core
clock (1.25 GHz in release 1.2), 800 MHz lane clocks and a 100 MHz APB clock.

![Routed layout of release 1.5, runs R23 and R24 (byte-identical databases)](runs/img/dcc_route_r23.png)

## Release 1.5

Release 1.5 is release 1.4 with metal-only ECO 2: STATUS[3], records_lost, tells software in one read
that trace records were lost since the last core reset or counter clear, even after RECORDS_DROPPED has
wrapped. It is made on the routed 1.4 database with six of its spare cells (cluster 016) and metal on M1
to M7 and V1 to V6 alone: no cell was added, removed, moved or resized, 14 nets were routed again and 13
masks changed (ECO notes, section ECO 2: records lost flag). Nothing changes at the pins. It was signed off
in run R24 (`make signoff` on a clean checkout of ae1c925: 1.0 to 1.4 rebuilt byte-identical, SIGNOFF PASS
for dcc_spare and dcc_eco2 under the release bars, the own checks of both databases and the 1.5 views),
from which the figures below come. The starting utilization is 1.4's, still missed.

| Target (specification) | Limit | Measured (release 1.5) | Run |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (frozen figures of sign-off) | R24 |
| Nets rerouted | the gate plan's 14 | 14 | R24 |
| Masks changed | as few as the wire lengths allow | 13: M1 to M7 and V1 to V6; V0, V7, M8, V8 and M9 unchanged | R23 |
| Power, workload at TT | 72.6 mW, and 1.4's 68.457 mW plus the change's 0.002 mW (goal 68.4591 mW) | 68.4587 mW (19.072 mW cells, 49.387 mW SRAMs) | R24 |
| Idle standard-cell power against full load | 15% | 2.3% (0.434 mW idle against 19.072 mW) | R24 |
| Core clock, setup at SS with 5% OCV | 888.9 ps, 25 ps uncertainty | +38.9 ps (func, SS); no negative slack in either mode at SS, TT or FF | R24 |
| Hold at SS and FF, both modes, gating checks included | 8 ps uncertainty | +11.3 ps worst (shift, FF); +11.9 ps in func at FF | R24 |
| Clock gate enables, at the gate's own clock (func) | no negative slack | setup +106.0 ps, hold +108.0 ps at SS; +262.9 and +50.6 ps at FF, on sign-off's parasitics (`make eco2-gate-slack` on the database of R24) | R24 |
| Spare flip-flop's clock leaf | ungated; arrival change at the leaf's other sinks | 0.6 to 0.8 ps later at SS (313.0 to 313.6 ps before, 313.8 to 314.2 ps after) | R24 |
| Mismatch record latency, without backpressure | 10 core cycles | 8 cycles, held by an RTL check in every run | R24 |
| Throughput, sustained workload | 355 bursts per 1,000 core cycles | 355 | R24 |
| core_clk insertion / skew, SRAM pins and gated registers included (SS) | 350 / 80 ps | 297.5 to 331.7 / 34.2 ps | R24 |
| Lane insertion, pin to flop (SS) | 350 ps | dq0 175.6 to 231.3, ca 144.8 to 190.4, dq1 173.6 to 229.9 ps | R24 |
| Lane spread across its flops (SS) | 80 ps | dq0 55.7, ca 45.6, dq1 56.3 ps | R24 |
| Lane data sheet, pins outside the 80 ps / 500 ps window | none, SS and FF; a move over 1 ps against 1.4 is a finding | none; every figure equal to 1.4's (largest difference 0.0 ps) | R24 |
| SLVT share of cells | 32% | 2.5% (961 of 38,310) | R24 |
| Starting utilization, same die | 54%, die at most 36,640 um2 | **51.74%, missed**, as 1.4 (no cell added) | R20 |
| Static IR drop per rail, 3 mW per SRAM | 3% | 2.42% on VDD, 2.01% on VSS; estimate | R24 |
| Signal routing layers | M1 to M7 | M1 to M7, 0 router violations, DRC and LVS pass | R24 |
| Scan | 16 chains, gates opened by `scan_en`; the new flip-flop off the chains | 16 chains, 11,556 flops, shift simulation passes; `scan_en` reaches all 1,276 gates; the flag's spare flip-flop is on no chain | R24 |
| Spare cells | only the listed spares connected; every register within 18 um of a whole cluster | 6 of 1,110 used, as eco/eco2_spares.txt lists; worst register 16.8 um | R24 |
| Equivalence | the edited netlist against the patched synthesis, before detailed routing | EQUIVALENT in the build; sign-off's equiv 6 of 6 against the patched synthesis and rtl 7 of 7 against the patched RTL | R24 |
| Testbench quality | 90% lines and branches; mutants 85% / 70% | 100% / 100%; 29 of 30 and 18 of 20 | R24 |
| Drop-in against 1.1 | same die, ports, pins, pin order | frozen: 0 changes; LEF SIZE and 415 pins equal to 1.1's | R24 |
| Hand-off SPEF against sign-off's | 2% of total capacitance | +0.00% (56.961 pF) | R24 |
| Liberty views against the lane data sheet | 5.0 ps | within 0.1 ps | R24 |

The figures of 1.4 are in the releases note (PORTICO-DCC releases, section Release 1.4).

## Releases

| Release | Commit | Configuration | Run | What it is | State |
|---|---|---|---|---|---|
| 1.5 | ae1c925 | `signoff/dcc_eco2.toml` | R24 | 1.4 with metal-only ECO 2 (STATUS[3] records_lost) on six spare cells | SIGNOFF PASS under the release bars, starting utilization listed as missed (as 1.4) |
| 1.4 | d67d6b8 | `signoff/dcc_spare.toml` | R22 | 1.3 laid out again with spare cells for metal-only fixes | SIGNOFF PASS under the release bars, again in R24; starting utilization listed as missed |
| 1.3 | 409345d | `signoff/dcc_lp.toml` | R18 | low-power build of 1.1 with register clock gating | SIGNOFF PASS under the release bars, starting utilization listed as missed |
| 1.2 | 53b1584 | `signoff/dcc_1250.toml` | R14 | 1.25 GHz grade of 1.1, same die and pins | SIGNOFF PASS under the release bars, again in R15 and R18 |
| 1.1 | f926f7e | `signoff/dcc_eco1.toml` | R11 | 1.0 with ECO 1, the APB decode error | SIGNOFF PASS under the release bars, again in R14, R15 and R18 |
| 1.0 | f4b3794 | `signoff/dcc.toml` | R09 | first release at 1.125 GHz | SIGNOFF PASS under the release bars, again in R11, R14, R15 and R18 |

## Open items

- Three of the 30 drawn mutants survive the testbench in every release. Two change nothing at the ports,
  and one needs 131,072 reads (verification note). The testbench bounds ALIGN_SLIPS only loosely around
  offset writes, and checks only that an unmapped access in power-down takes no wait state, since it
  cannot see at the ports that the core clock stays stopped.
- The command map, the link ECC matrix and the latency tables' reset values are the block's own and have
  not been checked against the LPDDR5 standard's tables.
- Power, IR drop and the timing through the SRAMs rest on a typical-only SRAM view and are estimates.
- The 1.0 flow places its pins itself. 1.1 keeps them, and a pin file written from the 1.0 layout fixes
  them for the grade (1.2).
- The Liberty views of 1.0 to 1.3 are timed by the layout tool on its own extraction, and their lane data
  sheets on the reports' own extraction, which leaves out the via resistance. On 1.2 the views ask up to
  4.6 ps more FF hold than the data sheet, so the view check's bound is 5.0 ps (it was 4.0). 1.4 and 1.5 time
  their views and data sheets on the extraction of sign-off (within 0.1 ps of each other); the older
  releases keep theirs.
- The grade's lane windows moved against 1.1 (up to 28 ps at a pin), and the cause of the widened windows
  was read from the delay cells, not measured pin by pin. The grade was signed off at 0.8 ns only, and its
  worst paths (the u_regs counter chains and the u_table conflict flags, +38.5 ps) bound any faster grade
  to a change of the RTL.
- Releases 1.3, 1.4 and 1.5 start at 51.74% utilization. Their synthesis reads a generated copy of the
  constraints without the crossing bounds, because with them no core register is gated.
- 1.3 keeps a buffer behind almost every one of its 1,272 gates (1,281 core clock buffers against 319 in
  1.0); 1.4 drives the registers from 1,261 of the gates directly (496 core clock buffers). Its lanes
  spread over 46 to 56 ps at SS (1.3: 12 to 23 ps), since the gated FIFO words now come a gate delay after
  the capture registers. Threshold and sizing recovery were not run on 1.3 or 1.4. Clocking each SRAM pair
  only when it is accessed and holding the 256-bit compare's operands still need an RTL change, and are
  left for a later release of the RTL.
- The spare cells of 1.4 are placed for a reach derived from one gate delay at SS. One fix (ECO 2, 1.5)
  has used them: six cells of one cluster, with every connection within the plan's 18 um but the last,
  which takes the place of a 52 um wire to the read register (ECO notes, section ECO 2: records lost
  flag). Their reach and mix are tested by that change only.
- The block is one level with no hardened block inside, so it has no hierarchy of its own to time flat.
  Its timing inside a top has not been run.
- ECO 2 changes 13 masks (M1 to M7, V1 to V6): the router takes each touched net anew, and three of the
  touched nets of 1.4 already ran on M5 to M7.
- The wrap of RECORDS_DROPPED is checked only by an own test (`make eco2-wrap-test`), since sign-off's
  bench may not reach inside the design; the mutant "flag set while the counter is not 0" fails that
  test but passes sign-off's bench. The equivalence proof of ECO 2 needs a copy of the netlist with the
  spare flip-flop renamed to the register's synthesis name; with the register's complement held, or with
  the unused spares in, the proof did not end (run R23).
- lane_path_moves.py still carries its own DEF reader; the ECO 2 scripts share scripts/def_reader.py.

## Building and testing

The project needs the build machine's tools, listed with their versions and the step each one runs in
[tools/README.rst](tools/README.rst), and the installed `signoff` command, the project's sign-off, with one
configuration per release (see Releases). It also needs the ASAP7 platform under `$FLOW_HOME`, Python 3
with KLayout's module, Verilator, make and patch. CI runs `.ci/run`, which calls `make ci`. `build/` may be
a link to a cache folder, and every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, 26 steps in two lanes (`scripts/ci.sh`) within about 30 minutes (815 s alone on a fresh clone of 270a382 with an empty HOME, run R24), ending with `N passed, N failed` |
| `make bench`, `make bench-random` | every testbench run on the RTL, and again from random starts |
| `make layout`, `make eco1-layout`, `make grade-layout`, `make lp-layout`, `make spare-layout` | layout of 1.0, 1.1, 1.2, 1.3 and 1.4 with their synthesis, into `build/pnr/`, `build/eco1/`, `build/g1250/`, `build/lp/` and `build/spare/` |
| `make own-checks` (`-eco1`, `-1250`, `-lp`, `-spare`) | the project's own checks on the 1.0, 1.1, 1.2, 1.3 and 1.4 databases |
| `make eco2-layout`, `make own-checks-eco2` | ECO 2 on the routed 1.4 database (release 1.5), into `build/eco2/`, and its own checks |
| `make handoff` (`-1.4`, `-1.3`, `-1.2`, `-1.1`, `-1.0`) | the hand-off views of 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 |
| `make spare-map`, `make eco2-spare-map` | the spare maps of 1.4 (doc/spare_map.rst) and 1.5 (doc/spare_map_1_5.rst) from their final layouts |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make signoff` | the whole build of 1.0 to 1.5, the check that 1.0 to 1.5 are byte-identical to their released files, the sign-offs of 1.4 and 1.5 under the release bars side by side, their own checks and the 1.5 views, with logs in `build/release/`; the sign-offs of 1.0 to 1.3 stand on their byte-identical databases (64 minutes on 15 cores, run R24) |

## Documents

- Design: PORTICO-DCC plan ([doc/plan.rst](doc/plan.rst)), PORTICO-DCC interface ([doc/interface.rst](doc/interface.rst)) and PORTICO-DCC design review ([doc/design_review.rst](doc/design_review.rst))
- Integration: PORTICO-DCC integration notes ([doc/integration.rst](doc/integration.rst)), Pin order ([doc/pins.rst](doc/pins.rst)) and the Lane timing data sheets of 1.0 and 1.1 ([doc/lane_datasheet.rst](doc/lane_datasheet.rst)), 1.2 ([doc/lane_datasheet_1_2.rst](doc/lane_datasheet_1_2.rst)) 1.3 ([doc/lane_datasheet_1_3.rst](doc/lane_datasheet_1_3.rst)) and 1.4 ([doc/lane_datasheet_1_4.rst](doc/lane_datasheet_1_4.rst)), which 1.5 equals in every figure (run R24), and the Spare maps of release 1.4 ([doc/spare_map.rst](doc/spare_map.rst)) and 1.5 ([doc/spare_map_1_5.rst](doc/spare_map_1_5.rst))
- Verification: PORTICO-DCC verification ([doc/verification.rst](doc/verification.rst)), PORTICO-DCC scan and power notes ([doc/dft_power.rst](doc/dft_power.rst)) and Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst))
- Releases: PORTICO-DCC releases ([doc/release.rst](doc/release.rst)), ECO 1: APB decode error ([eco/README.rst](eco/README.rst)) and Runs, the run table and records ([runs/README.rst](runs/README.rst))
- Tools: Tools ([tools/README.rst](tools/README.rst)), the build machine's tools, their versions and which tool runs each step
