# PORTICO-DCC

PORTICO-DCC is the LPDDR5 data capture checker of a memory protocol analyzer. One block checks one x16
LPDDR5-6400 channel: it takes the deserialized bus from the PHY on three forwarded-clock lanes (two DQ byte
lanes and CA), decodes the commands, checks link ECC, compares reads against a 32 KB shadow of the latest
writes held in eight 256x128 SRAMs, and sends mismatch, ECC and timing-violation records to the trace
buffer. It is one flat hardened level, `dcc`, in ASAP7 on a 204.336 x 179.28 um die, with a 1.125 GHz core
clock (1.25 GHz in release 1.2), 800 MHz lane clocks and a 100 MHz APB clock.

![Routed layout of release 1.6, run R26](runs/img/dcc_route_r26.png)

## Release 1.6

Release 1.6 is the 1.5 RTL with ECO 3 (ECO notes, section ECO 3): dq_enable follows the core gate's
state, so ALIGN_SLIPS no longer counts at short power-downs; every PDE restarts the spacing checks,
so a power-down of a multiple of 256 CK gives no false timing record; and the DQ lane FIFOs hold 16
words, so the block takes one BL16 burst every two core cycles with the DQ lanes up to three lane
cycles apart. The FIFOs grow, so 1.6 is laid out anew with the 1.4 flow and new spare cells, on
1.1's die, ports and pins. Nothing changes at the pins. It was signed off in run R27 (`make
signoff` on a clean checkout of ee794e6: 1.0, 1.2, 1.3 and 1.4 rebuilt byte-identical, 1.6 built
byte-identical to R26, SIGNOFF PASS for dcc_eco3 under the release bars, its own checks, capacity
runs and views), and the figures below come from R26 and R27, whose databases are the same. The
starting utilization is missed, by less than in 1.3 to 1.5.

| Target (specification) | Limit | Measured (release 1.6) | Run |
|---|---|---|---|
| Capacity | one BL16 burst every two core cycles | met at one lane cycle a core cycle (core_clk at 800 MHz): 4,000 bursts in 7,998 core cycles, every one checked, and the capacity test at 16 seeds with the DQ lanes up to 3 lane cycles apart (no missing burst, no slip) | R27 |
| Throughput, sustained workload | 355 bursts per 1,000 core cycles | 355 | R26, R27 |
| Mismatch record latency, without backpressure | 10 core cycles | 8 cycles, held by an RTL check in every run | R26, R27 |
| Power, workload at TT | 72.6 mW | 69.123 mW (19.739 mW cells, 49.384 mW SRAMs) | R26, R27 |
| Idle standard-cell power against full load | 15% | 2.4% (0.473 mW idle against 19.739 mW) | R26, R27 |
| Core clock, setup at SS with 5% OCV | 888.9 ps, 25 ps uncertainty | +47.5 ps (func, SS); no negative slack in either mode at SS, TT or FF | R26, R27 |
| Hold at SS and FF, both modes, gating checks included | 8 ps uncertainty | +3.9 ps worst (shift, FF, scan_in[14] to u_apb.response_q[29]); +10.3 ps in func at FF | R26, R27 |
| Clock gate enables, at the gate's own clock (func) | no negative slack | setup +123.8 ps, hold +103.0 ps at SS; +269.0 and +48.1 ps at FF, on sign-off's parasitics (`make eco3-gate-slack` on R26's database, which R27 rebuilt byte-identical) | R26 |
| core_clk insertion / skew, SRAM pins and gated registers included (SS) | 350 / 80 ps | 300.1 to 332.7 / 32.6 ps | R26, R27 |
| Lane insertion, pin to flop (SS) | 350 ps | dq0 199.2 to 251.1, ca 144.8 to 188.6, dq1 200.0 to 260.5 ps | R26, R27 |
| Lane spread across its flops (SS) | 80 ps | dq0 51.9, ca 43.7, dq1 60.5 ps | R26, R27 |
| Lane data sheet, pins outside the 80 ps / 500 ps window | none, SS and FF | none; windows move by up to 39.9 ps against 1.4 (runs/lane_datasheet_1_6_vs_1_4.rst) | R26, R27 |
| SLVT share of cells | 32% | 2.9% (1,202 of 41,334) | R26, R27 |
| Starting utilization, same die | 54%, die at most 36,640 um2 | **53.67%, missed** (band 53.75 to 54.25%); 54.72% with the spares | R26, R27 |
| Static IR drop per rail, 3 mW per SRAM | 3% | 2.38% on VDD, 2.00% on VSS; estimate | R26, R27 |
| Signal routing layers | M1 to M7 | M1 to M7, 0 router violations, DRC and LVS pass | R26, R27 |
| Scan | 16 chains, gates opened by `scan_en` | 16 chains, 12,896 flops, shift simulation passes; `scan_en` reaches all 1,500 gates | R26, R27 |
| Spare cells | every register within 18 um of a whole cluster | 80 clusters, none used; 12,996 registers, worst 16.956 um | R26, R27 |
| Equivalence | synthesis and layout against the patched RTL | placed netlist EQUIVALENT to the patched RTL (`make eco3-equivalence`, CI of 3a32875); sign-off's equiv 6 of 6 and rtl 7 of 7 | R26, R27 |
| Testbench quality | 90% lines and branches; mutants 85% / 70% | 99.8% (912 of 914) / 99.7% (363 of 364); 29 of 30 and 18 of 20 | R26, R27 |
| Drop-in against 1.1 | same die, ports, pins, pin order | frozen: 0 changes against the 1.0 final DEF, whose pins 1.1 kept; LEF SIZE and 415 pins equal to 1.0's | R26, R27 |
| Hand-off SPEF against sign-off's | 2% of total capacitance | +0.00% (63.947 pF) | R27 |
| Liberty views against the lane data sheet | 5.0 ps | within 0.1 ps; LEF SIZE and 415 pins equal to the abstract of the 1.0 database | R27 |

The figures of 1.5 and the older releases are in the releases note (PORTICO-DCC releases).

## Releases

| Release | Commit | Configuration | Run | What it is | State |
|---|---|---|---|---|---|
| 1.6 | ee794e6 | `signoff/dcc_eco3.toml` | R27 | the 1.5 RTL with ECO 3 (dq_enable from the gate's state, PDE restarts the spacing checks, 16-entry DQ FIFOs), laid out anew with spare cells | SIGNOFF PASS under the release bars, starting utilization listed as missed |
| 1.5 | ae1c925 | `signoff/dcc_eco2.toml` | R24 | 1.4 with metal-only ECO 2 (STATUS[3] records_lost) on six spare cells | SIGNOFF PASS under the release bars, starting utilization listed as missed (as 1.4); no longer rebuilt, see below |
| 1.4 | d67d6b8 | `signoff/dcc_spare.toml` | R22 | 1.3 laid out again with spare cells for metal-only fixes | SIGNOFF PASS under the release bars, again in R24; rebuilt byte-identical in R27; starting utilization listed as missed |
| 1.3 | 409345d | `signoff/dcc_lp.toml` | R18 | low-power build of 1.1 with register clock gating | SIGNOFF PASS under the release bars, rebuilt byte-identical up to R27; starting utilization listed as missed |
| 1.2 | 53b1584 | `signoff/dcc_1250.toml` | R14 | 1.25 GHz grade of 1.1, same die and pins | SIGNOFF PASS under the release bars, again in R15 and R18, rebuilt byte-identical up to R27 |
| 1.1 | f926f7e | `signoff/dcc_eco1.toml` | R11 | 1.0 with ECO 1, the APB decode error | SIGNOFF PASS under the release bars, again in R14, R15 and R18; no longer rebuilt, see below |
| 1.0 | f4b3794 | `signoff/dcc.toml` | R09 | first release at 1.125 GHz | SIGNOFF PASS under the release bars, again in R11, R14, R15 and R18, rebuilt byte-identical up to R27 |

1.6 is laid out anew, so the layout stages of ECO 1 (`eco/eco1_edit.tcl`, `eco/eco1_route.tcl`) and ECO 2
(`eco/eco2_edit.tcl`, `eco/eco2_route.tcl`, `eco/eco2_func.sdc`, `eco/eco2_spares.txt` and their checks),
which edit the routed 1.0 and 1.4 databases, are no longer part of `make signoff` or CI. They stay in the
tree with their make rules. They run at commit ae1c925, where `make signoff` rebuilt 1.1 and 1.5
byte-identical and signed off 1.5 (run R24); their sums are in the R18 and R24 records.

## Open items

- The starting utilization of 1.6 is 53.67%, 0.08 points below the floorplan check's band of 54% +/-
  0.25 points, on the outline that 1.1's drop-in keeps (1.3 to 1.5: 51.74%). The check runs in full and
  the own checks allow only that item to fail. Synthesis reads a generated copy of the constraints
  without the crossing bounds, because with them no core register is gated.
- At one lane cycle a core cycle (the capacity measurement), the block cannot absorb a change of lane
  phases in traffic: in a trial with core_clk at 800 MHz a phase change and offset write lost every
  burst, so each phase setting of the capacity test starts from reset. At the nominal clocks the core
  pops faster than the lanes write.
- The drop at a full DQ FIFO is reached by no test since the FIFOs have 16 entries (coverage 912 of 914
  lines, 363 of 364 branches, run R26). The capacity test's worst record latency, measured from lane
  capture, is 10 ps inside its allowance at a 1.25 ns core clock.
- Three of the 30 drawn mutants survive the testbench in every release. Two change nothing at the ports,
  and one needs 131,072 reads (verification note). The testbench bounds ALIGN_SLIPS only loosely around
  offset writes, and checks only that an unmapped access in power-down takes no wait state, since it
  cannot see at the ports that the core clock stays stopped. No mutant result is recorded for the two
  power-down steps of 1.6, which fail on the 1.5 RTL.
- The command map, the link ECC matrix and the latency tables' reset values are the block's own and have
  not been checked against the LPDDR5 standard's tables.
- Power, IR drop and the timing through the SRAMs rest on a typical-only SRAM view and are estimates.
- The 1.0 flow places its pins itself. 1.1 keeps them, and a pin file written from the 1.0 layout fixes
  them for the grade (1.2) and the builds from 1.3 on.
- The Liberty views of 1.0 to 1.3 are timed by the layout tool on its own extraction, and their lane data
  sheets on the reports' own extraction, which leaves out the via resistance. On 1.2 the views ask up to
  4.6 ps more FF hold than the data sheet, so the view check's bound is 5.0 ps (it was 4.0). 1.4 to 1.6
  time their views and data sheets on the extraction of sign-off; the older releases keep theirs.
- Global route of 1.6 ends with 260 tracks of overflow on 258 gcell edges (1.4: 39), the tightest area in
  the DQ1 fence, where the FIFO doubled. The detailed router leaves 0 violations and the deck passes, but the
  placement was not spread to remove the overflow first (run R26). A trial with the lane fences at 50%
  density in place of 55%, not kept, stopped in the spare stage: global placement left
  u_shadow.read_pair2_q[67] inside SRAM u_sram_high_1, whose keep-out abuts that of u_sram_low_2, and the
  stage moves a register out of one keep-out only, so no cluster could be placed for it.
- The lane windows of 1.6 moved by up to 39.9 ps against 1.4 (runs/lane_datasheet_1_6_vs_1_4.rst), all
  inside the window, and the moves were not split into data, clock and library parts.
- The grade's lane windows moved against 1.1 (up to 28 ps at a pin), and the cause of the widened windows
  was read from the delay cells, not measured pin by pin. The grade was signed off at 0.8 ns only, and its
  worst paths (the u_regs counter chains and the u_table conflict flags, +38.5 ps) bound any faster grade
  to a change of the RTL.
- Threshold and sizing recovery were not run on the low-power builds (1.3 to 1.6). Clocking each SRAM pair
  only when it is accessed and holding the 256-bit compare's operands still need an RTL change.
- The spare cells of 1.6 are new: 80 clusters of the 1.4 mix, placed for the reach that the plan derives
  from one gate delay at SS. No fix has used them; the mix was tested once, by ECO 2 on 1.4's clusters.
- The block is one level with no hardened block inside, so it has no hierarchy of its own to time flat.
  Its timing inside a top has not been run.
- The wrap of RECORDS_DROPPED is checked only by an own test (`make eco3-wrap-test` on the 1.6 sources),
  since sign-off's bench may not reach inside the design; the mutant "flag set while the counter is not 0"
  fails that test but passes sign-off's bench.
- lane_path_moves.py still carries its own DEF reader; the ECO 2 scripts share scripts/def_reader.py.

## Building and testing

The project needs the build machine's tools, listed with their versions and the step each one runs in
[tools/README.rst](tools/README.rst), and the installed `signoff` command, the project's sign-off, with one
configuration per release (see Releases). It also needs the ASAP7 platform under `$FLOW_HOME`, Python 3
with KLayout's module, Verilator, make and patch. CI runs `.ci/run`, which calls `make ci`. `build/` may be
a link to a cache folder, and every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, 31 steps in two lanes (`scripts/ci.sh`) within about 30 minutes (852 s alone on a fresh clone of 3a32875 with an empty HOME: 31 passed, 0 failed), ending with `N passed, N failed` |
| `make bench`, `make bench-random` | every testbench run on the RTL, and again from random starts |
| `make layout`, `make grade-layout`, `make lp-layout`, `make spare-layout`, `make eco3-layout` | layout of 1.0, 1.2, 1.3, 1.4 and 1.6 with their synthesis, into `build/pnr/`, `build/g1250/`, `build/lp/`, `build/spare/` and `build/eco3/` |
| `make own-checks` (`-1250`, `-lp`, `-spare`, `-eco3`) | the project's own checks on the 1.0, 1.2, 1.3, 1.4 and 1.6 databases |
| `make eco3-bench`, `make eco3-capacity`, `make eco3-wrap-test` | the twelve runs on the 1.6 sources, the capacity runs at a 1.25 ns core clock, and the wrap test of RECORDS_DROPPED |
| `make eco1-layout`, `make eco2-layout` (`own-checks-eco1`, `-eco2`) | the ECO 1 and ECO 2 layouts of 1.1 and 1.5 and their own checks, outside `make signoff` and CI |
| `make handoff` (`-1.5`, `-1.4`, `-1.3`, `-1.2`, `-1.1`, `-1.0`) | the hand-off views of 1.6 (`build/handoff_1.6`) and of the older releases |
| `make spare-map`, `make eco2-spare-map`, `make eco3-spare-map` | the spare maps of 1.4, 1.5 and 1.6 (doc/spare_map.rst, doc/spare_map_1_5.rst, doc/spare_map_1_6.rst) from their final layouts |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make signoff` | the build of 1.0, 1.2, 1.3, 1.4 and 1.6, the check that they are byte-identical to their released files, the sign-off of 1.6 under the release bars, its capacity runs, own checks and views, with logs in `build/release/`; the sign-offs of 1.0 to 1.4 stand on their byte-identical databases (44 minutes on 15 cores, run R27) |

## Documents

- Design: PORTICO-DCC plan ([doc/plan.rst](doc/plan.rst)), PORTICO-DCC interface ([doc/interface.rst](doc/interface.rst)) and PORTICO-DCC design review ([doc/design_review.rst](doc/design_review.rst))
- Integration: PORTICO-DCC integration notes ([doc/integration.rst](doc/integration.rst)), Pin order ([doc/pins.rst](doc/pins.rst)) and the Lane timing data sheets of 1.0 and 1.1 ([doc/lane_datasheet.rst](doc/lane_datasheet.rst)), 1.2 ([doc/lane_datasheet_1_2.rst](doc/lane_datasheet_1_2.rst)) 1.3 ([doc/lane_datasheet_1_3.rst](doc/lane_datasheet_1_3.rst)) 1.4 ([doc/lane_datasheet_1_4.rst](doc/lane_datasheet_1_4.rst)), which 1.5 equals in every figure (run R24), and 1.6 ([doc/lane_datasheet_1_6.rst](doc/lane_datasheet_1_6.rst)), and the Spare maps of release 1.4 ([doc/spare_map.rst](doc/spare_map.rst)), 1.5 ([doc/spare_map_1_5.rst](doc/spare_map_1_5.rst)) and 1.6 ([doc/spare_map_1_6.rst](doc/spare_map_1_6.rst))
- Verification: PORTICO-DCC verification ([doc/verification.rst](doc/verification.rst)), PORTICO-DCC scan and power notes ([doc/dft_power.rst](doc/dft_power.rst)) and Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst))
- Releases: PORTICO-DCC releases ([doc/release.rst](doc/release.rst)), the ECO notes ([eco/README.rst](eco/README.rst)) and Runs, the run table and records ([runs/README.rst](runs/README.rst))
- Tools: Tools ([tools/README.rst](tools/README.rst)), the build machine's tools, their versions and which tool runs each step
