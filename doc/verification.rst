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
fall. A build of the whole bench and RTL takes about 30 s with
four jobs, against more than 25 minutes for the earlier flat version.

Starts and resets
-----------------

Every flop and memory of the block and every variable of the bench without an
initial value may start at any value. A reset pin sets its domain's reset
synchronizer at once (when the pin is low from time 0, at the latest at the
first clock edge), and the logic behind it clears synchronously on the next
edge of its clock. The trace monitor therefore counts core_clk edges from
each fall of core_rst_n, and from time 0, and judges trace_valid and
trace_data only from the third edge on. Before that it neither takes nor checks a record. From
the third edge until core_rst_n rises trace_valid must be 0. The bench reads
the APB outputs only during an access. An access cut by an APB reset is
dropped at the first apb_clk edge in reset, and one that starts in reset
first reads them two edges after its start, when the reset has cleared them.

The first access of each run (an ID read) starts in the third apb_clk cycle
after core_rst_n rises. The interface note allows it to end with pslverr and
no effect, so the bench then reads ID again.

Runs
----

Each run is one plusargs entry, ``+test=NAME``. A run passes when its last
line is BENCH PASS. Every run ends with a check of all counters and STATUS.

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
       with an access right after it.
     - F5, F11, R1, R4, R5
   * - apb_resets
     - APB writes from 3 cycles before to 3 after each APB and core reset
       edge, after odd and even access counts.
     - F8
   * - ecc
     - Every DBI and link ECC mode, single and double errors in data and
       check bits, masked writes, record_corrected on and off.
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
     - The faulty stream with trace_ready low and random, drops and merges.
     - F7, R2
   * - powerdown
     - Exit swept 1 to 30 CK after entry, with a read in flight, with
       trace_ready low and a record waiting, APB access with the gates
       closed.
     - F6, R2, R3
   * - modes
     - Latencies by MRW and by table load, a core reset with the MR shadow
       and tables restored over APB, spacing checks, command records,
       check_disabled_write.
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
range there: the model's slips during the access may be missing, and each
other word queued or captured during it may be a slip. Outside those accesses
the model's count is exact to 4 words (the pointer synchronizers).

Results
-------

All runs below are on the current RTL, seed 1, with ``+period_ns=0.8889``,
built with plain Verilator as sign-off builds it.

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
     - 4 records, worst record latency 11.422 ns
   * - apb_resets
     - pass
     - 178 bursts checked, no records
   * - ecc
     - pass
     - 48 records, worst record latency 11.906 ns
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
     - 226 records (141 burst, 85 command)
   * - powerdown
     - pass
     - 26 records, worst record latency 11.902 ns
   * - modes
     - pass
     - 14 records (13 command, 1 burst)

The latency bound is one lane cycle plus 14 core cycles (13.69 ns).

Misses
------

None on this bench. Earlier builds failed two runs, both from the bench:

- apb_resets: with the APB pins written from the class, Verilator took psel
  one apb_clk edge late. A write that failed at once (the core down) ended at
  its pready edge, but the block still saw psel high on the next edge, as
  core_down fell, and launched the same write again, so RL_TABLE[15] read 39
  after an access that ended with pslverr. The other simulator ordered the
  pins correctly and passed. The RTL is not at fault.
- missing: ALIGN_SLIPS read 510 (443 once the APB pins were fixed) where the
  model gave 698 to 706. The model ended the slips of a misaligned DQ1 at the
  end of the DQ1_OFFSET write, and the block at the point inside the access
  where the core takes the write. This is now a range (see above).
- modes failed after the APB fix, as it did on the other simulator: a read
  retired while COUNTER_CLEAR was under way, and the model counted it before
  the clear. This is now a range.

Random and all-ones starts
--------------------------

Each of the 12 runs passes on the synthesized netlist and on the final routed
netlist from three random starts (seed1, seed2, seed3) and from all ones, 96
runs in all, with cells from Liberty and no delays. The figures match the
table above.

The same 48 starts pass on the RTL, built with ``--x-initial unique
--x-assign unique`` and run with ``+verilator+rand+reset+2
+verilator+seed+N`` (or ``+verilator+rand+reset+1``). There the RTL's own
assertions in dcc_pending_table fire at time 0 from seed 1, before the core
reset synchronizer has been set, so those runs use ``+verilator+noassert``.

Before the trace monitor waited for the reset, random and all-ones starts
failed at 200 ps with ``trace_valid high in core reset``: the first core_clk
edge came before any flop had been cleared. The RTL shows the same failure
from seeds 1 and 2 and from all ones.

Not yet checked: the coverage figures and the mutant scores.

Directed runs
-------------

A second bench, ``dcc_directed_tb`` (``tb/dcc_directed_tb.sv``), drives the
same top with its own small reference from the interface note: the link ECC
columns, the latency tables and the record layouts. Each run is one
``+test=NAME``.

- registers: reset values, walking patterns and a distinct value per
  register and table entry, read-only, write-only and unmapped addresses.
- ecc_sweep: every single-bit error position (64 data and 8 check bits) of
  every codeword of RD16 and WR16 with link ECC on. Each gives one corrected
  record with its syndrome, and the counters match.
- record_limits: 300 corrected records with trace_ready low (the drop field
  reads 255 once, RECORDS_DROPPED is exact), 600 CLOSED_BANK records with
  trace_ready toggling (every gap is carried in the next merged field and
  RECORDS_MERGED is exact), and spaced command records with trace_ready low
  (5 kept of 20).
- reset_edges: each lane reset and core resets of several lengths, with the
  offsets written at once and checked traffic right after, ALIGN_SLIPS 0;
  short core resets inside a stream of reads, after which the sequence
  numbers restart at 0 and COMMANDS is exact.
- apb_powerdown: strings of back-to-back APB accesses while the gates close
  and while they are closed, each read checked, over ten power-down rounds.

All five pass, in about 2 s together. Against RTL copies with one change each,
made by hand after the sign-off survivor list, the runs were seen to catch:
the syndrome bit in the single-error match (ecc_sweep), the acknowledge and
request terms of apb_pending (apb_powerdown), WLA_TABLE[14] bits 0 and 3
stuck at 1 (registers), the drop saturation constant at 0x7F and 0xFE
(record_limits), command queue occupancy bits 0 stuck at 1, 1 and 2 stuck at
0 (record_limits), and the apb_pending wake term (apb_powerdown). Not caught:
write_open_q stuck at 1 in the DQ0 lane, the three terms of the CA FIFO read
flush, and bit 0 of the FIFO level after a reset or flush.

ecc_sweep also reads back 64 window entries, each codeword with an error at every data
position once, compared with mismatch 0; an RTL copy leaving any one position uncorrected fails.
