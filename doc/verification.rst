PORTICO-DCC verification
========================

The testbench ``dcc_tb`` drives the three lanes, APB and the trace port of
one ``dcc`` and checks every record, counter and register against a
reference model of the interface note (``tb/dcc_model.sv``). A small DRAM
and controller model in the bench turns commands into lane words, so read
data is what the memory holds and write data is what it stored. The model
sees each CA and DQ word when it is captured at the pins, a few core cycles
before the block does, so outcomes that depend on which crossing wins are
allowed either way and counted as a range.

The bench is built with the simulator's ``--binary --timing``. The
bus-functional and run code lives in a class, because class methods are not
inlined into their callers. Only the lane drivers and monitors stay as
module processes, and the APB pins, which the class sets through a module
process (``apb_drive``). Verilator does not re-evaluate the block's
combinational logic after a class method writes one of its inputs, so a pin
written from the class was taken one apb_clk edge late, on its rise and on its
fall. A build of the whole bench and RTL takes about 30 s with four jobs,
against more than 25 minutes for the earlier flat version.

Starts and resets
-----------------

Every flop and memory of the block and every variable of the bench without an
initial value may start at any value. A reset pin sets its domain's reset
synchronizer at once (when the pin is low from time 0, at the latest at the
first clock edge), and the logic behind it clears synchronously on the next
edge of its clock. The trace monitor therefore counts core_clk edges from
each fall of core_rst_n, and from time 0, and judges trace_valid and
trace_data only from the third edge on. Before that it neither takes nor
checks a record. From the third edge until core_rst_n rises trace_valid must
be 0. The bench reads the APB outputs only during an access. An access cut by
an APB reset is dropped at the first apb_clk edge in reset, and one that
starts in reset first reads them two edges after its start, when the reset
has cleared them.

The clocks start once the run has set their starting phases, which happens
at time 0. Only ``+test=short_powerdown`` and ``+test=capacity`` choose
phases of their own, and the other runs start with the bench's default phases.

The first access of each run (an ID read) starts in the third apb_clk cycle
after core_rst_n rises. The interface note allows it to end with pslverr and
no effect, so the bench then reads ID again.

Runs
----

Each run is one plusargs entry, ``+test=NAME``. A run passes when its last
line is BENCH PASS. Every run ends with a check of all counters and STATUS.
The sign-off takes at most twelve runs, so the directed steps (see Directed
steps) run inside the runs of their subject. The capacity test runs outside
the sign-off (see Capacity).

The bench of release 1.6 comes with eco/eco3.patch, which applies after the
1.1 and 1.5 patches to a copy under ``build/eco3/src``, and ``make
eco3-bench`` runs the twelve runs there.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review findings
   * - workload
     - Full-rate traffic, one burst every 2 CK with data in command order
       (WL set B, RL one CK longer than WL), row changes, 4,000 bursts. Prints
       the throughput and the power window.
     - F1, F4
   * - idle
     - Bus in power-down with quiet pins for 10 us, then traffic. Prints the
       idle power window.
     - F6
   * - resets
     - Each lane reset and the core reset mid-traffic, an ACT lost in a CA
       and a core reset, every reset with the clock gates closed, APB reset
       with an access right after it. All counters and STATUS are checked
       there, then reset_edges and short_core_resets.
     - F5, F11, R1, R4, R5
   * - apb_resets
     - APB writes from 3 cycles before to 3 after each APB and core reset
       edge, after odd and even access counts, then the decode steps (see
       Release 1.1).
     - F8
   * - ecc
     - Every DBI and link ECC mode, single and double errors in data and
       check bits, masked writes, record_corrected on and off, then
       ecc_sweep.
     - F2
   * - shadow
     - Write then read at 2 to 8 CK, base moves, flushes and shadow_en
       changes swept over a write's SRAM stage (flush_at_sram_stage), writes
       with no entry, flush_wrap_in_flight.
     - F3, F4, R1
   * - missing
     - Dropped reads and writes (second_word_lost), bus conflicts, a full
       table of 24, bus_order_inversion, conflict_with_held_burst.
     - F1, F4, R1
   * - random
     - Isolated bursts with lane phases, core phase and DQ skew changed per
       block, then dense traffic with the lanes skewed both ways.
     - F1, R6
   * - faulty_stream
     - A read in every CA word, with tCCD on and off, and the record latency
       bound.
     - F7, R6
   * - backpressure
     - The faulty stream with trace_ready low and random, drops and merges,
       then record_limits and the records lost steps (see Release 1.5).
     - F7, R2
   * - powerdown
     - Exit swept 1 to 30 CK after entry, with a read in flight, with
       trace_ready low and a record waiting, APB access with the gates
       closed, then lane_stop, dq_restart, exit_skew, apb_powerdown,
       short_powerdowns and spacing_across_powerdown.
     - F6, R2, R3
   * - modes
     - registers first, then latencies by MRW and by table load, a core
       reset with the MR shadow and tables restored over APB, spacing checks,
       command records, check_disabled_write.
     - F5

F9, F10 and F12 are timing findings and are covered by sign-off timing and
the clock report, not by the bench.

Tests named by the protocol models
----------------------------------

- ``flush_wrap_in_flight`` (shadow). WL set B code 14 is loaded with 40 CK.
  A write to X is followed by sixteen WR16 to a closed bank before its data.
  The read of X must not mismatch and must count in NOT_COMPARED.
- ``bus_order_inversion`` (missing). With RL 8 and WL 11, X is written at CA
  cycles c and c+4 and read at c+5. The read must give a BUS_CONFLICT record.
- ``check_disabled_write`` (modes). A write with check_en 0 flushes, so the
  read after checking is turned back on is not compared.
- ``second_word_lost`` (missing). DQ1's clock stops between the two words of
  a write, which must end as missing, and the read after it must not
  mismatch.
- ``conflict_with_held_burst`` (missing). The DQ lanes are moved 4 CK ahead
  of CA and a read B is placed on the second word of a write A, with RL
  swept from 0 to 8. A control read C one word later, at the same core
  phase, is run before and after B. Wherever both C reads match, B must be
  refused for a conflict. The sweep must cross from missing to matched.
- ``flush_at_sram_stage`` (shadow). The FLUSH steps of the sweep around a
  write's SRAM stage.

The spec does not fix where inside an APB transfer a register write takes
effect. Bursts that meet a flushing write while its transfer is under way
are allowed both outcomes (compared or not, stored or not). Events counted
while a COUNTER_CLEAR write is under way may read as cleared or not. Words
that meet a DQn_OFFSET write may slip or not, so ALIGN_SLIPS is held to a
range there. The model's slips during the access may be missing, and each
other word queued or captured during it may be a slip. Outside those accesses
the model's count is exact to 4 words (the pointer synchronizers).

Directed steps
--------------

The directed steps are tasks of the bench's class. They use its lane
drivers, APB process and model, and run inside the runs named in brackets.
Each also runs alone after the start-up as ``+test=NAME``, which the
sign-off does not list. The model checks every record that a step causes,
and each step adds exact checks of its own, such as register values, the
rise of each counter over the step, and the order of the records where the
model leaves a field free (drop and merge counts).

- ``registers`` (modes, first). After a core reset every register must read
  its reset value. All zeros, all ones, 0x55555555 and 0xAAAAAAAA then go
  through every read/write register and table entry, followed by a distinct
  value per register and entry, all written before any is read back.
  Read-only, write-only and unmapped addresses are checked next, and a
  second core reset ends the step.
- ``ecc_sweep`` (ecc, last). With link ECC on and outside the window, every
  single-bit error position (64 data and 8 check bits) is placed in every
  codeword of RD16 and WR16. Each burst must give one corrected record with
  its syndrome, and the counters must rise by exactly the bursts and the 576
  codewords. Then 64 WR16 fill window entries with one data-bit error per
  codeword, and 64 RD16 read them back with an error at another position, so
  that over the reads each codeword has its error at every data position
  once. Every read must be compared and match.
- ``record_limits`` (backpressure, before the records lost steps). 300
  corrected records are sent with trace_ready low. The records kept must be
  the first ones, in order, the drop field must read 255 once and 0
  elsewhere, and RECORDS_DROPPED must be exact. 600 CLOSED_BANK records
  follow with trace_ready toggling, where every gap must be carried in the
  next merged field and RECORDS_MERGED must be exact. Of 20 spaced command
  records sent with trace_ready low, 5 or 6 must be kept.
- ``reset_edges`` (resets, after the counter check). With DQ1's words two
  cycles after DQ0's, the bench applies each lane reset, both DQ lane resets
  3.3 ns apart and core resets of 3.0 to 18.9 ns. The offsets are written at
  once and checked reads follow, and ALIGN_SLIPS and MISSING_BURSTS must not
  move. Six short core resets inside a stream of reads come last. After them
  the sequence numbers restart at 0, and COMMANDS and TIMING_VIOLATIONS read
  exactly 6.
- ``short_core_resets`` (resets, last, alone as ``+test=short_resets``). The
  step starts from the reset state, with banks unknown and offsets stale. A
  burst command is placed in every CA cycle up to the edge before the core
  reset pin falls, with quiet words after it. The pulse is swept from 0.1 to
  0.85 ns wide and from 0.05 to 0.5 ns after that edge, 24 pulses in all. A
  command from before the reset must not be decoded after it, so COMMANDS
  must read 0 after each pulse.
- ``lane_stop`` (powerdown). In power-down with the clocks stopped, DQ0's and
  then DQ1's lane clock stops for 256 cycles while the other runs on. No DQ
  word may be captured while the DQ clocks are stopped, so ALIGN_SLIPS must
  not move. A word captured then would pile up against the empty FIFO and
  slip. A stop of 256 cycles keeps the lanes' indices in step modulo 256,
  which leaves the offsets right. The bench keeps those words from the model.
- ``dq_restart`` (powerdown). A read of a valid window entry follows the PDX
  at once, with DQ1's words two cycles after DQ0's. Its RL is swept from 0 to
  8 through the RL table, so that its data lands from before the DQ lanes
  capture again to after. Each read must end as missing or match, and none
  may be compared with words not its own. The sweep must cross from missing
  to matched.
- ``exit_skew`` (powerdown, before apb_powerdown). A read is issued at
  tXP after a PDX with RL 3, so that its data comes 9 CK after the PDX. The
  power-down before it lasts 100 to 400 ns in steps of 50 ns, which takes the
  lanes' 8-bit word indices across their wrap at 256 lane cycles (320 ns).
  The sweep runs with DQ1's words one CK after DQ0's and then with the
  reverse, 14 reads in all. The first data after an exit must be captured,
  so every read must match with no record. All cases run before the step
  fails, and the lost ones are listed. The first version also ran the sweep
  with the lanes in step, which never failed. We dropped it to keep
  powerdown short, because the other power-down steps already exit with the
  lanes in step.
- ``apb_powerdown`` (powerdown, after exit_skew). Strings of back-to-back
  APB accesses (psel held high from one to the next) run while the gates
  close and while they are closed, over ten power-down rounds. Each read is
  checked, STATUS must show the power-down level alone, and checked reads
  follow each exit.
- ``short_powerdowns`` (powerdown, after apb_powerdown, alone as
  ``+test=short_powerdown``). 250 power-downs of 0 to 5 CK are made, each a
  PDE, 0 to 5 words with CS low and a PDX. 6 CK after each PDX a WR16 goes to
  bank 0, followed by a RD16 of the same column. The step runs at two fixed
  phase settings, with DQ1's words two lane cycles behind DQ0's (first edges
  of core_clk, DQ0, DQ1 and CA at 185, 93, 510 and 992 ps) and then three
  behind (744, 839, 337 and 821 ps). The bench reaches each setting by
  stretching one low phase of each clock (``move_phases``), and run alone
  the step starts at the first setting from time 0. No lane clock stops, so
  at each setting ALIGN_SLIPS and MISSING_BURSTS must not move and
  BURSTS_CHECKED must rise by exactly 500. Both settings run before the step
  fails. On the 1.5 RTL ALIGN_SLIPS rises by 5 and by 16 (4 and 18 inside
  powerdown).
- ``spacing_across_powerdown`` (powerdown, last, alone as
  ``+test=powerdown_spacing``). TIMING is set to 0x14281E1E (tRCD and tRP
  30 CK, tRAS 40 CK, tCCD 20 CK) and CTRL to 0x0D. Each case places ACTs to
  banks 1 and 2 (row 1), a RD16 to bank 3 and a PDE, followed by a
  power-down of 256, 512, 255, 257 or 0 CK (a PDE followed at once by the
  PDX). 7 CK after the PDX come a RD16 to bank 1 and a PRE of bank 2, which
  would be short against the ACTs (tRCD, tRAS), and a read 3 CK later. The
  checks must start afresh at the PDE and be live again after the exit, so
  the last read must give exactly one TCCD record and TIMING_VIOLATIONS must
  rise by exactly 1 in each case. Banks 1 and 2 are precharged at least
  70 CK before each case. The model restarts its spacing references (the
  last ACT and PRE of each bank and the last burst command) at every PDE. On
  the 1.5 RTL the 256 CK case gives a TRCD record for the RD16, and the step
  stops at that first wrong record. The 512 and 0 CK cases failed there too
  when run in other orders. The 255 and 257 CK cases, which leave a gap in
  the CA word indices, pass on both RTLs.

Each step up to apb_powerdown was seen to fail on at least one of the
sign-off's mutants. No mutant result is recorded for short_powerdowns and
spacing_across_powerdown, which fail on the 1.5 RTL as given above. The
exit_skew entry comes from replaying each mutant of the mutant run below with
``+test=exit_skew`` and counts only failures inside its sweep (mutants 104,
105, 106 and 108 of that run).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Mutants it fails on
   * - registers
     - WLA_TABLE[14] bit 0 stuck at 1, the write strobe stuck at 1 in the
       DQ1_OFFSET decode
   * - ecc_sweep
     - the syndrome bit in the single-error match, one data column match
       stuck at 0
   * - record_limits
     - the drop saturation constant, the command queue occupancy
   * - reset_edges
     - the decoder's bank-open test, the table's missing-burst distance
   * - short_core_resets
     - the reset-start term of the CA FIFO read flush stuck at 0
   * - lane_stop
     - the three enables that keep the core clock running (apb_pending's
       request term inverted, the wake term stuck at 1, the assembler's busy
       term inverted), write_open_q stuck at 1 in the DQ0 lane
   * - dq_restart
     - the same four as lane_stop
   * - exit_skew
     - the assembler's DQ1 pop term stuck at 1, the sign constant of its
       time-difference test, DQ0's FIFO load inverted, the table's match
       stuck at 1
   * - apb_powerdown
     - one bit of the CA FIFO's read data

Capacity
--------

The block must take one BL16 burst every two core cycles with core_clk at
the lanes' 800 MHz and the DQ lanes up to three lane cycles apart (plan,
Throughput and pipeline). The capacity test, ``+test=capacity``, checks this
at ``+period_ns=1.25`` and fails at once at any other period, so it is not one
of the sign-off's twelve runs, which take 0.8889 ns. ``make eco3-capacity``
runs the workload at 1.25 ns, which reports its bursts per 1,000 core cycles,
and then the capacity test at 16 seeds (2, 6, 13, 16, 34, 36, 42, 43, 46, 56,
63, 64, 127, 133, 134 and 174), each judged by the bench's pass rule. The
release run and CI run it.

The test has two parts:

- Fixed phases from time 0, with first edges of core_clk, DQ0, DQ1 and CA at
  642, 1,206, 96 and 103 ps. DQ0's words come one lane cycle after DQ1's, and
  CA one lane cycle before DQ1. With MR1 at 0xB0, MR2 at 0x0B, MR3 at 0x20
  and MR22 at 0xF0, 1,000 RD16 run back to back, one every 2 CK, to banks 0
  to 3.
- After a reset of every domain, core and lane phases drawn from the seed,
  with DQ1's words between three lane cycles before and three after DQ0's,
  measured in time at the pins. The traffic is 3,000 reads, writes and about
  5% wrong reads at one burst every two core cycles (``full_rate(3000, 5)``).

In each part BURSTS_CHECKED must rise by exactly the number of bursts, and
MISSING_BURSTS, ALIGN_SLIPS, unexpected records and missed records must all
stay at 0. The bench tallies wrong records to the end of a part instead of
stopping at the first, and both parts run before the test fails.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - 1.5 RTL
     - 1.6 RTL
   * - Fixed phases
     - fails at every seed (MISSING_BURSTS 200, ALIGN_SLIPS 278)
     - passes
   * - Phases of the seed, 200 seeds
     - 109 fail: 0 of 60 seeds below 1 lane cycle apart, 45 of 76 between
       1 and 2, and 64 of 64 at 2 or more
     - all pass
   * - ``make eco3-capacity``
     -
     - all 16 seeds pass. The workload retires 4,000 bursts in 7,998 core
       cycles and reports 499 bursts per 1,000

The workload's figure is 500 less the one count that rounding takes away
(see Release 1.2). The record latency allowance is kept, one lane period plus
14 core periods from the capture of the later DQ lane's last word, which is
18.750 ns at 1.25 ns. The worst latency over the 200 seeds was 18.740 ns, so
the margin is 10 ps.

The 1.6 bench has these known gaps:

- At one lane cycle per core cycle the block cannot absorb a change of lane
  phases in traffic. With core_clk at 800 MHz, a change of phases and offsets
  in mid-run lost every burst (BURSTS_CHECKED 0 of 1,000, ALIGN_SLIPS 2,776),
  so each phase setting of the capacity test starts from reset. At the
  nominal clocks the core pops faster than the lanes write, and such a
  backlog drains.
- The count of words dropped at a full DQ FIFO is reached by no test (see
  Coverage and mutants).
- The record latency at 1.25 ns has only the small margin given above.
- The three lane cycles of separation are measured in time at the pins. An
  earlier version of the capacity test drew the DQ lane delays as whole lane
  cycles from 0 to 3 with independent phases, which allowed a little more than
  three lane cycles, and 2 of its 60 seeds failed on the 1.6 RTL with no
  burst checked.
- The model does not expire its spacing references at a gap in the CA word
  indices, as the RTL does. No test drives such a gap except through a
  power-down.

Results
-------

The figures below come from the sign-off's design and bench checks
(``signoff run signoff/dcc.toml --only design,bench``, written to
``build/signoff/tb2_bench``) on the RTL of commit be35b23, seed 1, with
``+period_ns=0.8889``. The sign-off builds the bench with plain Verilator.
All twelve runs pass, and they pass on the other simulator too, as does
exit_skew alone. The bench check took 73 s with its build, and the
twelve runs took 6.2 s of simulation together (5.0 s in the mutant run
below). Other jobs were running on the machine during both runs.

Adding exit_skew to powerdown raised that run's simulated time from 35.6 to
41.5 us and its instruction count from 1.91 to 2.17 billion (14%), about
0.06 s on the RTL. We measured this on two builds of the same kind, one with
the testbench before the change.

The table keeps the figures of commit be35b23. The present bench is that of
release 1.6, judged in run R25, the first sign-off of 1.6 (``signoff run
signoff/dcc_eco3.toml``). There the bench check passes 19 of 19 items and the
gate-level check 24 of 24. With short_powerdowns and spacing_across_powerdown
the powerdown run takes about 2.0 s instead of 1.0 s (79.6 us simulated
instead of 41.5 us), well inside the sign-off's 40 s for all runs together.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - bursts_per_kcycle 355, workload_start_ns 725, workload_end_ns 10725
   * - idle
     - pass
     - idle_start_ns 925, idle_end_ns 10925
   * - resets
     - pass
     - 281 records (244 burst, 37 command), worst record latency 11.906 ns
   * - apb_resets
     - pass
     - 178 bursts checked, no records
   * - ecc
     - pass
     - 752 records, worst record latency 11.906 ns
   * - shadow
     - pass
     - 43 records (25 burst, 18 command), worst record latency 11.858 ns
   * - missing
     - pass
     - 32 records (22 burst, 10 command). conflict_with_held_burst: C and B
       missing at RL 0 to 3, C matched and B refused at RL 4 to 8.
       ALIGN_SLIPS 443, inside the model's range
   * - random
     - pass
     - 20 records, worst record latency 11.866 ns
   * - faulty_stream
     - pass
     - 765 records (300 burst, 465 command), worst record latency 11.904 ns
   * - backpressure
     - pass
     - 626 records (151 burst, 475 command). record_limits: 290 of 300
       burst records dropped, 384 command records seen with 216 merged, 5 of
       20 spaced command records kept
   * - powerdown
     - pass
     - 118 records, worst record latency 11.902 ns. dq_restart: missing with
       the data 1 and 2 CK after the PDX, matched from 3 CK on. exit_skew:
       all 14 reads matched with no record
   * - modes
     - pass
     - 14 records (13 command, 1 burst)

The latency bound is one lane cycle plus 14 core cycles (13.69 ns).

Record latency
--------------

The specification counts a mismatch record's latency from the burst's last
word pair leaving its lane FIFO, which the bench cannot see. The bench's
bound above starts at lane capture, and a pipeline two stages too long still
passes it. A check in the RTL top (``record_within_latency``) therefore counts
core cycles from the pop of a burst's last pair to its record's transfer with
trace_ready high, for every found burst whose window saw trace_ready high, in
every run. It holds the pipeline's own 8 cycles rather than the 10 that the
trace buffer allows, so that one stage too many fails.

The worst count is 8 cycles. We measured it on a copy of the RTL with the
bound lowered: at 7 the check fails in eight runs (resets, ecc, shadow,
missing, random, faulty_stream, powerdown and modes), and at 8 every run
passes. Of the other runs, workload, idle and apb_resets make no burst record,
and in backpressure every burst record saw trace_ready low between its pop
and its transfer, so the check judges none there.

The sign-off fault ``signoff/faults/record_extra_stage.patch`` adds one
register stage on the burst record path. With it the same eight runs fail on
the check, and the bench without the check passes all twelve.

Misses
------

No check fails on the current RTL.

exit_skew failed on the RTL before commit be35b23, so it was kept out of the
sign-off runs until then. With either DQ lane one CK late, the read ended as
a missing burst after 200, 250 and 300 ns of power-down, in 6 of the 14
skewed cases, and it failed the same way on the other simulator. The words
that a DQ lane wrote after the core clock stopped stayed in its FIFO. After
a long power-down their 8-bit indices wrapped against the new words, which
were then discarded as behind, and one word of the burst was lost. Commit
be35b23 flushes both DQ read sides when the core clock gate reopens (see
Power-down in the interface note), and every exit_skew read has matched
since. The step as it now runs was also built against the RTL before that
commit, in both simulators. It fails there on the same six cases, alone and
inside powerdown.

Earlier builds failed three runs, all because of the bench.

- apb_resets. With the APB pins written from the class, Verilator took psel
  one apb_clk edge late. A write that failed at once (the core down) ended at
  its pready edge, but the block still saw psel high on the next edge, as
  core_down fell, and launched the same write again. RL_TABLE[15] then read
  39 after an access that ended with pslverr. The other simulator ordered the
  pins correctly and passed. The RTL is not at fault.
- missing. ALIGN_SLIPS read 510 (443 once the APB pins were fixed) where the
  model gave 698 to 706. The model ended the slips of a misaligned DQ1 at the
  end of the DQ1_OFFSET write, and the block at the point inside the access
  where the core takes the write. This is now a range (see above).
- modes failed after the APB fix, as it did on the other simulator. A read
  retired while COUNTER_CLEAR was under way, and the model counted it before
  the clear. This is now a range.

Random and all-ones starts
--------------------------

Before exit_skew joined powerdown, each of the 12 runs passed on the
synthesized netlist and on the final routed netlist from three random starts
(seed1, seed2, seed3) and from all ones, 96 runs in all, with cells from
Liberty and no delays, built as the sign-off builds them from the netlists of
the last full sign-off. The longest, modes on the routed netlist, took 10.8 s.

The same 48 starts pass on the RTL with its assertions on (``make
bench-random``, built with ``--x-initial unique --x-assign unique`` and run
with ``+verilator+rand+reset+2 +verilator+seed+N`` or
``+verilator+rand+reset+1``). The assertions of the decoder, the pending
table and the assembler, and the record latency check, start once the core
reset has been seen. Before that change, all twelve runs failed from seed 2
at 200 ps on a pending table assertion, because the core reset synchronizer
had not yet acted.

Before the trace monitor waited for the reset, random and all-ones starts
failed at 200 ps with ``trace_valid high in core reset``, because the first
core_clk edge came before any flop had been cleared. The RTL shows the same
failure from seeds 1 and 2 and from all ones.

Coverage and mutants
--------------------

The figures come from the sign-off's bench, coverage and mutant checks of
run R09 (the whole sign-off of the release source), which all pass with this
bench alone (there is no second bench). Coverage reaches 100% of lines (893
of 893) and of branches (349 of 349), the record latency check and the
assertions' reset flags included. The mutant check catches 29 of 30 mutants
over all modules (96.7%, one more set aside as a clock gate's test pin) and
18 of 20 in control logic (90%). The mutants that the directed steps fail on
are listed under Directed steps. The same three survive as before.

- rtl/dcc_async_fifo.sv:169, bit 0 of ``level - 1`` stuck at 0 in DQ1's
  FIFO level. The level goes only to the slip test ``level >= 6``. Clearing
  bit 0 of a 4-bit value never moves it across 6 (6 and 7 both give 6, 4
  and 5 both give 4), so no input shows it at the ports.
- rtl/dcc_pending_table.sv:130, ``age_q[i] != 2'd3`` stuck at 1. The age then
  wraps from 3 to 0 instead of holding at 3, but an entry is taken as passed
  at the tick at which its age is 3 in both, stays passed until it retires,
  and every allocation restarts the age at 0, so the wrapped value is never
  used. No input shows it at the ports.
- rtl/dcc_regs.sv:271, bit 17 of NOT_COMPARED stuck at 0. It shows only
  once 131,072 reads in the window have found their entry not valid. Reads
  take one burst slot of 2 CK each, so that is at least 328 us of bus time.
  At the speed of the workload run (13 us of full-rate traffic in 0.2 to
  0.35 s on the RTL, 1.2 to 3.1 s on the netlists) that is 5 to 9 s on the
  RTL and 30 to 80 s on a netlist, against 40 s for all runs together.

In run R25 the 1.6 RTL reaches 99.78% of lines (912 of 914) and 99.73% of
branches (363 of 364), and the mutant check catches 29 of 30 mutants over all
modules (96.7%) and 18 of 20 in control logic (90%). The lines and the branch
not reached are the count of words dropped at a full DQ FIFO
(rtl/dcc_lane_dq.sv:135 and 136 of the 1.6 sources, the branch after
``fifo_write && !fifo_full``). The DQ FIFOs have 16 entries, and no test
fills one.

Release 1.1: decode errors
--------------------------

Release 1.1 answers an access to an unmapped address with
``apb_pslverr = 1`` (interface note, Decode errors). The bench and the model
of 1.1 are part of the ECO's patch (eco/eco1.patch), applied with the RTL
change to a copy under ``build/eco1/src``. The model predicts the error, read
data 0 and no effect at every word address that the Registers table does not
list, and 1.0's behaviour at every mapped one.

The sign-off takes at most twelve runs. A thirteenth run, apb_decode, failed
its design check (``fail bench/runs: 13 runs (at most 12)``), so the decode
steps run at the end of apb_resets, after an in-run check of every expected
record, the counters and STATUS. ``+test=apb_decode`` runs them alone. The
steps are:

- Every one of the 949 unmapped words, written and read back to back during
  power-down. Each must complete with the error in its first access phase
  (no wait state), and reads must return 0. A mapped read in the same
  power-down must wait (it takes three wait states). Both ends of every gap
  are also reached right after start-up.
- Every one of the 75 mapped words read against the model with no error. ID,
  STATUS and the counters are written with all ones and must not change.
  FLUSH and COUNTER_CLEAR must read 0. The read-write registers and the first
  and last entry of each table take a new value, read it back and get their
  own value again.
- Unmapped accesses, single and back to back, mixed with mapped ones while
  traffic with mismatching reads runs.
- A stream of back-to-back unmapped accesses across each core, CA, DQ0 and
  DQ1 reset, twice and one cycle apart. The step fails unless some access
  falls wholly inside the reset and one starts in the first apb_clk cycle
  after it.
- Each start position from seven apb_clk cycles before the end of an APB
  reset to four after, with traffic running.
- After each phase the registers, the table entries in use, STATUS, the
  mode-register shadow and all counters are read back against the model.
  Entries written before the sweep are read afterwards with wrong data, so a
  flush would lose mismatch records that the model expects.

A monitor in every run also requires apb_pready, apb_pslverr and apb_prdata
at 0 from the third apb_clk edge of an APB reset. The register steps of
modes now expect the error at unmapped addresses.

On the 1.0 RTL, apb_resets and modes fail at their first unmapped write
(``BENCH FAIL unmapped write of 0x01c: completed without pslverr``), and the
sign-off fault ``signoff/faults/eco1_without_rtl.patch``, which drops the RTL
hunk from the patch, fails the bench. On the patched RTL all twelve runs pass
(apb_resets in about 5 s, against 2.5 s before), 48 runs from random starts
pass (``make eco1-bench-random``), and the four-state reset check passes.
Sign-off's coverage of the patched RTL is 902 of 902 lines and 359 of 359
branches, and its mutants are caught as in 1.0 (29 of 30, 18 of 20, the same
three survivors), in run R10's record run and in run R11.

These steps have known gaps:

- Whether the core clock stays stopped during an unmapped access in
  power-down cannot be seen at the ports. The steps check that the access
  takes no wait state.
- The core and lane resets are stepped through with traffic settled, and
  only the APB reset with traffic running.
- In traffic and around resets the unmapped addresses are drawn at random,
  half from the small gaps. Only the power-down sweep reaches every word.
- Only the first and last entry of each table are written here. The run
  modes writes all of them.
- A random value written to RL_TABLE[15] in traffic can equal the low bits of
  the value that unmapped writes carry (about one write in 64), and while it
  does an unmapped write that wrongly landed there would not show.

Release 1.2: the bench at 0.8 ns
--------------------------------

The 1.25 GHz grade is built from the 1.1 RTL, and its bench and model are
those of 1.1, both locked. Nothing in them was changed for the grade. The
bench takes the core period from ``+period_ns``, which sign-off sets from the
design description of the grade (0.8 ns), and derives its latency allowance
and throughput count from it. The throughput count of the sustained
workload is the full bus rate in core cycles, one BL16 burst per 2.5 ns, so
320.0 bursts per 1,000 cycles of 0.8 ns less the one count that rounding
over a window of whole core cycles takes away.

At 0.8 ns, in runs R13 and R14:

- all twelve runs pass, and the workload counts 319 bursts per 1,000 core
  cycles (limit 319)
- coverage is 902 of 902 lines and 359 of 359 branches, and the mutants are
  caught as in 1.1 (29 of 30 and 18 of 20, the same three survivors)
- the gate-level runs of sign-off pass on the grade's netlists
- 48 runs from random starts pass (``make grade-bench-random``), and the
  four-state reset check passes (``make grade-xcheck``)
- the fault with one more record stage fails the bench
  (``dcc_tb.dut.record_within_latency``), so the latency check still binds
  at the shorter period

No bench item fails at 0.8 ns, so the grade has no tb/pending rows.

Release 1.3: the bench on the gated netlist
-------------------------------------------

The low-power build is made from the 1.1 RTL at the 1.1 core period, so its
bench, model, runs, random starts and four-state reset check are those of
1.1, run on the same sources (``make own-checks-eco1``). What is new is the
netlist: 1,272 clock gates that synthesis inferred stand in front of 7,223
register bits, in place of their hold multiplexers. In runs R16 to R18:

- sign-off's gate-level runs pass on the build's final netlist, and its
  equivalence check proves the netlist against the 1.1 sources with scan_en
  at 0, as does the placed netlist's proof in CI (``make lp-equivalence``)
- all twelve runs pass on the RTL with 355 bursts per 1,000 core cycles,
  coverage and mutants are those of 1.1, and the fault with one more record
  stage fails the bench
- the scan shift simulation passes on all 16 chains, and scan_en reaches the
  test enable of all 1,276 gates through buffers and inverters only
  (``make lp-gate-check`` on the routed netlist)

The shift simulation depends on those test enables. On a copy of the routed
netlist with the test enable of one gate (clockgate$_500) tied low, chains
10 and 11 failed (48 and 49 wrong output bits, the first wrong flops bits of
u_table.entry_q[17]) and the simulation ended in SCAN FAIL (``make scan-sim
SCAN_NETLIST=...``). The gate check fails on a copy with one gate's test
enable on another net.

No bench item fails on the build, so it has no tb/pending rows.

Release 1.4: the same netlist with spare cells
----------------------------------------------

Release 1.4 lays out the 1.3 netlist again, so its bench, coverage and
mutants are those of 1.1 and 1.3, and the placed netlist's proof in CI is
the 1.3 one (``make lp-equivalence``). What is new is in the layout: 74
clusters of spare cells, each input tied low through the cluster's tie
cell and each output open, and new clock trees. In run R20:

- sign-off's equivalence check proves the final netlist, spares included,
  against the 1.1 sources, its gate-level runs pass, and the fault with one
  more record stage fails the bench
- the scan shift simulation passes on all 16 chains (the 148 spare
  flip-flops are on none), and scan_en reaches the test enable of all 1,276
  gates (``make spare-gate-check``)
- the spare check (``make spare-check``) finds exactly the planned 1,110
  cells, each within 5 um of its cluster's site, every input on its
  cluster's tie net, every output open, six clusters inside the three lane
  fences and every one of the 11,648 registers within 18 um of a whole
  cluster (worst 16.8 um)

The spare check is seen to fail on bad copies of the final layout (``make
spare-check-test``): one cluster removed, one spare moved 20 um, one spare
output put on a signal net, one register moved out of reach, and one
cluster left out of the sites file each fail their own item, and a settings
line that can't be read ends the check with exit 2.

Release 1.5: records lost flag
------------------------------

Release 1.5 adds STATUS[3], records_lost (interface note, Queues). The bench
and the model of 1.5 are part of the ECO's patch (eco/eco2.patch), applied
after the 1.1 patch with the RTL change to a copy under ``build/eco2/src``,
and ``make eco2-bench`` runs the twelve runs there. The model sets the flag
from the drops that the bench finds and clears it at COUNTER_CLEAR and at a
core reset. A burst record counts in RECORDS_DROPPED at most 30 ns after the
model makes it, so for a dropped record made between 30 ns before the start
of a COUNTER_CLEAR access and its end the model allows either value. Every
STATUS read of every run checks bit 3 against the model, and the other bits
exactly as before.

The sign-off takes at most twelve runs, so the steps run at the end of
backpressure, after record_limits. ``+test=records_lost`` runs them alone.
They use reads with one corrected codeword each, one burst record apiece,
and hold trace_ready low until the burst queue and the output stage are full,
so that each further read record is dropped. Where a step knows what its
drops did, the model must give exactly the flag that the step expects. The
steps are:

- Drops from full queues. 24 reads are sent with trace_ready held low. The
  block must hold 9 to 20 of them, RECORDS_DROPPED must equal the rest, and
  STATUS[3] must read 1. The number held is kept as the capacity for the
  steps below.
- A clear, then a drop after it. STATUS[3] must read 0 after the
  COUNTER_CLEAR, still 0 with the queues just full and RECORDS_DROPPED at 0,
  and 1 after one more read is dropped.
- Reads in power-down. 300 ns after a PDE, with the pins quiet, STATUS must
  read the power-down level and the flag still set, and the read must take
  wait states while the core clock restarts. A COUNTER_CLEAR in the same
  power-down must clear the flag.
- A wrap of RECORDS_DROPPED, in the own wrap test only (``make
  eco2-wrap-test``). The counter alone is loaded with 0xFFFFFFFF through a
  module bound into the register block (``tb/dcc_counter_load.sv``), and the
  flag must stay 0. One drop more must wrap the counter to 0 and set the
  flag. Sign-off's bench may not reach inside the design, so its runs are
  built without that module and print ``no counter load in this build, wrap
  left out``.
- A drop in the edge of a clear. With the queues full, single reads are
  placed so that their last word is captured -16 to +16 lane cycles from the
  apb_clk edge that starts a COUNTER_CLEAR. The core clock is first moved to
  each of four phases of its period against that edge. In each phase the
  drop at -16 must not count and the one at +16 must, and a bisection finds
  the two offsets between which the clear's edge lies. At every point
  RECORDS_DROPPED must be 0 or 1 and STATUS[3] must equal it, and the offsets
  found are printed for each phase. A clear with no drop near it must then
  leave the flag at 0.
- A core reset. Two reads are dropped and STATUS[3] must read 1. After a core
  reset it must read 0 (with both stale flags), still 0 after the set-up, and
  1 after a drop that follows. The run then ends with the flag set, which its
  final check of STATUS sees.

The sign-off fault ``signoff/faults/eco2_without_rtl.patch`` drops the RTL
hunk from the patch, so the copy keeps the 1.4 register block and STATUS[3]
reads 0. The bench fails on it in backpressure and in ``+test=records_lost``,
at the first STATUS read at which the model requires the flag.

The gate plan is checked before the layout stages (``make eco2-gate-check``).
``scripts/check_eco2_gates.py`` reads the gate list of the edit script and
compares it with the patched RTL's next state of the flag and its STATUS[3]
read data in all 16,376 states of flag, drop event, clear, word address and
old read bit (bit 3 of the old read data is 0 at STATUS and free elsewhere).
It stops if the patched or the released RTL no longer holds the lines that it
models. It is seen to fail with a NOR2 in place of the NAND2 (``make
eco2-gate-check-test``).

These steps have known gaps:

- The wrap step runs in the own wrap test on the RTL only, never in
  sign-off's bench, its gate-level runs or its mutants. A flag read as
  RECORDS_DROPPED != 0 passes every sign-off run and fails only the wrap
  test. That the netlist keeps the flag through a wrap rests on the
  equivalence check against the patched RTL.
- The counter is loaded near its wrap rather than counted there, so the wrap
  is reached from 0xFFFFFFFF only.
- The edge sweep requires the flag to agree with RECORDS_DROPPED. It does not
  fix on which side of the clear a given offset falls, and it runs four core
  clock phases, not a continuous sweep.
- Drops are made by one kind of record (reads with a corrected codeword) with
  trace_ready held low. Drops in the random part of backpressure are judged
  only by the model's range.
- Only one core reset is applied, with records held in the queues and no
  traffic running.
