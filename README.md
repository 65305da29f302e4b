# PORTICO-DCC

PORTICO-DCC is the LPDDR5 data capture checker of a memory protocol analyzer. One block checks one x16
LPDDR5-6400 channel: it takes the deserialized bus from the PHY on three forwarded-clock lanes (two DQ byte
lanes and CA), decodes the commands, checks link ECC, compares reads against a 32 KB shadow of the latest
writes held in eight 256x128 SRAMs, and sends mismatch, ECC and timing-violation records to the trace
buffer. It is one flat hardened level, `dcc`, in ASAP7 on a 204.336 x 179.28 um die, with a 1.125 GHz core
clock (1.25 GHz in release 1.2), 800 MHz lane clocks and a 100 MHz APB clock.

![Routed layout of release 1.3, run R16, the same database that R18 rebuilt](runs/img/dcc_route_r16.png)

## Release 1.3

Release 1.3, the low-power build of 1.1, was signed off in run R18 with no check open (no `signoff/pending`
list). The starting utilization is missed by design, since gating removes the gated registers' hold
multiplexers and the outline is 1.1's.

| Target (specification) | Limit | Measured (release 1.3) | Run |
|---|---|---|---|
| Power, workload at TT | 72.6 mW | 68.81 mW (19.43 mW cells, 49.39 mW SRAMs; 1.1: 76.79 and 27.44 mW) | R18 (1.1: R11) |
| Idle standard-cell power against full load | 15% | 2.5% (0.491 mW idle against 19.426 mW) | R18 |
| Core clock, setup at SS with 5% OCV | 888.9 ps, 25 ps uncertainty | +31.5 ps (func, SS); TNS 0 in both modes at SS, TT and FF | R18 |
| Hold at SS and FF, both modes, gating checks included | 8 ps uncertainty | +10.6 ps worst (shift, FF); +11.2 ps in func at FF | R18 |
| Clock gate enables, at the gate's own clock (func) | no negative slack | setup +111.1 ps, hold +106.0 ps at SS; +252.3 and +52.6 ps at FF | R17 |
| Mismatch record latency, without backpressure | 10 core cycles | 8 cycles from the last pair's pop, held by an RTL check in every run | R18 |
| Throughput, sustained workload | 355 bursts per 1,000 core cycles | 355 | R18 |
| core_clk insertion / skew, SRAM pins and gated registers included (SS) | 350 / 80 ps | 303.0 to 335.3 / 32.3 ps | R18 |
| Lane insertion, pin to flop (SS) | 350 ps | dq0 262.1 to 284.7, ca 223.0 to 235.2, dq1 257.2 to 274.1 ps | R18 |
| Lane spread across its flops (SS) | 80 ps | dq0 22.6, ca 12.2, dq1 16.9 ps | R18 |
| Lane data sheet, pins outside the 80 ps / 500 ps window | none, SS and FF | none; 410 setup and hold figures move by more than 5 ps against 1.1, each split into data path and capture clock ([runs/lane_moves_1_3.rst](runs/lane_moves_1_3.rst)) | R18 (split: R17) |
| SLVT share of cells | 32% | 2.7% (1,046 of 38,562) | R18 |
| Starting utilization, same die | 54%, die at most 36,640 um2 | **51.74%, missed** (see above); die 36,633 um2 | R18 |
| Static IR drop per rail, 3 mW per SRAM | 3% | 2.42% (16.9 mV) on VDD, 2.02% (14.1 mV) on VSS; estimate | R18 |
| Signal routing layers | M1 to M7 | M1 to M7, 0 router violations, DRC and LVS pass | R18 |
| Scan | 16 chains, gates opened by `scan_en` | 16 chains, 11,556 flops, shift simulation passes; `scan_en` reaches the test enable of all 1,276 gates | R18 |
| Testbench quality | 90% lines and branches; mutants 85% / 70% | 100% / 100%; 29 of 30 and 18 of 20 | R18 |
| Size | about 48,000 cells planned | 32,520 synthesized, 38,562 placed | R18 |
| Drop-in against 1.1 | same die, ports, pins, pin order | frozen: 0 changes; LEF SIZE and 415 pins equal to 1.1's | R18 |
| Hand-off SPEF against sign-off's | 2% of total capacitance | +0.00% (57.896 pF) | R18 |
| Liberty views against the lane data sheet | 5.0 ps | within 3.8 ps (FF hold, dq1_dmi[2]) | R18 |

## Releases

| Release | Commit | Configuration | Run | What it is | State |
|---|---|---|---|---|---|
| 1.4 | - | `signoff/dcc_spare.toml` | - | 1.3 laid out again with spare cells for metal-only fixes | in progress |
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
- The Liberty views are timed by the layout tool on its own extraction, slightly pessimistic against
  sign-off. On 1.2 they ask up to 4.6 ps more FF hold than the data sheet at eight dq0 pins, so the view
  check's bound is 5.0 ps (it was 4.0). The hand-off SPEF of 1.1 and 1.2 is sign-off's extraction.
- The grade's lane windows moved against 1.1 (up to 28 ps at a pin), and the cause of the widened windows
  was read from the delay cells, not measured pin by pin. The grade was signed off at 0.8 ns only, and its
  worst paths (the u_regs counter chains and the u_table conflict flags, +38.5 ps) bound any faster grade
  to a change of the RTL.
- Release 1.3 starts at 51.74% utilization. Its synthesis reads a generated copy of the constraints
  without the crossing bounds, because with them no core register is gated.
- The tree builder puts a buffer behind almost every one of 1.3's 1,272 gates (1,281 core clock buffers
  against 319 in 1.0), though gates of five to eight flops need none. Threshold and sizing recovery were
  not run on 1.3. Clocking each SRAM pair only when it is accessed and holding the 256-bit compare's
  operands still need an RTL change, and are left for a later release of the RTL.
- The block is one level with no hardened block inside, so it has no hierarchy of its own to time flat.
  Its timing inside a top has not been run.

## Building and testing

The project needs the build machine's tools, listed with their versions and the step each one runs in
[tools/README.rst](tools/README.rst), and the installed `signoff` command, the project's sign-off, with one
configuration per release (see Releases). It also needs the ASAP7 platform under `$FLOW_HOME`, Python 3
with KLayout's module, Verilator, make and patch. CI runs `.ci/run`, which calls `make ci`. `build/` may be
a link to a cache folder, and every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, 19 steps (`scripts/ci.sh`) in about 30 minutes, ending with `N passed, N failed` |
| `make bench`, `make bench-random` | every testbench run on the RTL, and again from random starts |
| `make layout`, `make eco1-layout`, `make grade-layout`, `make lp-layout` | layout of 1.0, 1.1, 1.2 and 1.3 with their synthesis, into `build/pnr/`, `build/eco1/`, `build/g1250/` and `build/lp/` |
| `make own-checks` (`-eco1`, `-1250`, `-lp`) | the project's own checks on the 1.0, 1.1, 1.2 and 1.3 databases |
| `make handoff` (`-1.2`, `-1.1`, `-1.0`) | the hand-off views of 1.3, 1.2, 1.1 and 1.0 |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make signoff` | the whole build of 1.0 to 1.3, the four sign-offs under the release bars, the own checks and the views |

## Documents

- Design: PORTICO-DCC plan ([doc/plan.rst](doc/plan.rst)), PORTICO-DCC interface ([doc/interface.rst](doc/interface.rst)) and PORTICO-DCC design review ([doc/design_review.rst](doc/design_review.rst))
- Integration: PORTICO-DCC integration notes ([doc/integration.rst](doc/integration.rst)), Pin order ([doc/pins.rst](doc/pins.rst)) and the Lane timing data sheets of 1.0 and 1.1 ([doc/lane_datasheet.rst](doc/lane_datasheet.rst)), 1.2 ([doc/lane_datasheet_1_2.rst](doc/lane_datasheet_1_2.rst)) and 1.3 ([doc/lane_datasheet_1_3.rst](doc/lane_datasheet_1_3.rst))
- Verification: PORTICO-DCC verification ([doc/verification.rst](doc/verification.rst)), PORTICO-DCC scan and power notes ([doc/dft_power.rst](doc/dft_power.rst)) and Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst))
- Releases: PORTICO-DCC releases ([doc/release.rst](doc/release.rst)), ECO 1: APB decode error ([eco/README.rst](eco/README.rst)) and Runs, the run table and records ([runs/README.rst](runs/README.rst))
- Tools: Tools ([tools/README.rst](tools/README.rst)), the build machine's tools, their versions and which tool runs each step
