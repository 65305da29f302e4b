R17 low-power build 1.3: record run, power split and lane moves
===============================================================

Run R17 signed off the database of run R16 again with ``signoff run
signoff/dcc_lp.toml -j 8 --record``, which wrote the build's figures into
runs/signoff.csv (commit 409345d). It took 39 minutes, beside other work on
the machine.

.. code-block:: text

   SIGNOFF PASS dcc_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: bench_bursts_per_kcycle=355 synth_cells=32520 die_area_um2=36633 cell_area_um2=7430.7
            power_mw=68.813 period_ns=0.8889 setup_slack_ns=0.031467 hold_slack_ns=0.010558

Every figure equals R16's. The frozen check found 0 changes in ports, pins,
pin order and outline against the 1.0 final DEF, and both faults were caught
(one more record stage by the bench's record_within_latency assertion, the
moved apb_clk pin by frozen:pins).

Power split
-----------

``make power-split POWER_RUN=build/signoff/dcc_lp POWER_SPLIT_CONFIG=signoff/dcc_lp.toml``
on the run's power folder. Its total equals sign-off's power_mw (68.813 mW,
+0.00%), and so does each group.

=================== ======= ======= ======= =============================================
Group (mW)          1.1     1.3     Change  Cause
=================== ======= ======= ======= =============================================
Clock network       6.918   7.082   +0.164  1,272 gates and 1,248 more buffers, against
                                            less power in the tree above the gates
Registers           16.184  8.518   -7.666  clock pins 14.459 to 6.400 mW
Logic               4.342   3.826   -0.516  the hold multiplexers of the gated bits
SRAMs               49.348  49.387  +0.039  the same accesses; their input pins
                                            toggle a little more
Total               76.792  68.813  -7.979
=================== ======= ======= ======= =============================================

The standard cells draw 19.426 mW, 8.02 mW below 1.1 and 3.82 mW under the
23.25 mW that the goal leaves them. Gating alone gave this, against the 5 to
8 mW that the plan expected from it.

The enable duty of a gate is the share of cycles in which its group loads.

=========== ====== ===== ========= ===========================
Unit        Gates  Bits  Mean duty Register power, 1.1 to 1.3
                                   (mW)
=========== ====== ===== ========= ===========================
u_table     325    1,825 0.014     3.123 to 1.067
u_record    286    1,647 0.000     2.268 to 0.145
u_shadow    172    1,024 0.032     4.247 to 3.093
u_decoder   123    597   0.039     1.209 to 0.589
u_dq0       139    808   0.243     1.262 to 0.869
u_dq1       138    808   0.239     1.274 to 0.877
u_assembler 38     226   0.631     0.526 to 0.505
u_ca        38     215   0.233     0.365 to 0.260
u_apb       13     73    0.000     0.065 to 0.019
=========== ====== ===== ========= ===========================

The register power of a unit includes its gates' own power. The gates of
u_record and u_apb never opened in the workload window, and those of
u_table opened in 1.4% of its cycles. The assembler's gates are open in
nearly two cycles of three, so gating saves little there. Of the 4,425
registers left ungated, 3,654 have no enable in the netlist (pipeline stages,
and u_regs' counters, which are written without one), 360 have an enable that
is late or untimed, and 411 share an enable with fewer than three others.

Gate enables
------------

``scripts/gate_enable_slack.tcl`` times the clock gating checks at the gate
enables in the functional mode, one corner to a session, on the layout's own
extraction.

.. code-block:: text

   slow    inferred    1272 setup       111.1  clockgate$_702/ENA
   slow    inferred    1272 hold        106.0  clockgate$_717/ENA
   fast    inferred    1272 setup       252.3  clockgate$_702/ENA
   fast    inferred    1272 hold         52.6  clockgate$_820/ENA
   slow    clock ahead of the registers at 1272 gates: 31.6 to 90.3 ps, mean 65.1 ps
   fast    clock ahead of the registers at 1272 gates: 15.4 to 44.6 ps, mean 33.1 ps
   gate enables: PASS, no negative slack at the gate enables

An enable loses the 31.6 to 90.3 ps by which the clock reaches its gate
before its registers, as the plan expected, and keeps 111.1 ps at SS. A first
version of the script read the constraints as before the tree, which put the
trace_ready input at the bare clock edge and showed -163.2 ps of hold at
clockgate$_717. Read with the port budgets that follow the tree, as sign-off
reads them, that path holds +106.0 ps. On the 1.1 layout, which has no
inferred gate, the script fails.

Lane moves
----------

``scripts/lane_path_delays.tcl`` measures, for each lane pin at SS and FF, the
data delay from the pin to its capture register and the capture clock's
arrival at that register, and checks that they give the data sheet's figure
within 0.1 ps (636 rows in each build). ``scripts/lane_path_moves.py`` splits
every setup and hold figure that moves by more than 5 ps against 1.1 into its
data, clock and library parts, which add up to the move within 0.2 ps. The
table of every moved pin is runs/lane_moves_1_3.rst.

======= ====== ===== ======== ======== ========= =========== ===========
Lane    Corner Check Moved    Mean     Data part Clock part  Clock
                     figures  move                           arrival
======= ====== ===== ======== ======== ========= =========== ===========
dq0     SS     setup 72       +34.4    +83.5     -46.2       140 to 187
dq0     SS     hold  22       +3.1     -54.8     +57.6       163 to 221
ca      SS     setup 15       +50.2    +103.4    -57.1       113 to 170
ca      SS     hold  11       -7.9     -68.4     +64.6       128 to 193
dq1     SS     setup 72       +42.4    +81.6     -37.6       144 to 182
dq1     SS     hold  51       -8.8     -57.6     +49.2       168 to 217
dq0     FF     setup 72       +12.6    +37.3     -24.1       80 to 104
ca      FF     setup 15       +16.7    +52.8     -31.6       67 to 99
dq1     FF     setup 72       +14.8    +36.5     -21.5       82 to 103
======= ====== ===== ======== ======== ========= =========== ===========

The clock arrival column gives the lane's mean before and after. Eight FF
hold figures of dq0 and dq1 also move, by up to 8.9 ps. The capture
registers are the same, and no inferred gate lies on their clock paths. Their
clock now arrives 38 to 57 ps later at SS: the lane trees also reach the gated
FIFO words (808 bits behind 138 or 139 gates in each DQ lane), and the capture
registers sit two buffer levels deeper (dq0_data[0]). The pins' hold at 80 ps
after the edge then needed more delay on the data paths, which hold repair
added (a third HB3xp67 on dq0_data[0], +81 ps at SS), and that delay shows in
every setup figure. The pins' hold figures mostly stay, as data and clock
parts cancel. Both scripts were seen to fail: the delay script on a copy of
the data sheet with one figure raised by 3 ps, the split on a table with one
pin removed.

Why the tree builder put the capture registers deeper was not traced buffer
by buffer.
