.. ============================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ============================================================

==========================
Doldrums-EC design review
==========================

1. Method
=========

The plan was given, with the customer's requirements alone, to reviewers who had no part in it. Each worked
concrete cases through the plan step by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards) and reported only faults that a
failing case shows. A second reading of the plan and the requirements later added the cases S1 to S4. Nothing was
run for these readings. The plan was then fixed. The first routing of the top added case S5.

2. Findings
===========

Each finding is listed below with its severity, the fix, and the test or run that covers it. A test or run that
does not exist yet is marked "planned".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle gap in a slice's input puts the write of beat k and the read of beat k+1 on one single-port bank
       in the same cycle, so an accumulate is lost and parity is silently wrong.
     - high
     - 512-bit beats enter the datapath only on even cycles of a free-running phase bit, so every gap is even and
       banks read on one phase and write on the other.
     - bench run ``gaps``; bank pipeline in the table-pipeline model
   * - R2
     - Four-entry slice queues against a credit loop of 9 to 12 cycles give at most 4/10 beat a cycle, 85 to 103 B
       a cycle of ingest against 120.
     - high
     - Queue depth at least half the round trip plus one, eight entries, checked against the placed stations.
     - bench figure ``ingest_bytes_per_cycle``; queue depth against the placed round trip (planned)
   * - R3
     - A partial write sends the read of old D3 and the write of new D3 to one target, which orders no commands, so
       the read can return the new data and the parity keeps c*D3.
     - high
     - New data waits until the old data of every strip in the mask is in, signalled by ``wr_release``.
     - read-before-write property in the message model; bench run ``reorder``
   * - R4
     - Read requests placed ahead of the data capsules push the first data beat of a half-stripe partial write to
       21 cycles against 14.
     - medium
     - ``wr_ready`` closes after every header and stays closed after a partial-write header until release, and the
       latency counts from acceptance.
     - bench figure ``data_latency_cycles`` over full and partial writes
   * - R5
     - The single-port hazard table is read at t and written at t+2, so a completion read at t+2 collides with the
       write-back, and an entry is lost or cleared early.
     - medium
     - Table events start only on even cycles, read at t and written at t+3, with a bypass over that window.
     - table-pipeline model; bench run ``reorder`` (headers and completions a few cycles apart)
   * - R6
     - The table SRAM is not cleared by reset, so a stale valid bit makes the first header after reset wait forever,
       and the four-state simulation shows an unknown credit.
     - high
     - Valid bits in flip-flops with reset; the SRAM holds only tag and counts.
     - bench access in the first cycle after each reset; four-state reset check
   * - R7
     - Read data and completions of a write in flight before a core reset land in the slot and entry of a new write
       after it.
     - high
     - Returns are matched by tag and stripe against a live entry and dropped otherwise. The plan's epoch bit is
       replaced by the ``CTRL.ENABLE`` fence (S3).
     - bench runs ``core_reset`` and ``mixed``
   * - R8
     - A 185 x 225 um slice with 4 x 4 banks leaves a 37.8 um band for 1,720 ports and a 42 um tall table.
     - high
     - Logic column along the spine-facing edge, ports over at least 100 um of it, outline derived from the bank
       field.
     - slice floorplan and global route (slice 222.1 x 256.5 um, no overflow); own floorplan check
   * - R9
     - The 520 to 640 ps window equals the 120 ps skew budget, and a tree centred at 550 ps with 5% derates leaves
       sinks below 520 ps.
     - high
     - Mean 580 ps, spread at most 60 ps over both levels, top padding set from the slice's measured insertion.
     - own flat-timing script (planned)
   * - R10
     - A ground shared with the core adds up to 2% of ground rise to the PLL's own 2% drop.
     - medium
     - Separate ``VSS_PLL`` from the PLL's bump cell; own script holds drop plus rise to 2%.
     - IR-drop run with the PLL supply script (planned)
   * - R11
     - Headers and completions on the return port cap ingest at 122.7 B a cycle, 2% over 120.
     - medium
     - Completions batched up to eight a beat; the ceiling is derived; the ingest window starts after the first
       read-back.
     - bench figure ``ingest_bytes_per_cycle``; derivation in the reference model document
   * - R12
     - The SRAMs' 50 ps hold at FF needs about one hold buffer an input pin, some 4,300 cells a slice.
     - medium
     - Counted in the estimate and in the bank channels.
     - slice runs 1 to 16: hold buffers 19,033 at first, about 8,900 in the routed slice (runs table)
   * - S1
     - A write strip stalled by a held beat for another destination blocks the return queue, and the shared ports
       deadlock when the held beat waits for that return data.
     - high
     - The source keeps a queue for each destination and must replace a refused beat with one for a ready
       destination (interface specification, section 2.1).
     - bench source model; bench run ``gaps``
   * - S2
     - One outstanding partial write a slice cannot sustain the read-back rate when read latency exceeds about 512
       cycles (94 B a cycle at 1,000 cycles).
     - high
     - Open. The bench's target latency is stated, and the ingest ceiling against read latency is derived.
     - bench figure at the stated latency; listed in the open items
   * - S3
     - A core reset clears the hazard table while old data capsules are still in the network, so a new write to the
       same strip can be overtaken by the old capsule. An epoch bit repeats after two resets.
     - high
     - ``CTRL.ENABLE`` is 0 after reset, stripe writes are dropped until software has seen the transport drain.
     - bench runs ``core_reset`` and ``config`` (writes dropped while ``ENABLE`` is 0)
   * - S4
     - After a mid-packet core reset, payload is decoded as a header, and a capsule is cut without ``last``.
     - high
     - ``first`` flags on the write, return and capsule ports; beats are discarded until a ``first`` after reset; a
       new ``first`` aborts an unfinished packet.
     - bench runs ``core_reset`` and ``ref_reset``
   * - S5
     - The plan puts the slice ports on M4 and M6. In a copy mirrored about x (``MX``, ``R180``) a pin at height y
       lands at the die height less y; M4 pins then need the die height at 0.024 um modulo 0.048 um and M6 pins at
       0.032 um modulo 0.064 um, which no height meets, and every layer allows wires only on its tracks. The first
       routed top left 10,234 router markers at the north slices' M6 pins, 8 nm off track.
     - high
     - All slice ports on M4, every 96 nm (165 um of edge); the top's floorplan stops on a die height that puts the
       mirrored M4 pins off track.
     - top run T5 (runs table); the floorplan check of pin layers
   * - S6
     - A slice that grants whole strips keeps one queue closed for as long as a strip of the other lasts. Slices 0
       and 3 run full-stripe writes and slice 2 alternates new data with old parity. Slice 2 takes a write strip,
       which the write port, shared by three slices, feeds at about one beat in three cycles, so the strip lasts
       some 192 cycles. Its return queue fills with old parity in 16 cycles and ``rt_ready[2]`` closes, and with no
       other slice waiting for read-back the return port idles for the rest of the strip. In the bench's workload, over the 4,000 cycles of the ingest window, the
       return port idled this way for 386 cycles and the write port for 454, each with a beat waiting for a slice
       that was busy with the other queue's strip.
     - high
     - The write and the return strip share the datapath beat by beat. A strip joins one of the same slot only if
       neither is a first contribution, and a beat is held back when the previous beat used the same slot and
       index (specification, section 3.1).
     - bench figure ``ingest_bytes_per_cycle``; bench runs check every parity capsule; bank pipeline model with the
       runs ``bank_join_first`` and ``bank_no_word_guard``

3. Review of the write abort flag
=================================

The slice pin ``wr_abort`` (specification, section 3.4) changes the protocol between the spine and a slice, so the
change was given, with the requirements and the changed specification, to a reviewer who had no part in it. The
reviewer worked cases through the RTL and showed each fault below in a slice-level simulation. Each stands as a case
of ``make review-cases`` (verification document, section 2.3), which runs in the checks of a landing. Every fault is
fixed, and its case passes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - A1
     - A partial write is cut one beat short, so it is now aborted. Its old-parity ``READ_DATA`` header reaches the
       head of the return queue in the cycle that its slot completes. The match is registered, so the read is taken
       one cycle later into the freed slot, and its beats mark the old parity of the next write on that slot as in.
       That write's parity then leaves without its old parity. The window is one cycle.
     - high
     - Read data is taken only into a slot that is collecting and not aborted, checked again where the registered
       match is acted on. Other read data goes to the hazard table and is discarded.
     - review case ``stale``, passes
   * - A2
     - An aborted write clears its table entry at once while its ``WRITE_DATA`` capsule is still at the targets.
       The target's completion of that capsule counts against a retried write on the same stripe and tag, whose
       entry then clears while its parity is out, and a third write to the same index runs early. The bench's
       targets complete no capsule of a cut write, which hides this.
     - high
     - The abort reduces the entry's count by the capsules never sent, less the old parity still due, and flags the
       entry. Read data that no slot takes counts against a flagged entry. The interface specification states that
       targets complete a cut capsule.
     - review case ``retry``, passes
   * - A3
     - The flag is read where parity ends, not in the capsule builder's pass-through, so a write cut one beat short
       leaves as a complete 64-beat ``WRITE_DATA`` capsule whose last beat is the aborting header.
     - medium
     - Beat 62 of a pass-through strip leaves once the beat behind it is in the slice's input flop or staging.
       If that beat is a closing beat, beat 62 carries last and the closing beat is taken without being sent. A
       source that streams the strip loses no cycle, but a pause of the source between the last two beats of a
       strip moves onto beat 62. The strip's last beat leaves no later than before.
     - review cases ``cut`` and ``cut63``, pass
   * - A4
     - A write that waits on the hazard table with 9 or 10 queued beats (eight entries and two staging registers)
       takes the last credit with its closing beat; it is then sent as a write of 10 or 11 beats instead of being
       discarded as section 3.4 says.
     - low
     - A closing beat that enters the write queue while its write waits discards the write, as a new header does,
       at every depth. With ten queued beats the write holds every credit, so its closing beat stays in the spine
       until the write runs, and the specification, section 3.4, states that such a write is taken and cut.
     - review cases ``waiting`` and ``waiting_abort``, bench run ``wait_abort``, pass
   * - A5
     - A one-beat ``FULL_WRITE`` packet (header with ``wr_last``) is forwarded and given a slot; the next write's
       data then leaves under its header and the slots stay busy for good. This predates the flag.
     - medium
     - The spine drops a write header that carries ``wr_last`` and counts it in ``DROPS``. The slice also ignores
       such a header and returns its credit.
     - review case ``onebeat`` (slice only), passes

4. Review of the return abort flag
==================================

The slice pin ``rt_abort`` (specification, section 3.4) and the outcome of a cut ``READ_DATA`` packet change the
protocol between the spine and a slice again, so the change was given, with the requirements and the changed
documents, to a reviewer who had no part in it. The reviewer worked cases through the RTL and showed each fault
below in a slice-level simulation. B3 was found by reasoning while B1 was fixed, and shown the same way. Every fault is
fixed, and its review cases pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - B1
     - A released partial write has taken 20 beats of its old parity when its new data is cut. The old-parity
       packet then ends cut. The aborted entry's count was taken when its clear started and read the strip in
       progress as arrived, so the entry cleared on the cut capsule's completion, and a write on the same index ran
       before the old parity was sent again.
     - medium
     - The clear of an aborted write waits while a read strip of its slot is arriving, so the count reads the
       strip as arrived only when it ended whole.
     - review case ``cut_after_abort``, passes
   * - B2
     - A cut old-parity strip aborts its write at once while a waiting header, discarded by its closing beat in the
       same cycle, ends as an aborted one-beat write two cycles later. Both aborts used one set of registers for
       the table's clear event, so the first write's entry never cleared, and the slice's write port stalled for
       good behind a write on its index.
     - high
     - Each parity slot keeps its own pending clear event, read from the slot's registers when it starts.
     - review case ``cut_meets_abort``, passes
   * - B3
     - Read data that no slot takes counts against an aborted entry when its header is looked up. If that packet
       then ends cut and is sent again, both count, so the entry can clear one read early and a later write on its
       index can run before the read is back.
     - medium
     - Read data that no slot takes passes the datapath as a strip of no rows, and its table event starts only once
       the strip has ended. A whole packet counts one against an aborted write's entry, and a cut one counts
       nothing.
     - review cases ``b3_recount`` and ``b3_resend``, pass

5. Review of the capsule channels
=================================

The two capsule channels of a slice and the four channels of each capsule stream (interface specification,
section 2.2) change the architecture, so the change was given, with the requirements and the changed
specifications, to a reviewer who had no part in it. The reviewer worked cases through the plan, and through the
RTL in a slice-level simulation where cycles mattered. The budgets of the specification, section 9, were
recomputed and hold: 780 capsule beats a write for each slice, a write every 2,052 port cycles, 76% of a stream,
and 63.9 B a cycle at the port. The findings and their fixes are below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - C1
     - A source pauses before beat 60 of a strip and then sends the rest of the strip and the next one back to
       back. The next strip's capsule header takes the output cycle of its first beat, so beats 0 to 9 of that
       strip leave 5 cycles after entering the slice, and 15 cycles after the write port.
     - high
     - Write-port ready rule 1 also closes a destination for one cycle after a beat 63 that does not end its
       packet, and the slice sends the next header in that gap.
     - bench run ``paced``
   * - C2
     - A partial write's header arrives while an 8+4 write drains its parity. Its five read requests alternate with
       65-beat parity capsules on channel 1 and leave 75 cycles apart, so its release comes about 300 cycles later
       than it could.
     - medium
     - A waiting read request goes ahead of a parity capsule on channel 1. A write asks at most twelve one-beat
       requests, so a drain waits twelve cycles at most.
     - slice testbench run ``request_first``
   * - C3
     - A core reset cuts a capsule on a channel other than channel 0 of stream 0. The transport discards the
       fragment only when the channel's next capsule starts, which needs a stripe write and so ``CTRL.ENABLE``,
       while software may set ``ENABLE`` only once the transport has finished every earlier command.
     - medium
     - The interface specification, section 7, adds to the condition for setting ``ENABLE`` that the transport has
       discarded the unfinished capsule of every channel of both streams.
     - a rule for software, which no test covers
   * - C4
     - A write that waits on the hazard table is aborted after its header. The interface specification, section
       2.1, said it sends a capsule of one beat, while the specification, section 3.4, discards it.
     - low
     - Section 2.1 states that a write still waiting on the table sends no capsule, and one waiting only for a
       free slot sends none or is taken and cut.
     - review cases ``waiting`` and ``waiting_abort``, pass
   * - C5
     - The closing beat of a cut strip is built from the aborting header, so its undefined content is the raw
       header of the host's next packet, and it now reaches the target in every cut capsule.
     - low
     - None. The content is undefined by the interface specification, it holds only bits of the same host's own
       packet, and an aborted write leaves its stripe undefined, so the host must write the stripe again.
     - none
   * - C6
     - Both slices of a stream drain parity. The merge alternates them, so a data beat of slice 0 can wait about
       30 cycles behind its own slice's parity beats already in the spine's buffer.
     - low
     - None needed, since this is contention, which the 14-cycle rule excludes. The specification, section 3.4,
       says so, instead of saying that new data keeps its latency while parity drains.
     - bench workload latency figure, taken on an idle engine
   * - C7
     - The integration notes and the verification document still described one capsule at a time and a 63-beat
       cut capsule, and the testbench model took a one-bit channel.
     - low
     - Both documents and the testbench follow the four channels.
     - every bench run
