PORTICO-DCC interface
=====================

The block watches one x16 LPDDR5 channel. The PHY hands it the deserialized
bus on three forwarded-clock lanes (two DQ byte lanes and the CA lane). The
block decodes the commands, predicts which lane words carry each data burst,
checks link ECC, compares reads in a programmable window against a shadow of
the latest writes, and reports its findings as 128-bit records on a
valid/ready stream to the trace buffer. Software sets it up and reads its
counters over APB.

This note gives what is seen at the ports and registers. The units, pipeline,
clocking and what each reset clears inside the block are in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - 1.125 GHz (888.9 ps)
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - dq0_clk, dq1_clk, ca_clk
     - in
     - 1
     -
     - 800 MHz (1,250 ps) forwarded lane clocks, mesochronous with each other
       and asynchronous to core_clk
   * - dq0_rst_n, dq1_rst_n, ca_rst_n
     - in
     - 1
     - async
     - Lane resets, active low
   * - dq0_data, dq1_data
     - in
     - 64
     - dqN_clk
     - One lane word. Beat b is bits [8b+7:8b], b = 0 to 7
   * - dq0_dmi, dq1_dmi
     - in
     - 8
     - dqN_clk
     - Bit b is the DMI bit of beat b
   * - ca_data
     - in
     - 14
     - ca_clk
     - One CK cycle of CA, both edges
   * - ca_cs
     - in
     - 1
     - ca_clk
     - Chip select, high on the first word of a command
   * - trace_data
     - out
     - 128
     - core_clk
     - Record
   * - trace_valid
     - out
     - 1
     - core_clk
     - Record valid
   * - trace_ready
     - in
     - 1
     - core_clk
     - Trace buffer ready
   * - apb_clk
     - in
     - 1
     -
     - 100 MHz, asynchronous to the other clocks
   * - apb_rst_n
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - APB control
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - Byte address. Bits [1:0] must be 0
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - Write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - Read data
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb_clk
     - Transfer done, error
   * - scan_en
     - in
     - 1
     -
     - Shift enable. Also forces the clock gates open
   * - scan_in
     - in
     - 16
     -
     - Chain inputs, stitched after placement
   * - scan_out
     - out
     - 16
     -
     - Chain outputs, low until the chains are stitched

The lanes have no valid bit. While a lane is capturing (its clock gate open
and its write side out of reset) it takes one word on every rising edge of its
clock, and only the command stream says which words belong to a burst. The
timing at the pins is in the integration notes.

Lane words
----------

A DQ word is one lane clock cycle of a byte lane: eight beats of eight data
bits (64 bits) and the eight DMI bits. A CA word is one CK cycle of CA sampled
on both edges (14 bits) with its CS bit. A BL16 burst is two consecutive words
on each DQ lane, 256 data bits in all.

Each lane keeps an 8-bit word index that advances by one on each edge of its
clock, also while its gate is closed. Only that lane's reset clears it.
Each captured word is stored with its index, so the core knows which lane
cycle each word came from. All three lanes pair words and indices through the
same capture stage, so the difference between two lanes' indices depends only
on when their resets ended.

Commands
--------

The core decodes one CA word per core cycle. A word with ``ca_cs = 1`` starts
a command, and the opcode is ``ca[3:0]``. The second word of a two-word
command is the next CA word and has ``ca_cs = 0``. If that word has
``ca_cs = 1`` instead, the first command is dropped with a FORMAT command
record and the new word is decoded as a command. Other words with
``ca_cs = 0`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 72

   * - ca[3:0]
     - Command
     - Words
     - Fields
   * - 0x0
     - NOP
     - 1
     -
   * - 0x1
     - ACT
     - 2
     - Word 1: bank ca[7:4], row[17:12] = ca[13:8]. Word 2: row[11:0] = ca[11:0]
   * - 0x2
     - PRE
     - 1
     - Bank ca[7:4], all banks when ca[8] = 1
   * - 0x3
     - RD16
     - 1
     - Bank ca[7:4], burst column ca[13:8]
   * - 0x4
     - WR16
     - 1
     - Bank ca[7:4], burst column ca[13:8]
   * - 0x5
     - MWR
     - 1
     - Bank ca[7:4], burst column ca[13:8]
   * - 0x6
     - MRW
     - 2
     - Word 1: MA[7:0] = ca[11:4]. Word 2: OP[7:0] = ca[7:0]
   * - 0x7
     - REFAB
     - 1
     - All-bank refresh
   * - 0x8
     - PDE
     - 1
     - Power-down entry
   * - 0x9
     - PDX
     - 1
     - Power-down exit
   * - 0xA to 0xF
     - reserved
     - 1
     - Ignored

A command's CA word index is that of its first word. RD16, WR16 and MWR are
called burst commands below. Each burst command gets a sequence number, a
15-bit count of burst commands since the core reset, starting at 0 and
wrapping. A burst command gets one whatever becomes of it.

Bank state
~~~~~~~~~~

Each of the 16 banks is CLOSED, OPEN with a row, or UNKNOWN. A core reset or a
CA reset sets every bank UNKNOWN.

- ACT opens the bank at the given row. An ACT to an OPEN bank gives an
  ACT_OPEN record, and the row is still updated.
- PRE closes its bank, or all banks when ca[8] is set.
- A burst command to an OPEN bank has the burst address
  ``A = {row[17:0], bank[3:0], column[5:0]}`` (28 bits).
- A burst command to a CLOSED bank gives a CLOSED_BANK record and no table
  entry.
- A burst command to an UNKNOWN bank gets a table entry, so that its ECC is
  checked and a missing burst is seen, but it is outside the window.
- REFAB with any bank OPEN gives a REF_OPEN record. REFAB changes no bank
  state.
- MRW writes the mode-register shadow when MA is 1, 2, 3 or 22, and is
  otherwise ignored.
- PDE restarts the spacing checks (see Spacing checks), and PDX changes
  nothing in the decoder. The CA lane follows power-down by itself (see
  Power-down).

Spacing checks
~~~~~~~~~~~~~~

The TIMING register holds four minimum spacings in CK. A value of 0 turns that
check off, and ``CTRL.timing_check_en = 0`` turns all four off. A spacing is
the difference between the two commands' CA word indices, counted without
wrapping, so commands 256 CK or more apart are not short.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - From
     - To
   * - tRCD
     - the last ACT to the bank
     - a burst command to the same bank
   * - tRP
     - the last PRE that found the bank OPEN
     - an ACT to the same bank
   * - tRAS
     - the last ACT to the bank
     - a PRE that finds the bank OPEN
   * - tCCD
     - the previous burst command, any bank
     - a burst command

A short spacing gives a command record with the check's code, and the command
is otherwise carried out. A check has no earlier command to measure from after
a reset that set the bank UNKNOWN (tRCD, tRP, tRAS) or after the core reset or
a CA reset (tCCD). Every PDE word ends all four references, whatever word
follows it, and so does a gap in the CA word indices, so the checks start
afresh after every power-down. tRAS is measured from the last ACT to the bank,
an ACT to an OPEN bank included. A PRE of all banks is checked against each
bank that it finds OPEN, and its record carries the bank field of the PRE
word.

A command that has several findings gives one command record, which carries
the lowest code among them. Its counters count each finding (see Counters).

Mode registers and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode-register shadow holds MR1, MR2, MR3 and MR22. It is written by MRW
and over APB. A command uses the shadow as left by the commands decoded
before it.

============ ========== ==============================================
Register     Bits       Use
============ ========== ==============================================
MR1          OP[7:4]    WL code
MR2          OP[3:0]    RL code
MR3          OP[5]      WLS, 1 selects WL set B
MR3          OP[6]      read DBI
MR3          OP[7]      write DBI
MR22         OP[5:4]    write link ECC on when not 0
MR22         OP[7:6]    read link ECC on when not 0
============ ========== ==============================================

The latency in CK is read from one of three 16-entry register tables (6 bits
an entry), indexed by the code. RD16 uses the RL table with the RL code. WR16
and MWR use WL set A or set B, chosen by WLS, with the WL code. Reset values
are below. Codes 12 to 15 repeat the value of code 11.

=========== === === === === === === === === === === === ===
Code         0   1   2   3   4   5   6   7   8   9  10  11
=========== === === === === === === === === === === === ===
RL           3   4   5   6   8   9  10  12  13  15  16  17
WL set A     2   2   3   3   4   4   5   6   6   7   8   9
WL set B     2   3   4   5   7   8   9  11  12  14  15  16
=========== === === === === === === === === === === === ===

These values are meant to be the standard's tables for the 4:1 clock ratio.
They have not been checked against the standard, so software loads the
tables for its configuration (see Open items).

Framing
-------

A burst command predicts the bus time of its first data word as

``t_first = CA index + latency`` (mod 256).

The bus time of a word on DQ lane n is ``t = index - DQn_OFFSET`` (mod 256).
DQn_OFFSET lines the lane's indices up with the CA lane's, and the latency is
added separately, so an offset contains no latency.

L is the latency plus the DQ lanes' lag behind CA, in CK, counted from the
ca_clk edge that captures the command to the dqN_clk edge that captures the
burst's first word on the later DQ lane. The block follows every burst with
an L of 1 CK or more, at any phase of the clocks. At an L of 0 or less the
first pair pops before the command has its entry, and the burst is reported
missing. In between, the outcome depends on the phase of core_clk.

The core looks at the head words of both DQ FIFOs and pops at most one word a
FIFO a cycle.

- Both heads present with equal t: both pop together as an aligned pair.
- Both present with different t: the lane whose t is behind (by the signed
  8-bit difference) pops alone, and its word is discarded.
- One head present: the core waits. If one FIFO holds 6 or more words while the
  other has no head, or only a head that is behind, its head is discarded and
  ALIGN_SLIPS counts it. This is a stopped lane clock. The FIFO can then also
  be full when its lane captures a word. Such a word is dropped at the lane,
  and ALIGN_SLIPS counts it when the lane's next word is popped (up to three
  dropped in a row are counted).
- While either DQ offset is stale, or either DQ lane is in reset as the core
  sees it, both lanes pop and discard freely. No pair is presented and nothing
  is counted.

A presented pair is compared with the pending table in the cycle in which it
pops. When it matches an entry, that cycle is cycle -1 of the burst, and the
burst is held until its second word. The next aligned pair is that second word
when its bus time is t_first + 1, and it is then taken without a table lookup.
The cycle in which that second pair pops is cycle 0. Both lanes of a burst
therefore leave their FIFOs in the same core cycles. A pair that matches
nothing is discarded.

A held burst ends as a missing burst when the next aligned pair has any other
bus time, or when a slip is counted while it waits. The cycle in which it ends
is its cycle 0. It gives a missing-burst record and counts in MISSING_BURSTS
(it has already counted in BURSTS_CHECKED at its match), and a write clears
its valid bit. A pair that ends a held burst is compared with the table as a
first pair in the same cycle.

Pending table
-------------

The table holds PENDING_DEPTH entries (24 in this build, 12 to 24 allowed,
see the plan). Allocation, match and retire all take effect in one core cycle.

Allocate
  A burst command to an OPEN or UNKNOWN bank is allocated an entry with its
  t_first, unless one of the cases below applies. While either DQ offset is
  stale or ``CTRL.check_en`` is 0, no entry is made and the conflict and full
  checks are skipped. The command then counts in BURSTS_UNCHECKED and gives
  no BUS_CONFLICT or TABLE_FULL record. Its spacing and CLOSED_BANK records
  are made as usual. A burst command to a CLOSED bank gives its CLOSED_BANK
  record in any case and never counts in BURSTS_UNCHECKED.

Conflict
  A new burst must start 2 to 127 words after every valid entry and after the
  burst held between its two pairs, that is, ``(t_first - entry.t_first) mod
  256`` must lie in 2 to 127 for each of them. Otherwise the command gives a
  BUS_CONFLICT record and no entry. Any entry valid at the start of the cycle
  counts here, including one that retires in that cycle. Legal traffic
  returns data in command order, so only a faulty stream is refused, and the
  entries always stand in bus order without sharing a word.

Full
  If no entry is free, counting those freed in the same cycle, the command
  gives a TABLE_FULL record and no entry. An entry freed in a cycle can be
  taken by a command in that same cycle. A command refused for a conflict is
  not also counted as full.

Match
  A presented pair with bus time t retires the valid entry whose t_first
  equals t. At most one entry can match, since entries do not overlap. An
  entry that has been passed no longer matches.

Missing
  A valid entry with ``(t - entry.t_first) mod 256`` in 1 to 127, for the t
  of a presented pair, has been passed. Entries stand in bus order, so the
  oldest entry has been passed whenever any entry has, and the oldest entry
  retires as a missing burst. At most one retires as missing per cycle, and
  none in a cycle in which a held burst ends, so that at most one item enters
  the pipeline a cycle. A missing item enters the pipeline in its retire cycle,
  which is its cycle 0.

Age
  An entry that has not matched 193 to 256 core cycles after its allocation is
  taken as passed, and retires as missing as above. Its age is counted in steps
  of 64 core cycles. The longest latency in the tables (63 CK) is about 89 core
  cycles, so only a stopped lane reaches this limit. It keeps a passed entry
  from looking like a future one once its first word is more than 127 words
  behind.

Clear
  A DQ lane reset or a CA reset, as seen by the core, clears all entries, and
  so does a write to DQ0_OFFSET or DQ1_OFFSET, in the core cycle after the
  write. Each entry counts in BURSTS_UNCHECKED and gives no record. An offset
  write also drops a held burst without a record, because every pending
  prediction moves with the offset. The core reset clears the table without
  counting.

STATUS[12:8] gives the number of valid entries.

Shadow
------

The shadow holds the latest captured write to each of 1,024 burst addresses
starting at WIN_BASE, with one valid bit for each. For a burst command,
``index = A - WIN_BASE``. The burst is in the window when
``CTRL.shadow_en = 1``, its row is known and index < 1024. WIN_BASE,
shadow_en and the window generation are taken at decode, together, and travel
with the burst.

A flush clears all 1,024 valid bits and advances the 7-bit window
generation. It also takes every burst in flight out of the window: each pending
entry, the burst held between its two pairs, and each burst that has not yet
reached the SRAM stage. Such a burst neither writes, nor sets or clears a valid
bit, nor is compared. A command decoded in the cycle of a flush from a register
write or a reset is taken out as well. The generation compare at the SRAM stage
stays as a second guard. These flush:

- a write to WIN_BASE, a write to CTRL that changes shadow_en, and a write to
  FLUSH with bit 0 set
- a write to DQ0_OFFSET or DQ1_OFFSET, which also clears the table
- a WR16 or MWR that gets no entry (TABLE_FULL, BUS_CONFLICT, CLOSED_BANK, a
  stale offset or ``CTRL.check_en = 0``)
- a WR16 or MWR to an UNKNOWN bank, which gets an entry but whose address is
  unknown
- a CA reset or a DQ lane reset, which also clears the table

SRAM stage
~~~~~~~~~~

Each burst and missing item reaches the shadow's SRAM stage in cycle 2,
which ends with the SRAM access and the valid-bit update. Items reach it in
the order in which they entered the pipeline. A burst whose generation is no
longer current at the SRAM stage does nothing there. It neither writes, nor
sets or clears a valid bit, nor is compared. For a burst in the window with
a current generation:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Burst
     - Outcome
   * - WR16 in a checked mode, data clean or corrected
     - Corrected data written, valid set
   * - WR16 with an uncorrectable codeword, or in a mode that cannot be
       checked
     - No write, valid cleared
   * - MWR
     - No write, valid cleared
   * - Missing WR16 or MWR
     - Valid cleared (the item carries no data)
   * - RD16, entry valid in cycle 2
     - Compared with the shadow data in cycles 4 and 5
   * - RD16, entry not valid in cycle 2
     - Not compared, counted in NOT_COMPARED
   * - RD16 in a mode that cannot be checked
     - Not compared, counted in BURSTS_UNCHECKED only
   * - Missing RD16
     - Nothing

A read is compared after ECC correction. A read with an uncorrectable
codeword is compared as well, with its data as received. A read whose
generation is stale is neither compared nor counted in NOT_COMPARED.

In the shadow, window pair p = index[9:8] holds bursts 256p to 256p+255 at
address index[7:0]. The pair's low macro holds burst bits 127:0 and its high
macro bits 255:128. The burst bits are laid out as follows.

=========== ====================
Bits        Word
=========== ====================
63:0        DQ0, word 0
127:64      DQ0, word 1
191:128     DQ1, word 0
255:192     DQ1, word 1
=========== ====================

Link ECC and side-band modes
----------------------------

Link ECC is a (72,64) Hsiao SEC-DED code over each lane word. The 64 data bits
are the word's data, and the 8 check bits are its DMI field, check bit j in
DMI bit j. A burst has four codewords, k = 0 to 3 in the order DQ0 word 0,
DQ0 word 1, DQ1 word 0, DQ1 word 1.

Data bit i has an 8-bit check-matrix column. Columns for i = 0 to 55 are the
56 byte values of weight 3 in increasing order (0x07, 0x0B, 0x0D, 0x0E,
0x13, and so on up to 0xE0). Columns for i = 56 to 63 are the first eight byte
values of weight 5 in increasing order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E,
0x4F, 0x57). Check bit j has column ``1 << j``. The syndrome is the XOR of the
columns of all bits that are 1 in the codeword, so in a clean word check bit
j is the XOR of the data bits whose column has bit j set.

- Syndrome 0: clean.
- Syndrome equal to the column of a data or check bit: a single error. That
  bit is corrected and the codeword counts as corrected.
- Any other syndrome: uncorrectable.

This code is the block's. Its agreement with the standard's link ECC
matrix has not been checked (see Open items).

What DMI carries follows from the burst's direction and the mode-register
shadow at decode.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 30 34

   * - Burst
     - DBI
     - Link ECC
     - DMI carries
     - Check
   * - RD16
     - off
     - off
     - nothing
     - Data compared, no ECC
   * - RD16
     - on
     - off
     - DBI, bit b = 1 means beat b is inverted
     - DBI undone, then as above
   * - RD16
     - off
     - on
     - check bits of the word
     - ECC checked and corrected
   * - RD16
     - on
     - on
     - cannot be carried
     - Unchecked (counted), not compared
   * - WR16
     - write DBI
     - write ECC
     - as for RD16
     - As for RD16. The PHY presents the write parity from RDQS_t in the
       DMI field
   * - MWR
     - any
     - any
     - mask
     - Invalidates only, ECC not checked

Records
-------

A record is 128 bits on trace_data. Bits [127:124] give the type (1 burst
record, 2 command record), and bits [123:116] the number of burst records
dropped before this one (see Queues).

A burst gives at most one burst record, holding all that was found on it. A
burst gets a record when it is missing, mismatches, has an uncorrectable
codeword, or has a corrected codeword while ``CTRL.record_corrected = 1``.

.. list-table:: Burst record
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 115
     - Missing
   * - 114
     - Mismatch
   * - 113
     - ECC uncorrectable in any codeword
   * - 112
     - ECC corrected in any codeword
   * - 111:110
     - Kind: 1 RD16, 2 WR16, 3 MWR
   * - 109:106
     - Bank
   * - 105:88
     - Row, 0 when unknown
   * - 87:82
     - Burst column
   * - 81:74
     - t_first
   * - 73:64
     - Window index taken at decode, 0 when the burst was outside the window
       at decode
   * - 63
     - Compared (in the window, entry valid, generation current)
   * - 62:55
     - Mismatch mask, bit g for burst data bits [32g+31:32g]
   * - 54:51
     - Uncorrectable, bit 51+k for codeword k
   * - 50:47
     - Corrected, bit 47+k for codeword k
   * - 46:15
     - Syndrome of codeword k in bits [8k+22:8k+15], 0 when the burst has no
       link ECC
   * - 14:0
     - Sequence number

A missing burst's record has bits 114 to 112 and 63 to 15 at 0.

.. list-table:: Command record
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 115:112
     - Code: 1 CLOSED_BANK, 2 ACT_OPEN, 3 TRCD, 4 TRP, 5 TRAS, 6 TCCD,
       7 BUS_CONFLICT, 8 TABLE_FULL, 9 REF_OPEN, 10 FORMAT
   * - 111:108
     - Opcode
   * - 107:104
     - Bank
   * - 103:86
     - Row
   * - 85:80
     - Burst column
   * - 79:72
     - CA word index
   * - 71:64
     - Command records merged since the last command record was queued,
       saturating at 255
   * - 63:49
     - Sequence number of a burst command, else 0
   * - 48:0
     - 0

Fields that a command lacks are 0. The row is the bank's open row for a burst
command (0 when the bank is not OPEN), the new row for ACT, and 0 for PRE,
REFAB and FORMAT. The bank is ca[7:4] of the command's first word, REFAB's
included. A FORMAT record carries the opcode and CA word index of the dropped
command, the bank of a dropped ACT (else 0), and row and column 0.

Queues
~~~~~~

Burst records wait in an 8-entry queue and command records in a 4-entry
queue. At most one of each is written per cycle. The output stage takes from
the burst queue whenever it holds a record, so records of one type leave in
order but a burst record can pass a command record.

- A burst record that finds its queue full is dropped, and RECORDS_DROPPED
  counts it. The drop is counted in bits [123:116] of the first record of
  either type that enters the output stage after the drop. A drop in the same
  cycle as an entry may go to that record or the next. The field saturates at
  255.
- A command record that would find the command queue full, counting a record
  accepted in the previous cycle that is still on its way in, is not queued. It adds one to the merged count and to
  RECORDS_MERGED, and the next command record that is queued carries the count
  in bits [71:64] and restarts it. Command records are not dropped.
- Whether room made by a record leaving in a cycle can take a new record in
  that cycle is free. The testbench checks that each record made either
  leaves or is counted once as dropped or merged.

*Changed in release 1.5.* STATUS[3] read 0 in earlier releases.

STATUS[3] (records_lost, read-only) is 1 when RECORDS_DROPPED has counted at
least once since the last core reset or COUNTER_CLEAR write with bit 0 set,
and 0 otherwise. It stays 1 when the counter wraps to 0, so RECORDS_DROPPED
at 0 with the flag set means that the counter has wrapped. The flag is
cleared together with the counters, by a core reset or by a COUNTER_CLEAR
write with bit 0 set, and nothing else writes it.

A drop that falls on the core clock edge at which a clear takes effect is
lost with the clear, as the counter loses it, so it neither counts nor sets
the flag. The flag is updated on the same core clock edges as the counter and
agrees with it about every drop.

In power-down a STATUS read restarts the core clock as any access to a
mapped address does (see Power-down), and reads the power-down level in
STATUS[2] and the flag as it stood when the clock stopped. No record is
dropped while the clock is stopped, since nothing is pending or waiting
then. A COUNTER_CLEAR write in power-down clears the flag as it clears the
counters. Every other bit and behaviour, at every address and in every mode,
is that of release 1.1.

Trace stream
------------

A record moves on a rising edge of core_clk with trace_valid and trace_ready
both high. Once trace_valid is high it stays high, and trace_data stays
unchanged, until the record moves. trace_data is free while trace_valid is
low. trace_ready may change in any cycle. It drives only the output register
and its skid register, so the stream keeps one record a cycle with
trace_ready high.

With trace_ready high from the burst's cycle 0 on, a burst record is on the
stream (trace_valid high) by cycle 8 at the latest. Cycle 0 is the cycle in
which the burst's second pair leaves the FIFOs, the cycle in which a held
burst ends as missing, or the retire cycle of a missing entry. The trace
buffer's window allows 10 cycles. This holds at the full bus rate whatever the
command stream does, because burst records have their own queue and go first.

APB
---

The slave takes 32-bit accesses only and has no pstrb or pprot. An access
crosses into the core by a four-phase request and acknowledge, so
apb_pready is low in the access phase until the core has answered. The
number of wait states follows from the synchronizers and from waking the
core clock (see Power-down), and is not fixed. Software and the testbench
accept any number. apb_pslverr is 1 for an access while the core is in reset
(see Resets) and for an access to an unmapped address (see Decode errors).
Bits not listed below read 0 and ignore writes, writes to read-only registers
are ignored and reads of write-only registers return 0, all without an error.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44434301
     -
   * - 0x004
     - CTRL
     - RW
     - 0x0000000D
     - [0] check_en, [1] shadow_en, [2] record_corrected, [3] timing_check_en.
       A write that changes shadow_en flushes
   * - 0x008
     - STATUS
     - RO
     -
     - [0] DQ0 offset stale, [1] DQ1 offset stale, [2] bus power-down level,
       [3] records_lost (release 1.5, see Queues), [12:8] valid table entries
   * - 0x00C
     - FLUSH
     - WO
     -
     - A write with bit 0 set flushes the shadow. Reads 0
   * - 0x010
     - DQ0_OFFSET
     - RW
     - 0
     - [7:0]. A write clears the stale flag, clears the pending table and
       flushes
   * - 0x014
     - DQ1_OFFSET
     - RW
     - 0
     - [7:0]. A write clears the stale flag, clears the pending table and
       flushes
   * - 0x018
     - WIN_BASE
     - RW
     - 0
     - [27:0]. A write flushes
   * - 0x020
     - MR1
     - RW
     - 0
     - [7:0] shadow
   * - 0x024
     - MR2
     - RW
     - 0
     - [7:0] shadow
   * - 0x028
     - MR3
     - RW
     - 0
     - [7:0] shadow
   * - 0x02C
     - MR22
     - RW
     - 0
     - [7:0] shadow
   * - 0x030
     - TIMING
     - RW
     - 0
     - [5:0] tRCD, [13:8] tRP, [21:16] tRAS, [29:24] tCCD, in CK, 0 off
   * - 0x040 to 0x07C
     - RL_TABLE[0..15]
     - RW
     - table
     - [5:0]
   * - 0x080 to 0x0BC
     - WLA_TABLE[0..15]
     - RW
     - table
     - [5:0]
   * - 0x0C0 to 0x0FC
     - WLB_TABLE[0..15]
     - RW
     - table
     - [5:0]
   * - 0x100 to 0x134
     - counters
     - RO
     - 0
     - See Counters
   * - 0x140
     - COUNTER_CLEAR
     - WO
     -
     - A write with bit 0 set clears all counters. Reads 0

Entry c of a table is at its base plus 4c, and the reset values are those of
the latency table above. After a core reset the stale flags are 1 and
records_lost is 0.

Decode errors
~~~~~~~~~~~~~

*Changed in release 1.1.* In release 1.0 an access to an unmapped address
read 0, was ignored and completed without an error.

A word address (``apb_paddr[11:2]``) is mapped when the register table above
lists it, a table or counter row counting each of its words. Every other word
address in the 4 KB space is unmapped. An access, read or write, to an
unmapped address:

* completes with ``apb_pslverr = 1`` in its completing cycle, the cycle
  with ``apb_pready = 1``;
* reads 0 (``apb_prdata = 0`` in that cycle) and has no effect: no register,
  counter, flush, table entry or mode-register shadow changes;
* is answered by the APB side from the address alone, without a request to
  the core. It takes no wait state: apb_pready is 1 in its first access
  phase.

Because the answer does not depend on the core, it is the same in every state
of the block:

* During power-down an unmapped access does not restart the core clock. The
  core stays stopped and the access completes with the error at once.
* While the core is in reset, and in the three apb_clk cycles after
  core_rst_n rises, an unmapped access completes as above, which is also what
  the core reset gives an access (see Resets).
* During a DQ or CA lane reset, and in the first apb_clk cycle after it ends,
  an unmapped access completes as above.
* During an APB reset, apb_pready, apb_pslverr and apb_prdata are 0 as for any
  access. An unmapped access that starts in the first apb_clk cycle after
  apb_rst_n rises waits, as any access does, until the APB side's reset
  synchronizer has released, and then completes with the error in its next
  access phase.

Mapped addresses behave as in release 1.0, read-only and write-only registers
included, and so do the core-reset error and every reset.

Counters
~~~~~~~~

Counters are 32 bits wide and wrap. A counter can rise by more than one in a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Address
     - Name
     - Counts
   * - 0x100
     - COMMANDS
     - Burst commands decoded
   * - 0x104
     - BURSTS_CHECKED
     - Bursts retired by a match, whatever their mode
   * - 0x108
     - BURSTS_UNCHECKED
     - Burst commands with no entry because of a stale offset or check_en 0,
       entries cleared by a lane or CA reset or an offset write, and matched
       bursts in a mode that cannot be checked
   * - 0x10C
     - MISMATCHES
     - Reads that mismatched
   * - 0x110
     - ECC_CORRECTED
     - Codewords corrected
   * - 0x114
     - ECC_UNCORRECTABLE
     - Codewords uncorrectable
   * - 0x118
     - MISSING_BURSTS
     - Entries retired as missing, and held bursts ended as missing
   * - 0x11C
     - BUS_CONFLICTS
     - Burst commands refused for a bus conflict
   * - 0x120
     - TABLE_FULL
     - Burst commands refused for a full table
   * - 0x124
     - TIMING_VIOLATIONS
     - Commands whose record code is 1 to 6, 9 or 10, queued or merged
   * - 0x128
     - RECORDS_DROPPED
     - Burst records dropped
   * - 0x12C
     - RECORDS_MERGED
     - Command records merged
   * - 0x130
     - ALIGN_SLIPS
     - Words discarded because the other DQ FIFO stayed empty
   * - 0x134
     - NOT_COMPARED
     - Reads in the window, with a current generation, whose entry was not
       valid

A matched burst in a mode that cannot be checked counts in both
BURSTS_CHECKED and BURSTS_UNCHECKED. A command refused for a conflict or a
full table counts in BUS_CONFLICTS or TABLE_FULL even when its record carries
a lower code.

Power-down
----------

The CA lane follows the bus's power-down state as a level. A PDE word sets
it, and a PDX word or any word with CS high clears it. STATUS[2] shows the
level. With the level set, the CA lane stops capturing words with CS low after
the PDE word, and the first word with CS high is captured and decoded.

When the core sees the level set and has nothing left to do, it stops its clock
and the DQ lanes' clocks. Nothing is pending then, no record is waiting and
trace_valid is low, so nothing changes at the trace port. Words on the DQ pins
are not captured while the DQ clocks are stopped, and the words captured
before the stop are discarded when the core restarts. The core restarts both
when the level clears, and the DQ lanes capture again a few cycles later (see
the plan, section Power and clock gating). The first data after an exit comes
at least tXP plus WL (RL for a read) after PDX, and the DQ lanes capture every
word from 6 CK (7.5 ns) after PDX on, at any phase of the clocks, counted from
the ca_clk edge that captures PDX to the dqN_clk edge that captures the word.
test=powerdown checks that the first data is captured.

An APB access to a mapped address during power-down restarts the core clock
and completes, with more wait states. An access to an unmapped address does
not restart it (see Decode errors, changed in release 1.1). A record that cannot leave because trace_ready is low keeps
the core clocked until it has gone.

Resets
------

Each reset pin is asynchronous and active low. The plan's section Resets lists
what each reset clears inside the block. At the ports it looks as follows.

DQ lane n reset
  Lane n captures nothing. The core discards the words of both DQ lanes.
  STATUS[n] is 1 and stays 1 until DQn_OFFSET is written after the core has
  seen the reset end. Pending entries are cleared and counted as unchecked,
  and the shadow is flushed. A burst past its cycle -1 whose second pair is
  lost to the reset gives no record. It has already counted in
  BURSTS_CHECKED at its match. Records already in the
  pipeline, the trace stream and APB carry on.

  After the reset ends, the lane captures again once its reset synchronizer
  has released (two lane clock edges). Its words are discarded until the
  offset is written, and burst commands meanwhile count as unchecked (writes
  flush). An APB access in the first apb_clk cycle after the reset ends is
  served normally. An APB write reaches the core at least one apb_clk period
  (10 ns) after it starts, later than the core sees the lane reset end, so a
  DQn_OFFSET write begun after the reset ends always clears the flag.

CA reset
  The CA lane captures nothing. All banks become UNKNOWN, a two-word command
  in progress is abandoned without a record, both stale flags are set, pending
  entries are cleared and counted as unchecked, and the shadow is flushed. A
  burst past its cycle -1 whose second pair is lost to the reset gives no
  record. It has already counted in BURSTS_CHECKED at its match. The CA lane's
  power-down level clears.

  After the reset ends, CA words are captured once the lane's reset
  synchronizer has released. Commands are decoded, burst commands count as
  unchecked and writes flush until both offsets are written, and no shadow
  access happens in a bank until its next ACT.

Core reset
  trace_valid is low, APB accesses complete at once with
  ``apb_pslverr = 1``, and no lane captures anything. The registers return to
  their reset values, both stale flags are 1 and all banks are UNKNOWN.

  After the reset ends, the core runs from its reset state. A CA word in the
  first five lane clock cycles after core_rst_n rises may be lost, because the
  lanes see the core leave reset through a synchronizer. Later words are
  captured. An APB access to a mapped address that starts within three
  apb_clk cycles after core_rst_n rises may complete with
  ``apb_pslverr = 1`` and no effect, or normally. Later accesses complete
  normally. An access to an unmapped address always completes with the error
  (release 1.1, see Decode errors). trace_valid stays low until the
  first record.

APB reset
  Traffic, records and counters are unaffected. apb_pready, apb_pslverr and
  apb_prdata are 0. An access cut by the reset may or may not have taken
  effect in the core.

  After the reset ends, an access that starts in the first apb_clk cycle waits
  (apb_pready low) until the APB side's reset synchronizer has released, and
  then completes normally, or with ``apb_pslverr = 1`` at an unmapped address
  (release 1.1).

A stale flag is held set in each cycle in which the core sees a reset that
sets it, so a DQn_OFFSET write that reaches the core during such a reset
leaves the flag set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Allocation and retire in one cycle
     - The freed entry can be taken. TABLE_FULL only when no entry is free
       after that cycle's match and missing retire
   * - Allocation less than 2 or more than 127 words after an entry retiring
       in that cycle
     - BUS_CONFLICT, no entry
   * - Allocation and a held burst whose second pair pops in that cycle
     - The held burst counts in the conflict test
   * - Missing retire due in a cycle in which a held burst ends
     - The missing retire waits for the next cycle
   * - Pair after a burst's first pair with a bus time other than
       t_first + 1
     - The held burst ends as missing, and the pair is compared with the table
       as a first pair
   * - WR16 then RD16 of one shadow entry
     - Bursts reach the SRAM stage in bus order and at least two cycles
       apart, so the read is compared with the write's corrected data
   * - RD16 then WR16 of one entry
     - The read is compared with the data before the write
   * - Two writes to one entry
     - The later write's data remains
   * - MWR then RD16 of one entry
     - The read is not compared and counts in NOT_COMPARED
   * - Missing write then a burst one cycle later on the same entry
     - The valid bit is cleared first, in pipeline order
   * - Flush in the cycle of a write's SRAM stage
     - The data is written and the valid bit ends clear (clear wins over set)
   * - Flush in the cycle of a read's SRAM stage
     - The read is compared (valid and generation are taken before the
       flush), against data of the window it was decoded in
   * - Flush between a burst's decode and its SRAM stage
     - The burst is stale and does nothing at the SRAM stage
   * - Command decoded in the cycle in which an APB write flushes
     - It is taken out of the window, or it is decoded after the flush with
       the new base. The order is free
   * - Burst record queue full
     - The record is dropped and counted (see Queues)
   * - Three or more command queue entries taken
     - The command record is merged (see Queues)
   * - APB write and traffic update one register in one cycle
     - The write wins. A counter cleared by COUNTER_CLEAR in the cycle of an
       event reads 0, and a drop in that cycle leaves records_lost at 0
       (release 1.5)
   * - MRW and APB write of the same MR shadow register in one cycle
     - The APB value remains
   * - Command decoded in the cycle of an APB write to the MR shadow or a
       latency table
     - Old or new value. The order is free
   * - Command decoded, or burst record built, in the cycle of an APB write
       to TIMING or CTRL
     - Old or new value of each field. The order is free
   * - DQn_OFFSET written with entries pending
     - The entries and a held burst are dropped without a record, the
       entries count in BURSTS_UNCHECKED, and the shadow is flushed
   * - DQn_OFFSET write during a reset that sets its flag
     - The flag stays set
   * - Power-down exit while the core is waiting to stop its clocks
     - The clocks stay on
   * - APB access while the core clock is stopped
     - The clock restarts and the access completes

Setting up
----------

After a core reset, software writes the mode-register shadow (MR1, MR2, MR3,
MR22) from the memory controller's settings, because a running system sends
no new MRW. It writes the latency tables if they differ from the reset
values, then TIMING, WIN_BASE and CTRL, and last the two offsets. STATUS[1:0]
then read 0. After a CA reset it writes both offsets again, and after a DQ
lane reset that lane's offset.

The offsets come from the PHY's alignment report. For lane words that the PHY
reports as launched in the same CK cycle of the bus,

``DQn_OFFSET = (DQn word index - CA word index) mod 256``.

Nothing else goes into the offset, because the latency is added separately.
No register shows the word indices. Each lane's index counts that lane's clock
edges since its reset was released, and all lanes add the same constant, so
the report can give the counts of lane clock cycles since each lane's reset
ended and the constant cancels.

The testbench drives all three lanes itself, so it knows these counts. It
writes both offsets after every reset that makes them stale, and leaves them
stale on purpose where a run checks unchecked counting.

Open items
----------

- The command map above is the block's map of the LPDDR5 commands it follows.
  Its agreement with the standard's command truth table has not been checked,
  because the standard is not available on the build machine.
- The link ECC matrix is the block's. Its agreement with the standard's
  link ECC matrix has not been checked.
- The latency table reset values have not been checked against the standard.
  Software loads the tables for its configuration.
