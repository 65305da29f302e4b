# PORTICO-DCC

PORTICO-DCC is the LPDDR5 data capture checker of a memory protocol analyzer. One block
checks one x16 LPDDR5-6400 channel: it takes the deserialized bus from the PHY on three
forwarded-clock lanes (two DQ byte lanes and CA), decodes the commands, predicts which lane
words carry each burst, checks link ECC, compares reads in a programmable window against a
32 KB shadow of the latest writes held in eight 256x128 SRAMs, and sends mismatch, ECC and
timing-violation records to the trace buffer. It is built in ASAP7 at 1.125 GHz as one flat
hardened level, `dcc`.

![Routed layout](runs/img/dcc_route.png)

## Status

The RTL is frozen at commit 783aa32. Run R06, the whole sign-off of the layout
of commit b64aba7 with the testbenches of commit b3bbcc7, ends in
**SIGNOFF PASS** (28 checks passed, the rest not applicable), and the
project's own checks below pass on the same layout. The block is still **not
declared signed off**, because that run used the build folder of those commits
and `make signoff` has not yet been run from a clean checkout. Open items stand
below and in `signoff/pending`, and the runs are in [runs/](runs/README.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps, 25 ps uncertainty | +52.2 ps (func, SS); TNS 0 in both modes at SS, TT, FF | R05 sign-off |
| Hold at SS and FF, both modes | 8 ps uncertainty | +2.0 ps worst (shift, FF); +6.4 ps func FF | R05 sign-off |
| Lane insertion, pin to flop (SS) | 350 ps | dq0 210.6, ca 168.4, dq1 217.3 ps | R05 clock report |
| Lane spread across its flops (SS) | 80 ps | dq0 4.7, ca 5.8, dq1 6.9 ps | R05 clock report |
| core_clk insertion / skew, SRAM pins included (SS) | 350 / 80 ps | 314.9 / 19.7 ps | R05 clock report |
| Idle standard-cell power against full load | 15% | 1.7% (0.459 mW idle against 26.977 mW, windows of 10 us) | R05 power runs |
| SLVT share of cells | 32% | 2.7% (1,267 of 46,648) | R05 Vt count |
| Starting utilization | 54% | 53.98% (54.36% with taps) | R05 floorplan check |
| Static IR drop per rail | 3% | 2.28% (16.0 mV) | R05 sign-off |
| Signal routing layers | M1 to M7 | M1 to M7, 0 router violations | R05 sign-off |
| Throughput, sustained workload | 355 bursts per 1,000 core cycles | 355 | R05 bench |
| Planned cells | about 48,000 | 42,215 synthesized (PENDING_DEPTH 24) | R01 |
| Scan | 16 chains, one domain each | 16 chains, 11,552 flops, shift simulation passes; four-state reset check passes | R05 scan check |

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst), the
`signoff` command (the project's sign-off, configured in `signoff/dcc.toml`), the ASAP7
platform under `$FLOW_HOME`, Python 3 with KLayout's module, and Verilator.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off's function checks, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the floorplan check; ends with `N passed, N failed` |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan, placement into `build/pnr/` |
| `make layout` | clock trees, routing, fill and GDS |
| `make bench` | every testbench run in the simulator |
| `make layout-checks` | clock insertion and spread, SLVT share and the lane data sheet on the routed block |
| `make own-checks` | the checks above plus the scan shift simulation, the four-state reset check, the idle power ratio and the floorplan check |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make signoff` | the whole build from a clean checkout and the full sign-off with the project's own checks |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.

## Open items

- The hand-off views built so far are the GDS, the routed netlist, the SPEF of the
  clock report and the constraints; the block's LEF and Liberty are not built yet.
- The whole sign-off has not been run by `make signoff` from a clean checkout.
- Four of the 30 drawn mutants survive both benches (listed in run record R05); the
  check passes at 26 of 30, and 70% of them are caught by the main bench alone, which
  is what a release would count.
- The command map and the link ECC matrix are the block's own; their agreement
  with the LPDDR5 standard's tables could not be checked here. The latency
  tables reset to values meant to match the standard, and software loads them.
- The locked limits plan 96,000 cells against the statement of work's 48,000
  (`signoff/pending`).
- The RTL's own assertions fire from a random start before the reset
  synchronizers have acted; the netlists, which carry no assertions, pass from
  random starts.
- The bench bounds ALIGN_SLIPS only loosely around offset writes, where the
  specification leaves the instant of a register write free.
- Hold in scan shift at FF has 2.0 ps of slack.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, records, registers and behaviour
- [doc/integration.rst](doc/integration.rst): integration notes and the lane timing data sheet
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/lane_datasheet.rst](doc/lane_datasheet.rst): the lane timing data sheet, by pin
- [doc/dft_power.rst](doc/dft_power.rst): scan chains and the power runs
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/README.rst](runs/README.rst): run table and run records
