Protocol models
===============

The ordering and replay rules of the checker are its main job, so we check
them with two small Murphi models before the decoder, pending table and
shadow RTL is final. ``model/dcc_protocol.m`` plays the commands and data
bursts against a model of the DRAM they describe. ``model/dcc_pipeline.m``
follows the core pipeline one core cycle at a time. Both are sized at the
smallest configuration in which two bursts can collide in the table, on the
bus and at the SRAM stage.

``make model`` runs them outside CI. It needs the Debian package rumur,
builds each verifier's C with ``cc -O2 -mcx16`` into ``build/model/``, runs
it with two threads and fails if a model reports an error or runs past
300 s. The verifier log, with any counterexample trace, is left in
``build/model/<name>.log``.

Command and burst model
-----------------------

The DRAM executes every command when it appears on CA, so its contents are
the reference. The checker sees the same commands unless the CA lane is in
reset, keeps its own view of each bank, predicts bursts into the pending
table, matches lane-word pairs by exact bus time, retires passed entries as
missing, and applies bursts to the shadow at the SRAM stage in bus order.
Every message is checked against the state that receives it, and one that
the state does not expect (a pair claimed by two bursts, an unknown burst
kind at the SRAM stage) is an error.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size in the model
   * - Banks, rows, columns
     - 2 banks, 2 rows, 1 burst column (4 addresses)
   * - Pending table
     - 2 entries
   * - Shadow window
     - 2 entries, base 0 or 1, so a window move shifts the index by one
   * - Latencies
     - 1 or 4 lane words, chosen per command
   * - Data
     - 1 bit, followed for address 1 (bank 1, row 0), which lies in the
       window at either base
   * - Bursts between match and SRAM stage
     - 1
   * - Events
     - ACT, PRE, RD16, WR16, MWR with CTRL.check_en as a per-command input,
       pair presented or lost, WIN_BASE write, offset write, CA reset (with
       its duration), DQ reset

Properties:

- A read is compared only while the shadow holds what the DRAM returned for
  that address (no false mismatch).
- The checker's view of an OPEN or CLOSED bank agrees with the DRAM.
- Valid entries never overlap on the bus.
- A passed entry retires within two presented pairs, so every burst is
  matched, reported missing or counted unchecked.
- No entry exists while an offset is stale.
- No deadlock (rumur's default check).

Pipeline model
--------------

One rule firing is one core cycle. Its inputs are a pair presented or lost,
at most one burst command, and a flush, which stands for a register write as
well as for a write missed by the decoder. The cycle runs the table match and
missing retire, then allocation into the entries freed in that cycle, then
the SRAM stage at cycle 2, the record path and the flush, which comes last
so that it wins over a set of a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size in the model
   * - Pending table
     - 2 entries, first word at most one pair ahead at decode
   * - Shadow window
     - 1 entry
   * - Window generation
     - modulo 2
   * - Stages
     - cycle -1 (held first pair) and cycles 0 to 7, read result at cycle 3
   * - Burst record queue, command record queue
     - 2 entries each, trace_ready high

MWR commands are left out of this model, because a write retired as missing
takes the same path through the pipeline.

Properties:

- At most one SRAM access per cycle.
- Every tag in the window, in the table or in cycles -1 to 2, carries the
  current generation, so a write from before a flush never sets valid.
- A flush leaves no valid bit set.
- Entries never overlap, the held first pair included.
- With trace_ready high no burst record is dropped, and trace_valid shows
  it by cycle 8.
- No deadlock.

Results
-------

The run below is ``make model`` on the 15-core build machine with two
threads, on a clean clone of the release 1.0 source (commit f4b3794). The
models are written by hand and read no RTL, so the run shows that their
rules still hold at the sizes above, with the same state counts as their
first run. It says nothing about the RTL's own agreement with them, which
the testbench checks.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 15 15

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - dcc_protocol
     - 5,272,476
     - 92,458,164
     - 174 s
     - no error
   * - dcc_pipeline
     - 646,210
     - 23,263,560
     - 77 s
     - no error

The command and burst model uses more than half of the 300 s limit, so a
model that grows must be cut down again.

The models leave out:

- the core clock gate, power-down and the DQ read-side flush when the gate
  reopens (the powerdown run of the testbench covers them),
- the lane FIFOs and every clock crossing, since pairs arrive as events,
- APB and the register file, beyond the writes that flush or move the window,
- trace_ready low, record drops and the drop count (the backpressure run),
- the data path itself: DBI, link ECC correction and the 256-bit compare,
  which the model reduces to one bit,
- counters, the command records other than their queue, and scan.

We made a broken variant of each fix under ``build/model/variants/`` and saw
each one fail. The variants are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Variant
     - Change
     - Result
   * - protocol overlap only
     - conflict only when the two bursts' words overlap
     - false mismatch, 938,083 states, 22 s
   * - protocol check_en
     - no flush for a write decoded with check_en 0
     - false mismatch, 977,347 states, 20 s
   * - protocol generation
     - generation compare modulo 2 in place of taking bursts out of the
       window at a flush
     - no error within 300 s (18.5 million states); with resets, PRE and
       MWR removed, false mismatch at 3,138,478 states, 35 s
   * - protocol any second pair
     - the next pair presented is taken as the second word
     - pair claimed by two bursts, 38,656 states, 0.5 s
   * - pipeline set wins
     - a set of a valid bit wins over a flush in the same cycle
     - a flush leaves a valid bit, 9,483 states, under 1 s
   * - pipeline held pair
     - the held first pair left out of the conflict test
     - entries overlap, 32 states, under 1 s

Counterexamples
---------------

Each counterexample below was found on the rules as first written, and each
fix is in the models. X is one address in the window.

**Generation wrap.** A flush advances a 4-bit generation, and a burst is
skipped at the SRAM stage only while its generation differs. A write with a
long WL is still in flight when sixteen flushes happen, for example from
WR16 commands to a closed bank in consecutive CA words. Its generation then
matches again, it writes old data and sets valid, and a later read gives a
false mismatch. The model found it with two flushes::

  ACT b1 r0;  WR16 X=0 (accepted)
  WR16 X=1 with check_en 0          flush, generation 1
  WIN_BASE write (same base)        flush, generation 0
  RD16 X                            DRAM returns 1
  SRAM stage: WR16 X=0 sets valid;  RD16 X compares 0 with 1

Fix: a flush takes every pending entry, the held first pair and every burst
in cycles 0 to 2 out of the window (clears in_window in their tags). The
generation compare is then no longer needed.
``tb: flush_wrap_in_flight`` programs a long WL, writes X, sends sixteen
WR16 to a closed bank before the data of X, then reads X and expects no
mismatch and the read counted in NOT_COMPARED.

**Bus order inversion.** The conflict test only looks for overlapping words.
A read decoded after a write to the same address, with an RL at least three
lane words shorter than WL, puts its data on the bus first. The read then
reaches the SRAM stage before the write and is compared with older data::

  WR16 X=0, WL 1;  WR16 X=1, WL 4
  RD16 X, RL 1                      DRAM returns 1, data before the second write
  RD16 X compares 0 with 1

Fix: a new burst is refused with BUS_CONFLICT unless its first word comes at
least two words after the first word of every valid entry, that is,
``(t_first - entry.t_first) mod 256`` in 2 to 127. Legal LPDDR5 traffic puts
data on the bus in command order, so it never meets this case.
``tb: bus_order_inversion`` loads the latency tables so that RL is WL - 3,
writes X twice and reads X one CK after the second write. It expects a
BUS_CONFLICT record for the read and no mismatch.

**Write with checking off.** A write decoded while CTRL.check_en is 0 gets no
entry and does not flush, so the shadow keeps the older data as valid::

  WR16 X=0 (accepted);  WR16 X=1 with check_en 0;  RD16 X with check_en 1

Fix: a write decoded with check_en 0 flushes, like one refused for a stale
offset. ``tb: check_disabled_write`` runs the three commands above and
expects no mismatch.

**Lost second word.** The rules say the pair after a burst's first pair is its
second word, but not what happens when that pair is lost (a stopped DQ lane
clock, or words discarded by the slip rule). Taking the next pair that comes
stores the wrong data, or gives one pair to two bursts::

  RD16 A (t_first 1);  pair 0 lost;  pair 1 presented (first pair of A)
  RD16 B (t_first 3);  pair 2 lost;  pair 3 presented, taken by A and B

Fix: the second pair must have bus time ``t_first + 1``. Otherwise the burst
retires as missing (a write clears its valid bit at the SRAM stage) and the
pair goes to the table as a first pair. ``tb: second_word_lost`` stops one
DQ lane clock between the two words of a write to X, then reads X and
expects a missing-burst record for the write and no mismatch.

**Held first pair.** Once a burst's first pair has matched, its entry is free,
and the conflict test no longer sees its second word. A command decoded in
that window with the second word's bus time as its t_first gets an entry,
and one pair then belongs to two bursts::

  RD16 A, first word next
  pair matches A;  RD16 B with t_first = t_first(A) + 1 is allocated

Fix: the conflict test also covers the burst held between its two pairs.
``tb: conflict_with_held_burst`` delays the CA lane against the DQ lanes so
that a command is decoded between the two pairs of an earlier burst, with
its first word on that burst's second word. It expects a BUS_CONFLICT record.

The flush-over-set rule of the shadow was confirmed, and its reversal fails
(pipeline set wins above). ``tb: flush_at_sram_stage`` writes FLUSH in the
cycle in which a write is at cycle 2, then reads that entry, and expects it
not compared.

Decisions made in the models
----------------------------

- The DRAM applies commands in CA order. Legal traffic returns data in that
  order, and the checker must agree with it (see bus order inversion).
- A write to a bank whose row is UNKNOWN gets an entry outside the window
  and flushes.
- A CA or DQ reset drops a held first pair with no record. The block has
  counted it in BURSTS_CHECKED at its match and does not count it in
  BURSTS_UNCHECKED.
- A read retired as missing gives a record only. A write retired as missing
  goes on to clear its valid bit at the SRAM stage.
- An offset write clears the stale flag only while neither the DQ lanes nor
  the CA lane is in reset.
- Among passed entries the one passed longest retires first.

Assumptions and what the models leave out
-----------------------------------------

Both models assume that a command is decoded before the first pair of its
burst is presented. The lane crossings and the PHY's pipelines do not
guarantee this for a short WL, and if it fails the burst is reported missing.
The block decodes in time when L, the latency plus the DQ lanes' lag behind
CA, is 1 CK or more (interface note, section Framing).

The command and burst model leaves out:

- the lane FIFOs and crossings (a CA word always comes before the pair of
  the same bus time),
- the 8-bit bus time and the 127-word horizon of the missing test (a passed
  entry stays passed however long it waits),
- the two DQ lanes as separate streams, ALIGN_SLIPS and offset values (a lane
  reset is one step, and the pairs lost during it are covered by losing
  pairs),
- link ECC, DBI and side-band modes (a write whose data cannot be stored
  acts as MWR), MRW, the timing checks, power-down, the core and APB resets,
- data of every address but one, and more than one burst between the match
  and the SRAM stage.

The pipeline model leaves out:

- data values (the read-after-write data check is in the command and burst
  model, and here a read at cycle 2 sees the valid bit left by every earlier
  write),
- idle cycles (a pair is presented or lost in every cycle, which is denser
  than the bus), first words more than one pair ahead, and a second shadow
  entry,
- trace backpressure, the skid register, record drops and merge counts,
- decode, ECC correction and the compare itself.
