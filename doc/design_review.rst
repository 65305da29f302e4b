PORTICO-DCC design review
=========================

The plan was reviewed before design work by working concrete cases through
it: budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Its findings are F1 to F12. The design decisions that
settle what the plan left open had a second review of the same kind, whose
findings are R1 to R6. Every fix below is in the plan or the interface note,
and no requirement was eased.

Tests are named by their testbench run (``tb: test=NAME``) and other checks by
their run. The status names the run that showed it (run record R09 of runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Lane words have no valid bit. With core-cycle stamps and one cycle of
       tolerance, a lone RD after idle takes the idle word ahead of its burst
       as its first word, so a good read shows an ECC error and a mismatch.
       Two reads 2 CK apart have windows that share a cycle, so a dropped
       burst is blamed on the wrong command.
     - high
     - Each lane tags its words with a free-running word index carried
       through the FIFO. A prediction is a word index (CA index plus latency,
       with a per-lane offset register), and the match is exact.
     - tb: test=missing, tb: test=random
     - passes (R09)
   * - F2
     - DMI carries DBI, the write mask or link ECC check bits depending on
       direction and mode. The lane undid DBI before the direction was known,
       so with read link ECC on every good read became uncorrectable. Write
       parity travels on RDQS_t, which the lane word lacks.
     - high
     - DMI passes raw through the FIFO and is decoded after the match. MWR is
       known from its command. The PHY presents write parity in the DMI
       field. DBI with link ECC cannot be carried and counts as unchecked.
     - tb: test=ecc
     - passes (R09)
   * - F3
     - After a window base move clears the valid bits, a write indexed under
       the old base sets its valid bit at the SRAM stage. A later read of new
       base plus that index is compared with stale data.
     - high
     - A window generation travels with each burst. A stale burst neither
       writes nor touches a valid bit, and a clear wins over a set in the
       same cycle.
     - tb: test=shadow (base write in each cycle from -2 to 4 of a write,
       then a read of the new entry)
     - passes (R09)
   * - F4
     - Writes must store corrected data, but correction ended after the
       planned SRAM stage. A later write stage met the next read at the
       single port (bursts two cycles apart), and moving both pushed
       trace_valid past cycle 10.
     - high
     - One SRAM stage for reads and writes at the edge ending cycle 2, wd_in
       straight from the correction, read data registered in cycle 3,
       compare in 4 and 5, queue and output in 6 and 7.
     - tb: test=shadow (write with a single-bit error, read of the entry two
       cycles later), tb: test=missing (full-rate mismatch with a missing
       retire in the same cycle)
     - passes (R09)
   * - F5
     - A core reset returns the mode-register shadow to its reset codes and
       every bank to closed, so predictions stay wrong until an MRW that a
       running system never sends. An ACT lost in a CA reset leaves the old
       row open, and a later WR updates the old row's shadow entry.
     - high
     - After a core or CA reset every bank is UNKNOWN, with no shadow access
       until its next ACT. The mode-register shadow is loadable over APB.
     - tb: test=resets (ACT to a new row inside the reset, then writes and
       reads)
     - passes (R09)
   * - F6
     - The core drops the lane enables just as the bus leaves power-down. The
       dropped enable reaches the CA gate after the one-cycle exit pulse, so
       the gate closes over the first command at minimum tXP. An exit during
       the drain wait is lost too.
     - high
     - The CA lane owns its gate and follows power-down as a level. The core
       closes its own and the DQ gates only while the level is set, and
       reopens them whenever it changes, drain wait included. Both DQ read
       sides are flushed when the core gate reopens, so words written after
       the core clock stopped cannot misalign the lanes after a long
       power-down.
     - tb: test=powerdown (exit swept over ten core cycles either side of the
       enable drop, once with trace_ready low, first command at tXP; step
       exit_skew with the DQ lanes one CK apart after 100 to 400 ns of
       power-down)
     - passes (R09)
   * - F7
     - A faulty controller with a RD in every CA word makes about 1.4 records
       a core cycle against one leaving, so a mismatch record queued behind
       command records leaves after cycle 10.
     - high
     - Burst records have their own queue with priority at the output.
       Command records have a second queue and are merged into a count when
       it is nearly full.
     - tb: test=faulty_stream, tb: test=backpressure, RTL check
       record_within_latency in every run
     - passes (R09). The RTL check counts 8 core cycles at most from the pop
       of a burst's last pair to its record's transfer, and fails with one
       register stage more (sign-off fault). The bench also bounds the
       record at 14 core cycles plus one lane cycle from the capture of the
       burst's last word
   * - F8
     - A toggle handshake between APB and the core falls out of step when one
       side is reset alone. After an odd number of accesses the other side
       sees a change and performs an access that was never requested.
     - medium
     - Four-phase handshake idle at 0 on both sides. Each receiver is cleared
       by the other domain's reset through a synchronizer, and accesses end
       with pslverr while the core is in reset.
     - tb: test=apb_resets (APB write at each cycle from -3 to +3 around each
       reset edge, after odd and even access counts)
     - passes (R09)
   * - F9
     - In shift one clock drives all five trees, so the crossings become
       same-clock paths and fail hold at FF by 20 to 85 ps. Exceptions
       written per clock pair match nothing in that mode.
     - medium
     - Crossing exceptions are written on the crossing's pins and hold in
       both modes. Chains stay within one domain and no synchronizer stage
       is on a chain.
     - sign-off timing, mode shift, FF, and sign-off crossings
     - passes (R09): shift hold at FF +12.7 ps, no endpoint on a
       synchronizer or FIFO read register, crossings 12 of 12. Every shift
       hold exception is proved on the routed netlist by an own script
   * - F10
     - Meeting the SRAMs' 50 ps hold by clocking them early takes 25 ps at FF
       and 35 to 43 ps at SS, half the 80 ps skew budget, on the sinks
       farthest from the root.
     - medium
     - SRAM clock pins are balanced with the flops. Hold is met by the long
       wd_in paths and by delay cells on the address, enable and
       write-enable pins.
     - own script: clock report (skew at SS over every sink, SRAM pins
       included), and sign-off timing, mode func, FF
     - passes (R09): core skew 23.0 ps at SS over 9,816 flops and 8 SRAM pins
       (SRAM pins 290 to 302 ps against a mean of 297 ps), hold at FF met
       with +10.7 ps
   * - F11
     - A lane reset while its root gate is closed sees no clock edge. The
       synchronous reset leaves the FIFO write pointer as it was while the
       core side clears, and words never sent are read at wake-up.
     - high
     - Every root gate is held open while its own domain or the core is in
       reset, and every enable resets to open.
     - tb: test=resets (each lane reset and core_rst_n pulsed with the gates
       closed, then exit and traffic)
     - passes (R09)
   * - F12
     - With the lane inputs constrained from the mean register arrival, the
       flow sees no hold need and pads nothing. The PHY's window is at the
       pin, so hold fails by about 120 ps at SS.
     - medium
     - The limits hold the lane inputs against the pin, and the constraints
       time them from the lane clock at its pin.
     - sign-off timing, mode func, SS and FF, and own script: lane data sheet
     - passes (R09): lane hold margins at the pins 28.9 ps or more at SS and
       FF (lane data sheet)
   * - R1
     - A write that the block does not capture still changes the memory. A
       WR16 with no entry (table full, bus conflict, closed bank, stale
       offset, unknown row), one retired as missing, one with an
       uncorrectable codeword or in a mode that cannot be checked, or one
       lost to a lane or CA reset leaves the older shadow data valid, and the
       next read of that address gives a false mismatch.
     - high
     - A write with no entry, or to an unknown row, flushes the shadow. A
       missing write, an uncorrectable write and a write in an unchecked
       mode clear their valid bit at the SRAM stage. A CA or DQ lane reset
       flushes.
     - tb: test=shadow, tb: test=missing, tb: test=resets
     - passes (R09)
   * - R2
     - The core stops its clock once the table and queues are empty, while a
       record still waits in the output register with trace_valid high. The
       trace buffer, on the free-running core_clk, sees a transfer on every
       edge once it raises trace_ready, and the stopped output register
       keeps offering the same record.
     - high
     - The core also waits for empty output and skid registers and
       trace_valid low before it stops its clock.
     - tb: test=powerdown (entry with trace_ready low and a record waiting),
       tb: test=backpressure
     - passes (R09)
   * - R3
     - The APB request synchronizer stood on the gated core branch. An access
       during power-down never reached the core, and apb_pready stayed low
       until the bus left power-down.
     - medium
     - The request synchronizer is on the ungated branch, and a pending
       request opens the core gate.
     - tb: test=powerdown (APB reads and writes with the gates closed)
     - passes (R09)
   * - R4
     - A CA reset restarts the CA word index while both DQ indices run on.
       The offsets set before then point at the wrong words, so good bursts
       are reported missing and idle words are checked as data.
     - high
     - A CA reset marks both DQ offsets stale until software writes them.
     - tb: test=resets
     - passes (R09)
   * - R5
     - A reset entering another running domain was synchronized only on its
       release. Its assertion reaches synchronously reset logic at any point
       in the receiving cycle, so some flops take it one edge and some the
       next, and a pointer or the table can end half cleared.
     - medium
     - Each reset entering another domain passes a dcc_sync on the receiving
       clock, on assertion and release alike.
     - sign-off crossings, and tb: test=resets
     - passes (R09) in simulation; the metastability of an asynchronous
       assertion cannot be shown in a zero-delay simulation and rests on the
       synchronizer structure, which sign-off's crossings check holds
   * - R6
     - The DQ lanes are mesochronous, so the last words of one burst can
       leave their FIFOs in different core cycles. With cycle 0 counted from
       one lane, the pipeline started before the other lane's second word
       had arrived, built the burst with a word from the wrong cycle, and
       timed the record latency from the earlier lane.
     - high
     - The assembler pops both lanes together as aligned pairs, and cycle 0
       is counted from the later lane's last word.
     - tb: test=random (lane clock phases swept), tb: test=faulty_stream
     - passes (R09)
   * - V1
     - The hand-off SPEF came from the layout tool's extraction, which holds
       8.5% more total capacitance than sign-off's extraction of the same
       layout. An integrator times the block with that SPEF, so the top sees
       slower nets than sign-off timed.
     - medium
     - The tool counts the cells' pin shapes and the SRAMs' obstructions as
       metal under every wire, and no setting turns that off. From release
       1.1 the SPEF is written by the extractor that sign-off runs, and its
       total is held to sign-off's within 2% (tools notes, Extraction).
     - make handoff (scripts/compare_spef.py against sign-off's SS SPEF)
     - passes (R11), 0.00%

V1 is a finding on the release 1.0 views, settled in release 1.1.

The design review also estimated core_clk insertion at 260 to 330 ps against
the 350 ps limit. This is not a fault. The first clock tree
build measures it (own script: clock report).
