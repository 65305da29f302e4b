# PORTICO-DCC

PORTICO-DCC is the LPDDR5 data capture checker of a memory protocol analyzer. One block
checks one x16 LPDDR5-6400 channel: it takes the deserialized bus from the PHY on three
forwarded-clock lanes (two DQ byte lanes and CA), decodes the commands, predicts which lane
words carry each burst, checks link ECC, compares reads in a programmable window against a
32 KB shadow of the latest writes held in eight 256x128 SRAMs, and sends mismatch, ECC and
timing-violation records to the trace buffer. It is built in ASAP7 at 1.125 GHz as one flat
hardened level, `dcc`, on a 204.336 x 179.28 um die.

![Routed layout, run R09](runs/img/dcc_route_r09.png)

## Release 1.0

**Signed off.** Release 1.0 is the source of commit f4b3794. Run R09 built it with
`make signoff` from a clean checkout, with `build/` a link to an empty folder, and the whole
sign-off under the release bars ended in **SIGNOFF PASS** (30 checks passed, four not
applicable). The project's own checks passed in the same run and the hand-off views were written. Every figure below comes from
R09 ([runs/r09_release.rst](runs/r09_release.rst)). Nothing stands open at sign-off, so the
project has no `signoff/pending` list. The release record is [doc/release.rst](doc/release.rst).

| Target (specification) | Limit | Measured (R09) |
|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps, 25 ps uncertainty | +46.9 ps (func, SS); TNS 0 in both modes at SS, TT and FF |
| Hold at SS and FF, both modes | 8 ps uncertainty | +10.7 ps worst (func, FF); +12.7 ps in shift at FF |
| Mismatch record latency, without backpressure | 10 core cycles | 8 cycles from the last pair's pop, held by an RTL check in every run |
| Lane insertion, pin to flop (SS) | 350 ps | dq0 210.6, ca 167.6, dq1 217.4 ps |
| Lane spread across its flops (SS) | 80 ps | dq0 4.1, ca 5.0, dq1 6.7 ps |
| core_clk insertion / skew, SRAM pins included (SS) | 350 / 80 ps | 312.8 / 23.0 ps |
| Idle standard-cell power against full load | 15% | 1.9% (0.514 mW idle against 27.444 mW, windows of 10 us) |
| SLVT share of cells | 32% | 2.9% (1,380 of 47,686) |
| Starting utilization, frozen outline | 54%, die at most 36,640 um2 | 54.02% (54.40% with taps); die 36,633 um2 |
| Static IR drop per rail, 3 mW per SRAM | 3% | 2.46% (17.2 mV) on VDD, 2.21% on VSS; estimate |
| Signal routing layers | M1 to M7 | M1 to M7, 0 router violations, DRC and LVS pass |
| Throughput, sustained workload | 355 bursts per 1,000 core cycles | 355 |
| Size | about 48,000 cells planned | 43,106 synthesized, 47,686 placed (PENDING_DEPTH 24) |
| Scan | 16 chains, one domain each | 16 chains, 11,556 flops, shift simulation passes |
| Testbench quality | 90% lines and branches; mutants 85% / 70% | 100% / 100% (893 lines, 349 branches); 29 of 30 and 18 of 20 |

## Open items

- Three of the 30 drawn mutants survive the testbench. Two change nothing at the ports, and
  one needs 131,072 reads (verification note).
- The command map, the link ECC matrix and the latency tables' reset values are the block's
  own and have not been checked against the LPDDR5 standard's tables.
- The testbench bounds ALIGN_SLIPS only loosely around offset writes.
- Pins are placed by the layout flow in every run, not fixed by a pin file.
- Power, IR drop and the timing through the SRAMs rest on a typical-only SRAM view and are
  estimates.

The block is one level with no hardened block inside, so it has no hierarchy of its own to
time flat. Its timing inside a top has not been run.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst), the
`signoff` command (the project's sign-off, configured in `signoff/dcc.toml`), the ASAP7
platform under `$FLOW_HOME`, Python 3 with KLayout's module, and Verilator.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's function checks, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the floorplan check; ends with `N passed, N failed` |
| `make synth` | synthesis into `build/synth/` |
| `make layout` | floorplan, placement, clock trees, routing, ECO, fill and GDS into `build/pnr/` |
| `make bench`, `make bench-random` | every testbench run on the RTL, and again from random starts |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make own-checks` | clock and lane reports, data sheet, SLVT share, scan shift, four-state reset, idle power, floorplan, shift exception proof, random starts, unit pictures |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make signoff` | the whole build, the full sign-off under the release bars, the own checks and the views |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, records, registers and behaviour
- [doc/integration.rst](doc/integration.rst): integration notes, with [doc/pins.rst](doc/pins.rst) and [doc/lane_datasheet.rst](doc/lane_datasheet.rst)
- [doc/release.rst](doc/release.rst): the release record
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/dft_power.rst](doc/dft_power.rst): scan chains and the power runs
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/README.rst](runs/README.rst): run table and run records
