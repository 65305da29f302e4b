# PORTICO-DCC

PORTICO-DCC is the LPDDR5 data capture checker of a memory protocol analyzer. One block
checks one x16 LPDDR5-6400 channel: it takes the deserialized bus from the PHY on three
forwarded-clock lanes (two DQ byte lanes and CA), decodes the commands, predicts which lane
words carry each burst, checks link ECC, compares reads in a programmable window against a
32 KB shadow of the latest writes held in eight 256x128 SRAMs, and sends mismatch, ECC and
timing-violation records to the trace buffer. It is built in ASAP7 at 1.125 GHz as one flat
hardened level, `dcc`.

![Routed layout, run R08](runs/img/dcc_route_r08.png)

## Status

**Signed off.** Run R08 rebuilt the block with `make signoff` from a clean checkout
of commit 1e4d53b, to GDS with the ECO, and the whole sign-off ended in
**SIGNOFF PASS** (29 checks passed, the rest not applicable). The project's own
checks below passed in the same run, and the hand-off views were written. The
RTL was frozen at commit 783aa32 and has changed once since, for a failing test
(commit be35b23, see the plan's Status section). Open items stand below and in
`signoff/pending`, and the runs are in [runs/](runs/README.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps, 25 ps uncertainty | +39.2 ps (func, SS); TNS 0 in both modes at SS, TT, FF | R08 sign-off |
| Hold at SS and FF, both modes | 8 ps uncertainty | +11.3 ps worst (func, FF); +12.7 ps shift FF | R08 sign-off |
| Lane insertion, pin to flop (SS) | 350 ps | dq0 210.6, ca 167.6, dq1 217.4 ps | R08 clock report |
| Lane spread across its flops (SS) | 80 ps | dq0 4.1, ca 5.0, dq1 6.7 ps | R08 clock report |
| core_clk insertion / skew, SRAM pins included (SS) | 350 / 80 ps | 312.8 / 23.0 ps | R08 clock report |
| Idle standard-cell power against full load | 15% | 1.9% (0.514 mW idle against 27.444 mW, windows of 10 us) | R08 power runs |
| SLVT share of cells | 32% | 2.9% (1,379 of 47,686) | R08 Vt count |
| Starting utilization | 54% | 54.02% (54.40% with taps) | R08 floorplan check |
| Static IR drop per rail | 3% | 2.46% (17.2 mV) | R08 sign-off |
| Signal routing layers | M1 to M7 | M1 to M7, 0 router violations | R08 sign-off |
| Throughput, sustained workload | 355 bursts per 1,000 core cycles | 355 | R08 bench |
| Planned cells | about 48,000 | 43,106 synthesized (PENDING_DEPTH 24) | R08 sign-off |
| Scan | 16 chains, one domain each | 16 chains, 11,556 flops, shift simulation passes; four-state reset check passes | R08 scan check |
| Testbench quality | 90% lines and branches; mutants 85% / 70% | 100% / 100%; 29 of 30 and 18 of 20 by the one testbench | R08 sign-off |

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
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make own-checks` | the checks above plus the scan shift simulation, the four-state reset check, the idle power ratio and the floorplan check |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make signoff` | the whole build from a clean checkout, the full sign-off, the project's own checks and the hand-off views |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.

## Open items

- Three of the 30 drawn mutants survive the testbench (listed in run record R08
  and argued in the verification note). Two change nothing at the ports, and
  one needs 131,072 reads, longer than a run may take.
- The command map and the link ECC matrix are the block's own; their agreement
  with the LPDDR5 standard's tables could not be checked here. The latency
  tables reset to values meant to match the standard, and software loads them.
- The locked limits plan 96,000 cells against the specification's 48,000
  (`signoff/pending`, limits_cells).
- The RTL's own assertions fire from a random start before the reset
  synchronizers have acted; the netlists, which carry no assertions, pass from
  random starts.
- The bench bounds ALIGN_SLIPS only loosely around offset writes, where the
  specification leaves the instant of a register write free.
- The Liberty views leave out path exceptions with `-through` or `-to` (only
  crossings inside the block), and the block has not been timed flat inside a
  top.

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
