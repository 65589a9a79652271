.. ============================================================
.. verification.rst   What is checked, by what, and the results
.. ============================================================

===============================
Doldrums-EC verification
===============================

1. Top-level testbench
======================

The self-checking testbench ``ec_top_tb`` drives ``ec_top`` through its ports only and compares every capsule beat
and every configuration response with its own model of the interface specification. Its front end keeps one queue
for each destination, and its target model answers read requests and write capsules after a fixed latency of 64
cycles and may execute a write before an earlier read. The readings that the testbench takes where the
specification is silent are listed in ``tb/ASSUMPTIONS.txt``. Its runs are listed below with their results on the
RTL of this commit, run by ``make bench-runs`` in the four-state simulator. The runs first found three faults that
are now fixed: garbage capsules after a reference reset (the reset synchronizer released too early), a deadlock
when configuration packets filled their queue behind an open capsule, and read requests overtaken by data
capsules under capsule back-pressure.

================================== ===================================================================== =========
Run                                Content                                                               Result
================================== ===================================================================== =========
``+test=workload``                 latency on an idle engine, write and ingest figures on a short window pass
                                   with each source
``+test=core_reset``               core reset alone in traffic, first access after it, minimum length    pass
``+test=ref_reset``                reference reset alone, then both together, at minimum length          pass
``+test=gaps``                     one-cycle gaps at every destination (R1)                              pass
``+test=reorder``                  targets that write before an earlier read (R3), old parity sent while pass
                                   the new data of its write streams, whose beats must keep moving
``+test=config``                   configuration during traffic, profile commit racing a header          pass
``+test=backpressure``             capsule back-pressure, hazards on one stripe and one table index       pass
``+test=mixed``                    mixed traffic, a core reset with reads outstanding (R7)               pass
``+test=test_mode``                core clock from ``test_clk``, configuration read                      pass
``+test=cut +seed=11``             write and return packets cut by the next header, one write of each    pass
                                   slice cut in its last strip, a waiting header cut after one to seven
                                   beats, a return header on a destination's last credit, rt_ready after
                                   eight beats, no parity of a cut write, and after writes cut while old
                                   parity is out a write on the freed slot, a retry under the same tag
                                   and a write to the same table index (section 2.3), aborts in both
                                   parity slots of every slice while old parity arrives, READ_DATA cut
                                   by a completion and sent again whole on every slice, and old parity
                                   cut so in slot 1, each parity row on every slice, with a copy of a ro
                                   that arrived before the cut
``+test=table_full +seed=12``      all 256 table entries of one slice live, SLICE_STATUS saturated, then pass
                                   a live entry in every row of valid bits of each slice, with READ_DATA
                                   that names one of them and is dropped
``+test=cut_short +seed=13``       eight one-beat writes, each dropped, then writes cut one beat before  pass
                                   their final beat (section 2.2), writes cut after 63 beats while both
                                   capsule streams are slow, and writes that the front end ends inside
                                   their final strip
``+test=abort_hit +seed=14``       a header for the same stripe right behind an aborted header, after 0, pass
                                   1 and 2 data beats, under a new tag and under the aborted write's
                                   tag with a third write behind the retry
``+test=read_cut +seed=15``        ``READ_DATA`` of a partial write cut after 1 to 63 beats by a         pass
                                   completion, the strip sent again whole and then once more
``+test=wait_abort +seed=16``      a write waiting on the hazard table aborted after 0 to 9 beats by a   pass
                                   configuration read or by a dropped header
``+test=cut_capsule +seed=17``     writes aborted after 63 beats in a first and in a last strip, right   pass
                                   after the header, on a strip boundary and inside a strip
``+test=line_rate +seed=18``       sustained 8+4 full-stripe writes to all four destinations, three      pass
                                   windows with each source, any window below 62 B a cycle a failure
``+test=ingest +seed=21``          sustained ingest on the reference model document's mix, four windows  pass
                                   with each source, the lowest printed
``+test=paced +seed=19``           destination 0 alone, data beats one every four or two cycles or at    pass
                                   the port's rate, with and without a pause before beat 63, every data
                                   beat within 14 cycles
``+test=recount +seed=20``         old parity of an aborted write, a copy cut after 0, 20 or 63 beats or pass
                                   by the whole copy, and a later write to the stripe behind it
``+test=unmatched_read +seed=22``  a ``READ_DATA`` that no write takes, left open after 21, 44 or 63     pass
                                   beats, then a one-strip 8+4 write 0 to 12 cycles after its header, on
                                   every slice after two or three whole writes; every capsule of the
                                   write leaves, and its completion aborts the open packet
================================== ===================================================================== =========

The last nine runs are in the testbench's run list (``tb/runs.txt``) but not in the sign-off command's, which
takes at most twelve. The four before ``line_rate`` and ``cut_short`` failed on the RTL before the changes that the
Doldrums-EC specification lists for them (section 5.1), each on the outcome that the Doldrums-EC interface
specification (sections 2.1 and 5.4) and the Doldrums-EC specification (section 3.4) require. On the RTL of this
commit all five pass in the four-state simulator. The first failing checks were these:

=============== ===============================================================================================
Run             First failing check before the change
=============== ===============================================================================================
``abort_hit``   the retry sends ``WRITE_DATA`` before the completion of the aborted write's cut capsule is back,
                and at rest ``WRITES_DONE`` reads one short, ``RETURN_DROPS`` one high and ``SLICE_STATUS`` 0x100
``read_cut``    ``wr_ready`` rises before the cut strip has been sent again whole, and ``WRITE_DATA`` follows
``wait_abort``  the aborted write sends ``WRITE_DATA`` once the entry in its way clears, at every depth
``cut_capsule`` a write aborted after 63 beats of a strip sends a 64-beat ``WRITE_DATA`` capsule
``cut_short``   as ``cut_capsule``, for the writes cut one beat before their final beat
=============== ===============================================================================================

The capsule-channel change (Doldrums-EC specification, section 5.1) made a strip cut after 63 beats leave 64 data
beats again, the last of undefined content, so the last two rows describe the rule of the RTL before it.
``line_rate`` and ``paced`` failed on the RTL before that change, and ``recount`` on the RTL before the
sequencer's mend of fault B3. All three pass on the RTL of this commit. Their first failing checks are below.

=============== ===============================================================================================
Run             First failing check
=============== ===============================================================================================
``line_rate``   before the change, every window: 51.46 to 57.34 B a cycle with the source serving in turn and
                61.40 to 61.61 at random (``full-stripe writes, ready destinations in turn, seed 18500: 55.57
                B/cycle, below 62``)
``paced``       before the change, beat 62 of every strip was first offered 14 + P cycles after it transferred
                at a pace of two cycles and a pause of P, and 16 + P at a pace of four (``slice 0 tag 00000001
                data strip 0 beat 62 first offered 16 cycles after it transferred, bound 14``)
``recount``     before the mend, in every variant, the later write's ``WRITE_DATA`` is offered 15 cycles after its
                header and about 280 cycles before row 2 returns (``slice 0 tag 00000004 sent a capsule before
                the completions and read data of the cut write (tag 00000002) to its table entry were back (1
                still due)``)
=============== ===============================================================================================

The testbench's model takes these outcomes for an aborted write. Strips that arrived whole leave as whole
``WRITE_DATA`` capsules, and the cut strip leaves with the beats that arrived and one closing beat of undefined
content, which carries last. A cut right after the header or on a strip boundary leaves one beat of the next
strip, and a cut after 63 beats leaves 64. A packet that the front end ends early has no closing beat, so its
last capsule may also end on its last data beat. A write still waiting on the hazard table sends nothing. A
``READ_DATA`` packet cut by a return header is not an arrived strip, so the write port stays closed until the
strip arrives whole. The write's data then leaves as ``WRITE_DATA``, no ``WRITE_PARITY`` follows, and the write
ends as an aborted write. A cut copy of read data for an aborted write does not count either, so its entry waits
for the strip whole.

A run ends in ``BENCH PASS`` or ``BENCH FAIL`` as its last printed verdict. A failed run then stops in
``$fatal``, so the simulator exits with status 1, and a passing run ends in ``$finish`` with status 0. Before
this, every run exited with 0 and only the printed line told a failure. The sign-off command still names a
failed run by its ``BENCH FAIL`` line.

The two runs added for coverage were seen to fail on copies of the RTL with one fault each, run in the four-state
simulator: ``table_full`` with the live count taken without its saturation (``SLICE_STATUS`` read 0 with 256
entries live), ``cut`` without the clear of an aborted write's table entry (``SLICE_STATUS`` read 0x100 once the
engine was idle), and ``cut`` without the closing last bit of a cut return packet (``RETURN_DROPS`` one short).

The throughput figures are taken on two loads. The write load is 8+4 ``FULL_WRITE`` packets queued to all four
destinations without a break, targets that complete each capsule 16 cycles after its last beat and both capsule
streams always ready, and its windows start 3,000 cycles after the first data beat. The ingest load is the
workload of the reference model document, two half-stripe partial writes with four parity rows and one 8+4
write, write i to slice i mod 4, kept queued without a break, every read answered after 64 cycles and completions
coalesced for each write, and its windows start 5,000 cycles after the load's first transfer. Each window has a
source that serves the ready destinations in turn, as section 2.1 of the interface specification allows, or one
that picks at random among them, and a seed of its own, derived from the run's seed. The engine drains between
windows.

The ``line_rate`` run takes three windows of 60,000 cycles of the write load with each source and the ``ingest``
run four windows of 80,000 cycles of the ingest load with each source. Both run on RTL, in about 410,000 and
720,000 cycles. The sign-off command repeats its runs on gate-level netlists, where the routed slice runs at about
12 s a microsecond and a run of 240,000 cycles gave no verdict within the check's time, so the workload run takes
one short window of each load with each source, 10,000 cycles of writes and 16,000 of ingest, about 102,000
cycles in all. Its ``FIGURE`` lines give the lower window of each load, which the goal check judges, and the
latency on an idle engine. The workload run fails on a latency beyond its target and leaves both throughput
figures to the goal check, so that it stays a functional check, which coverage and mutants need to pass, while a
figure is short.

The ``line_rate`` run fails on any window below 62 B a cycle, the specification's write target (Doldrums-EC
specification, section 9). The ``paced`` run sends two-strip full-stripe writes to destination 0 alone on an idle
engine, with data beats one every four or every two cycles, each pace plain and with a pause of 1, 2, 3, 5, 10 or
50 cycles before beat 63 of both strips. Every data beat must be first offered within 14 cycles of its transfer
(Doldrums-EC interface specification, section 8). The same writes are also sent at the port's full rate, where
a pause lets credits gather, so that beat 63 and the next strip follow back to back as far as the ready rules
allow. Ready rule 1 keeps the first beat of strip 1 a cycle behind beat 63, so it is not held behind its
capsule's header (design review, case C1).

The ``recount`` run aborts a partial write to slice 0 (tag 0x0002, stripe 0xD8F616B4, ``dmask`` 0x01, ``pmask``
0x6) by a configuration read after 16 beats of its new data, while the targets hold both old-parity strips. Once
the completion of its cut capsule is back, a copy of row 1 (strip 9) is cut, in five variants: right after its
header by a one-beat ``COMPLETION`` that matches no write, after 20 and after 63 beats in the same way, right
after its header by the header of the whole copy, and as the first with the later write queued before the cut.
The whole copy follows, then a ``FULL_WRITE`` to the stripe (tag 0x0004, ``dmask`` 0x01, ``pmask`` 0x1), and row 2
(strip 10) returns 300 cycles later. The cut copy is not an arrived strip (interface specification, section 2.1),
so the aborted write's entry waits for row 2, and the later write must offer no capsule before it returns.

The figures on the RTL of this commit are below. The workload run's figures are those of the sign-off command's
run in Verilator and of ``make bench-runs`` in the four-state simulator, whose random draws differ, so the same
windows carry other loads. The sustained windows are those of the ``line_rate`` and ``ingest`` runs in the
four-state simulator, and for ingest also those of ``make ingest-seeds``, which repeats the ``ingest`` run on seeds
22 to 141 outside the landing checks (about two hours). ``make ingest-lowest`` prints the lowest of its windows.
Its figures were taken on the RTL of commit ``d427a01``, whose sequencer differs from the present one only in the
read data of aborted writes, which the ingest load never sends, and seed 21 gives the same eight windows on both.
A source that serves in turn starts a window in one of at most 192 ways (first write, first destination and
start delay), and its 484 windows reached 75 distinct figures, so a lower window than the lowest listed may
exist among the starts not drawn.

==================================== ============ ==================== ==================== =====================
Figure                               Target       Workload, Verilator  Workload, four-state Sustained windows
==================================== ============ ==================== ==================== =====================
``data_latency_cycles``              at most 14   14                   14                   14 (``paced``)
``write_turn_bytes_per_cycle``       --           63.87                63.87                63.88
``write_random_bytes_per_cycle``     --           63.87                63.87                63.88
``write_bytes_per_cycle``            at least 62  63.87                63.87                63.88, met
``ingest_turn_bytes_per_cycle``      --           100.86               99.45                92.59 to 102.96
``ingest_random_bytes_per_cycle``    --           100.05               101.83               94.00 to 108.96
``ingest_bytes_per_cycle``           at least 120 100.05               99.45                92.59, not met
==================================== ============ ==================== ==================== =====================

Every write window gives 63.87 or 63.88 B a cycle, the port's rate less one header beat in 513, whatever the
source and seed. Before the capsule-channel change, windows with the source serving in turn gave 51.46 to 57.35 B
a cycle, depending on the destination served first and the cycle in which the load started. The ingest figure
on this RTL is 92.59 B a cycle, the lowest of 968 sustained windows over 121 seeds (92.59 to 102.96 with a source serving in turn, 94.00 to 108.96 with one picking at random).

1.1 Coverage
------------

The sign-off command's coverage check requires 90% of the RTL's lines and branches over all runs, at the top
level (``signoff run signoff/ec_top.toml --only coverage``) and at the slice level
(``signoff run signoff/ec_slice.toml --only coverage``, the same testbench with ``dut.u_slice_sw`` as the
instance under test). Both run in the landing checks. The figures below are the check's, on the RTL frozen at
commit ``7023acf`` with the testbench of this commit.

========= ========= ==========
Level     Lines     Branches
========= ========= ==========
top       99.93%    99.44%
slice     99.90%    99.19%
========= ========= ==========

The runs ``cut`` and ``table_full`` reached what no earlier run did: the abort paths of both input ports, the
header discard and queue discard of a slice whose waiting header is cut, the slice's own clear of an aborted
write's table entry, and the saturation of the live-entry count. At the top, one line and two branches are still
missed. The places below cannot be reached by a bench run.

=================================== ===========================================================================
Place                               Reason
=================================== ===========================================================================
``ec_slice.sv``, line 438           ``default`` arm of the slice register read. The spine sends a slice access
                                    only for offsets 0 to 2 (``ec_config.sv``, line 97), so the address register
                                    never holds another offset of the slice's own range.
``ec_stripe_seq.sv``, line 949      saturation of ``RETURN_DROPS`` at 2^32 - 1 drops, beyond any run's length.
``ec_station.sv``, lines 17 to 23   constant function, evaluated at elaboration.
=================================== ===========================================================================

The other missed branch is new at this commit and has not been analysed: the arm of ``ec_stripe_seq.sv``, line
875, in which a read-data header is taken in the same cycle as the previous read strip ends. The workload run
does not reach it either, as a copy of the testbench without the ingest verdict showed outside the repository.

1.2 Mutants
-----------

The sign-off command's mutants check runs the testbench on the top-level RTL with one mutant switched on at a
time. It draws 30 mutants over all modules, of which 26 must be caught, and 20 more in control logic, of which
14 must be caught. The results on the RTL frozen at commit ``7023acf`` are below, with the testbench before and
after the checks added to the ``cut`` run.

=================== ============= ============= =============
Group               Before        After         Required
=================== ============= ============= =============
all modules         24 of 30      28 of 30      26 of 30
control logic       15 of 20      16 of 20      14 of 20
=================== ============= ============= =============

The four mutants that the added checks catch are listed below. Each was seen to fail the ``cut`` run on the
mutated netlist, and each of these checks passes on the unmutated RTL.

=================================== ==========================================================================
Mutant                              Change, and the check that catches it
=================================== ==========================================================================
``ec_slice_ingress.sv``, line 222   The queue discard flag of slice 1 is never set. A waiting write is now
                                    also cut after four to seven beats, more than the two staging registers
                                    of each queue reader hold. The beats still queued were passed on as the
                                    first data of the next write, whose capsule then differed.
``ec_return.sv``, line 179          The closing header's destination follows the port register. A return
                                    header now takes the last of eight credits of a north slice, cutting the
                                    packet before it, with a beat for the next destination behind it. The
                                    header went to the other slice, so the ``RETURN_DROPS`` of both were one off.
``ec_station.sv``, line 34          The return-credit pulse of slice 3 is 1 in reset, so the spine holds one
                                    credit too many after every reset. In the same case ``rt_ready[3]``
                                    stayed 1 after eight beats into the empty queue of eight entries.
``ec_stripe_seq.sv``, line 797      The abort flag of slot 0 of slice 2 is never set, so a cut write drains
                                    its parity. A write cut by a header must now send no ``WRITE_PARITY``
                                    capsule, because parity leaves only once the last data beat has been
                                    accumulated (Doldrums-EC interface specification, section 5.1).
=================================== ==========================================================================

On the eleventh RTL the check passed with 28 of 30 over all modules and 14 of 20 in control logic. Three of
its six control-logic survivors are caught by checks added since to the ``table_full`` and ``cut_short`` runs,
listed below. Each mutant was put by hand into a copy of the RTL outside the repository, where the run failed
in the four-state simulator and in Verilator with the messages quoted, and every run passes on the unmutated
RTL. The check was then run again on the top with these checks (``signoff run signoff/ec_top.toml --only
lock,design,bench,coverage,mutants``). It no longer reports the mutants at lines 591 and 627. The one at line 732
of slice 3 survived that run, although a copy made by hand failed ``table_full``: the hand copy held row 10 at 1
for all 16 columns, while the check's mutant holds the decode term of one index alone. That index shows the
fault only when a write reaches it after an event in its column has set its valid bit, and ``table_full`` filled
every index of one slice that the simulator's random numbers chose. The run now fills every index of all four
slices and holds them live, and sends a completion that matches nothing to each column of every slice (the two
commits after ``eed9e26``). A copy with the term of index 165 of slice 3 held at 1 passes the earlier bench and
fails the new one (``WRITES_DONE`` 0xFF, not 0x100). The check then no longer reports the mutant at line 732:
28 of 30 mutants over all modules and 17 of 20 in control logic are killed (``signoff run signoff/ec_top.toml
--only lock,design,bench,coverage,mutants``), and the five survivors are those analysed below.

=================================== ==========================================================================
Mutant                              Change, and the check that catches it
=================================== ==========================================================================
``ec_stripe_seq.sv``, line 591      The read flag of a table event of slice 1 is held at 0, so read data that
                                    no slot takes counts against any live entry of its tag and stripe, not
                                    only against that of an aborted write. ``table_full`` now holds a write
                                    live in each of the 16 rows of valid bits of every slice and sends
                                    ``READ_DATA`` for a data and a parity strip of one of them, which must be
                                    dropped and counted (Doldrums-EC interface specification, section 5.3).
                                    ``RETURN_DROPS`` of slice 1 read 0, not 2, and the two packets cleared
                                    the entry (``SLICE_STATUS`` 0xF00, not 0x1000).
``ec_stripe_seq.sv``, line 732      Row 10 of the valid-bit decode of slice 3 is held at 1, so the valid bit
                                    in row 10 at the column of the last table event takes the set flag in
                                    every cycle, and a write to an index from 160 to 175 loses its entry in
                                    the cycle after it is set. Its completion is then dropped. In the same
                                    ``table_full`` case, which writes index 161 of slice 3, ``WRITES_DONE``
                                    read 15, not 16, ``RETURN_DROPS`` 3, not 2, and ``SLICE_STATUS`` 0x100
                                    once idle.
``ec_slice_ingress.sv``, line 627   The beat-count term of the short-strip flag of slice 1 is held at 0, so
                                    only ``wr_abort`` marks a write whose final strip ends early. The spine
                                    sets ``wr_abort`` only on its own closing beat, so the term acts on a
                                    write packet that the front end ends early by itself, which the
                                    Doldrums-EC specification, section 3.4, takes as aborted.
                                    ``cut_short`` now ends one write of each slice inside its final strip
                                    with no header behind it, and the testbench treats it as a cut write.
                                    Slice 1 sent both parity capsules of that write, which an aborted
                                    write never does (Doldrums-EC interface specification, section 2.1).
=================================== ==========================================================================

The other five survivors of the check on the eleventh RTL, both over all modules and three in control logic,
cannot change any output that the specifications define, for the reasons in the first five rows below. The one at
line 662 of slice 1 survives only because the check starts every register at 1. Each was put by hand into a copy
of the RTL outside the repository, and the 13 runs of the testbench's run list, with the checks above, passed on
it in the four-state simulator. The check's proof leaves them undecided, because it would have to relate a
register to the free-running beat phase, follow a parity bank through its SRAM, or follow the arbiter from reset.

The last three rows are the survivors of the slice's mutants check in its whole sign-off run on slice run 37 (with
``dut.u_slice_sw`` mutated), on the eleventh RTL, which passed its bars. Line 579 was drawn over all modules and
the other two in control logic. Line 579 is equivalent, and the other two change an output only after more writes
than a run can hold, or only in timing that the specification leaves open. Each was put by hand into a copy of
the RTL outside the repository, and the 13 runs of the testbench's run list passed on it in the four-state
simulator.

=================================== ==========================================================================
Survivor                            Change, and why no output shows it
=================================== ==========================================================================
``ec_slice_ingress.sv``, line 655   Output of ``write_rows[0]`` of slice 1 inverted (drawn over all
                                    modules). The register holds its value while a write strip runs, so
                                    it now toggles in every cycle of the strip. The datapath reads it only
                                    at beat decisions, which fall on odd cycles an even number of cycles
                                    after the strip's first beat. There the register holds the inverse of
                                    the value it loaded, and the inverted output gives the loaded value.
                                    Argued only.
``ec_slice_ingress.sv``, line 662   Row 3 added to every beat but the first of a read-data strip of slice 0
                                    (drawn over all modules). A data strip of a write whose ``pmask`` holds
                                    row 3 has it already. Old parity of another row has coefficient 0 in
                                    row 3, so the bank word is written back unchanged. Otherwise old data
                                    goes into row 3 of a slot whose write does not use that row, which is
                                    never drained, and the next write that uses the row overwrites it with
                                    its first contribution. The extra bank accesses follow the slot and
                                    index rule like all others (Doldrums-EC specification, section 3.1).
                                    Argued only.
``ec_slice_ingress.sv``, line 662   Rows of the return strip context of slice 1 never loaded (control logic),
                                    so every beat but the first of a read-data strip takes the value that the
                                    register started with. The check starts it at all ones, which adds each
                                    such beat to every row, the case of the row above for all four rows. From
                                    a start of zeros the ``mixed`` run failed on the parity of a partial write
                                    of slice 1 in both simulators, and from a random start in Verilator. The
                                    start is the sign-off command's own, so no run can catch this mutant
                                    there. Shown: the twelve sign-off runs passed on it in Verilator from all
                                    ones, and the 13 runs in the four-state simulator with the register
                                    started at all ones.
``ec_slice_ingress.sv``, line 672   Reset value of the arbiter's last source of slice 1 inverted (control
                                    logic), so the write strip would win the first decision after a reset
                                    at which both strips can go. No such decision comes before the first
                                    beat is picked, and that pick sets the flag in both designs. A partial
                                    write takes no new data before its old data is in, and a write ahead
                                    of it on the port has its first beat picked before the partial
                                    write's header arrives. Shown: a copy that asserts a pick since reset
                                    at every decision with both strips ready passed the 13 runs, over
                                    about 24,000 such decisions.
``ec_slice_ingress.sv``, line 594   The term that lets a return strip of slice 3 join a write strip of the
                                    same slot when neither is a first contribution is held at 0 (control
                                    logic). Such a return strip now waits for the write strip to end,
                                    against the sharing rule of the Doldrums-EC specification, section 3.1.
                                    Contributions are XORed, so their order does not change parity, and
                                    only the time at which old data and old parity are taken changes. No
                                    run checks that time. The workload run's ingest figure moved from
                                    98.83 to 98.82 B a cycle. Argued only.
``ec_slice_ingress.sv``, line 579   Condition of ``write_next_slot`` held at 0, so every write beat takes
                                    the sequencer's ``ws_slot`` in place of the strip context's
                                    ``write_slot``. The two are equal while a write strip is active.
                                    ``ws_slot`` follows the head of the write order, which moves one and
                                    two cycles after a strip ends and never while one runs, and a header
                                    taken meanwhile is written behind the head. Shown: a copy with an
                                    assertion of that equality passed all 13 runs.
``ec_stripe_seq.sv``, line 1010     Bit 11 of ``WRITES_DONE`` stuck at 0, so the count wraps at 2,048. No
                                    run issues more than 321 writes. A counted write carries at least one
                                    strip of 64 beats, and a slice takes a beat every two cycles, so a run
                                    that reaches 2,048 needs at least 262,144 core cycles, against 298,810
                                    for all twelve sign-off runs together. That is about 10 s on the RTL
                                    in Verilator, but about 15 minutes for each of four starts on the
                                    routed netlist in the gate-level check (about 300 cycles a second). A
                                    write cut after a completion had cleared its entry would count sooner,
                                    but section 5.3 of the interface specification does not settle whether
                                    such a write counts. Argued only.
``ec_stripe_seq.sv``, line 964      Flush count loaded with 3 in place of 11, so a slot whose last beat
                                    was picked in cycle t drains or is freed 8 cycles early. Even so, that
                                    beat is written to its bank in cycle t+8 and the first drain read comes
                                    in t+10 at the earliest. The table event of an aborted write starts by
                                    t+6, before its freed slot can be taken in t+7, so the event still
                                    reads the write's own slot. Only the time at which parity capsules
                                    leave, ``SLICE_STATUS`` shows the slot free and a waiting header is
                                    taken changes, and the specification bounds none of these. Shown: the
                                    ``WRITE_PARITY`` capsules of the ``cut`` run started 8 cycles early
                                    with the same data, and a copy with an assertion against a drain read
                                    while a beat of its row and slot was in the multiply array or bank
                                    pipeline passed all 13 runs.
=================================== ==========================================================================

In the control-logic group, one write of each slice is cut in its last strip, which on the RTL of commit
``7023acf`` caught the flag of a strip cut short through the same parity check. That flag is now line 627, and
its surviving term is the beat count, which no cut reaches because the spine's closing beat carries
``wr_abort``. Every control-logic survivor of the eleventh RTL is analysed in the two tables above. Whether a
run wrote row 10 of the valid bits of slice 3 depended on random stripe numbers, which differ between
simulators and builds, so ``table_full`` now writes every row of every slice.

1.3 Survivors of the last mutants checks
----------------------------------------

On the sixteenth RTL the slice's whole sign-off run on slice run 48 left one survivor that the tables below do
not cover: bit 20 of the mask that clears ``received`` for a cut strip stuck at 0 (``ec_stripe_seq.sv``, line
1042), so that every cut strip also clears bit 20, old parity row 0 of slot 1. A copy of that strip sent after a
cut of another strip is then taken again, where it must be dropped and counted. No run had cut old parity in slot
1. The ``cut`` run now cuts the old parity of one-strip partial writes in slot 1, behind a one-strip full-stripe
write that holds slot 0, after 1 to 63 beats, for each parity row on every slice, and sends the strip again whole
with a second copy behind it. It then does the same with rows 0 and 1, cutting row 1 after row 0 has arrived, and
sends a copy of row 0 after the cut. The mutant was put by hand into a copy of the RTL outside the repository, in
every slice, where the run failed in the four-state simulator with ``counter 00000041 read 17, expected 18 to 18``
(``RETURN_DROPS`` of slice 0). With the clear of bit 20 left out in its place, it failed with ``counter 00000041
read 11, expected 10 to 10``. Every run of the list passes on the unmutated RTL. The sign-off command's mutants
check, run again on the slice with this testbench (``--only mutants``, the same draw), catches the mutant in the
``cut`` run and gives 29 of 30 over all modules and 17 of 20 in control. The first case also showed that
the testbench's model kept a write live whose old parity was cut after its last data beat, while the interface
specification, section 2.1, has it end like an aborted write packet, as the engine does. The model now ends such a
write at the cut, with its data strips whole. The run's four other survivors are those of runs 46 and 47:
``write_active`` at ``ec_slice_ingress.sv`` lines 606 and 648, bit 11 of ``writes_done`` at ``ec_stripe_seq.sv``
line 1133 and ``flush_count`` at line 1066.

On the fifteenth RTL the slice's whole sign-off run on slice run 47 left the same three survivors as on run 46
(``write_active`` in the next slot's select at ``ec_slice_ingress.sv`` line 606, bit 11 of ``writes_done`` at
``ec_stripe_seq.sv`` line 1109, and ``flush_count`` at line 1063), and the top's whole run on T31 left four in the
classes analysed below (``write_rows`` at ``ec_slice_ingress.sv`` line 688, ``last_source`` under reset at line
705, and bit 3 of ``rs_rows`` and ``return_active`` in the logic of ``return_rows`` at line 695). The rest of this section is the analysis
made on the survivors of slice run 45, whose line numbers are of that RTL.

The mutants check left six survivors in the slice's whole sign-off run on slice run 45 (``dut.u_slice_sw``
mutated) and six in the top's check (``--only mutants``). Each was put by hand into a copy of the RTL in the build
folder, in the named slice copy alone, and the 15 runs of the testbench's run list other than ``workload`` were
repeated on it in the four-state simulator. A register whose output is changed has its hold path changed with
it, as in the check's netlist. The sign-off command takes at most twelve runs, so the new cases went into three
of them, and every run passes on the unmutated RTL. They lengthen ``reorder`` from 30,871 to 32,265 cycles,
``cut`` from 25,004 to 27,918 and ``cut_short`` from 21,099 to 22,075. The five mutants that they catch are
listed below with the first error of each.

=================================== ==========================================================================
Mutant                              Change, and the check that catches it
=================================== ==========================================================================
``ec_slice_ingress.sv``, line 339,  The abort bit of the staged beat behind the head is read as 0. A strip cut
slice 0 at the slice level          after 63 beats then leaves as a 64-beat capsule whenever its closing beat
                                    is already staged when beat 62 leaves, which happens only while the slice
                                    sends slower than its write queue fills. ``cut_short`` now cuts a
                                    one-strip write of each slice after 63 beats while both capsule streams
                                    are ready in a quarter of the cycles: ``slice 0 tag 0000003d cut
                                    WRITE_DATA strip 0 has 64 payload beats, expected 63 to 63``.
``ec_stripe_seq.sv``, line 295,     The cut flag of slot 1 stands for that of the write's own slot, so a write
slice 0 at the slice level          in slot 0 whose old data was cut and sent again whole drains its parity.
                                    The ``read_cut`` run caught it but is not a sign-off run. ``cut`` now cuts
                                    the old data of a one-strip partial write on every slice after 1 to 63
                                    beats and sends the strip again whole: ``slice 0 sent parity row 3 of tag
                                    0000003d, a write whose packet was cut``.
``ec_stripe_seq.sv``, line 804,     The read-strip term of slot 1 inverted, so the table event of a write
slice 0 at the slice level          aborted in slot 1 goes only while a read strip of slot 1 arrives, and a
                                    write aborted there with none keeps its entry. No run aborted a write in
                                    slot 1 of slice 0, since every cut write met an idle slice. ``cut`` now
                                    aborts writes in both slots of every slice, and once the engine is idle
                                    ``register 00000042 read 0000000000000100, expected 0000000000000000``.
``ec_stripe_seq.sv``, line 795,     Bit 0 of ``clear_pending_next`` stuck at 0 where the abort of a slot is
slice 0 at the top                  added, so a pending table event of slot 0 is lost when an abort of slot 1
                                    is registered. The event of slot 0 waits only while an old-parity strip of
                                    its slot arrives. The same ``cut`` case cuts a partial write while its old
                                    parity arrives and the write behind it, in the other slot, right after its
                                    header. The first write's entry stays live, with the same ``SLICE_STATUS``
                                    error.
``ec_slice_ingress.sv``, line 655,  A return strip never joins a write strip of its own slot, so old parity
slice 3 at the top                  that arrives while the new data of its write streams waits for the rest of
                                    the write strip, against the sharing rule of the Doldrums-EC specification
                                    (section 3.1), by which neither port waits for a whole strip of the other.
                                    ``reorder`` now sends the old parity of a two-strip partial write on every
                                    slice once eight beats of its new data have transferred, and requires each
                                    beat of an open return packet within 64 cycles of the one before:
                                    ``READ_DATA of old parity at destination 3 waited 212 cycles for a beat
                                    while the new data of its write streamed``. The unmutated RTL waits at
                                    most 3 cycles there.
=================================== ==========================================================================

The other seven are listed below. Six of them passed the 15 runs, and each is a change that section 1.2 analyses
for the eleventh RTL, whose argument still holds. The seventh needs more writes than any run can hold.

=================================== ==========================================================================
Survivor                            Change, and why no output shows it
=================================== ==========================================================================
``ec_slice_ingress.sv``, line 640,  ``write_active`` held at 0 in the next slot's select, the change of line
slice 0 at the slice level          579 of the eleventh RTL (section 1.2). The two slots are equal while a
                                    write strip is active.
``ec_stripe_seq.sv``, line 1065,    Bit 11 of ``WRITES_DONE`` stuck at 0, the change of line 1010 of the
slice 0 at the slice level          eleventh RTL. 2,048 counted writes in one slice need at least 262,144 core
                                    cycles, more than a short run holds. Not simulated.
``ec_stripe_seq.sv``, line 1019,    Flush count loaded with 3 in place of 11, the change of line 964 of the
slice 0 at the slice level          eleventh RTL. Only the time of the drain, of ``SLICE_STATUS`` and of a
                                    waiting header changes.
``ec_slice_ingress.sv``, line 729,  Row 3 added to every beat but the first of a read-data strip, the change
slice 0 at the top                  of line 662 of the eleventh RTL. No drained row changes.
``ec_slice_ingress.sv``, line 722,  Output of ``write_rows[0]`` inverted, the change of line 655 of the
slice 1 at the top                  eleventh RTL. The hold path reads the inverted output too, so the register
                                    toggles while a strip runs and shows the loaded value at every decision.
``ec_slice_ingress.sv``, line 739,  The next value of ``last_source`` inverted behind its reset. The register
slice 1 at the top                  then toggles in every cycle and takes the inverse of a picked source.
                                    Decisions fall every two cycles, so at each one it holds the source of the
                                    last pick, and before the first pick the inverse of its reset value, which
                                    is the change of line 672 of the eleventh RTL.
``ec_slice_ingress.sv``, line 729,  ``return_rows`` never loaded, the change of line 662 of the eleventh RTL.
slice 1 at the top                  From the check's start of all ones every row is added, which changes no
                                    drained row. From a start of zeros ``mixed`` failed on the parity of slice
                                    1 (``parity strip 8 beat 1 differs``).
=================================== ==========================================================================

2. Open misses
==============

The sustained ingest figure misses on this RTL (section 1). The write figure is met since parity capsules leave
on a channel of their own. Before that, no new data left a slice while its four parity capsules drained, and a
steady source kept the four slices in step so that their drains fell together. The breakdown below was taken on the former ingest window of 4,000 cycles after
24 queued writes, which gave 98.83 B a cycle against 120 at commit ``7023acf``, and 98.85 for the breakdown. It was 92.3 while the slice granted the datapath a whole strip
at a time. The idle cycles of the four slice datapaths over the 4,000-cycle window were measured by a monitor bound
into a copy of the testbench, outside the repository, and are listed below as shares of all datapath cycles.

================================================================ =============== ===============
Datapath state                                                   Whole strips    Beat by beat
================================================================ =============== ===============
Busy                                                             71.9%           77.1%
Strip open, its queue empty while the other queue held a beat    9.0%            0.0%
Strip open, both queues empty (the ports did not deliver)        10.1%           13.0%
Both slots busy, the next header waits for a parity drain        4.3%            5.3%
Partial write waiting for its first old data                     4.2%            4.2%
Other (return header evaluation, phase wait)                     0.5%            0.4%
================================================================ =============== ===============

Credits between the spine and a slice ran out only behind a full queue, and capsule credits only during drains.
The first row of idle time was the strip-granular arbiter: a slice on a write strip that its port fed slowly kept
its return queue closed, and the other way round (review case S6). The datapath is now shared beat by beat.

Most of what remains comes from the workload's mix meeting the engine's rules. Slices 0 and 3 start the mix at the
same write, so three of the four slices open the window with a partial write, and rule 2 of the write port keeps
their destinations closed until their old data is in. For about the first 550 cycles of the window the return port
carries old data for three slices at one beat a cycle while the write port feeds slice 1 alone at its datapath rate
of half a beat a cycle, which is 96 B a cycle. To average 120, the remaining 3,450 cycles would need 123.8 B a
cycle, 97% of the four datapaths, against the return-port ceiling of 125.5 for the mix. At the target model's read
latency of 64 cycles, a partial write leaves its slice idle until its first old data returns (4.2%, review case
S2), and in a partial, full, partial sequence the second partial write finds both slots waiting for their parity
drains (5.3%). Draining a slot between the strips of the next write removes most of that wait and gave 100.8 B a
cycle, but it lowered the write figure to 58.2, because the eight full-stripe writes of that phase then drain in
step inside its window.

The miss stands in ``signoff/pending`` under the goal check, with its figure.

2.1 Idle datapath cycles by cause
---------------------------------

The idle cycles of the beat-by-beat datapath were traced to the ports with a second monitor, bound into a copy of
the testbench outside the repository, which reads the slices' arbiter and sequencer, the spine's ready terms and
the testbench's own sources. The run is the unchanged ``workload`` run (98.83 B a cycle). The states of each
slice over the 4,000-cycle window are below, in datapath cycles.

=============================================================== ======= ======= ======= ======= =======
Datapath state                                                  Slice 0 Slice 1 Slice 2 Slice 3 Share
=============================================================== ======= ======= ======= ======= =======
Busy                                                            2,682   3,378   3,706   2,564   77.06%
Write strip open, write queue empty                             484     140     8       490     7.01%
Return strip open, return queue empty                           236     316     196     244     6.20%
Both slots busy, the next header waits for a parity drain       390     0       0       460     5.31%
Partial write waiting for its first old data                    164     126     52      210     3.45%
Return header evaluation                                        30      22      18      22      0.57%
Other (hazard wait, both strips starved, dropped-packet drain)  14      18      20      10      0.39%
=============================================================== ======= ======= ======= ======= =======

An empty queue was charged to the port cycles that could have filled it: the two cycles that lie the minimum
transfer-to-datapath latency before the decision (8 cycles for the south write queues and 9 for the north ones,
5 and 6 for the return queues). The queue was empty, so no earlier beat was waiting there. The causes of the
three starved rows are below, in datapath cycles.

================================================================= ======= ======= ======= ======= =======
Port state in the feeding cycles                                  Slice 0 Slice 1 Slice 2 Slice 3 Share
================================================================= ======= ======= ======= ======= =======
Write: the destination was ready, the port carried another one    482     136     4       488     6.94%
Write: ready low, partial write held until its release (rule 2)   3       4       6       3       0.10%
Return: the destination was ready, the port carried another one   237     316     198     245     6.22%
Return: the targets had no beat due (read latency)                164     126     52      210     3.45%
================================================================= ======= ======= ======= ======= =======

No starved cycle had its beat still in the spine beyond the minimum latency, and none was starved by its own
slice's credits, by the closed cycle after a header or by a reset. The write source held the next beat of every
destination in every cycle of the window, the return source lacked one only while no ``READ_DATA`` was due 64
cycles after its request, and neither port stood idle while a destination with a beat was ready. The source
therefore matches the interface specification (section 2.1) and the stated target latency, and it was not
changed, so the figure stays 98.83 B a cycle.

The ingest figure counts the payload that crosses the two ports, so each port cycle without a payload beat costs
0.016 B a cycle over the window. The write port moved 3,220 beats (8 headers) and the return port 3,063 (98
headers). The cycles in which a port moved nothing are below, by the state of the four destinations.

============================================================== ======= ======================
Port and destination states in the cycle                       Cycles  Ingest lost (B/cycle)
============================================================== ======= ======================
Write: three destinations held by rule 2, the fourth full      477     7.6
Write: two held by rule 2, two full                            145     2.3
Write: one held by rule 2, three full                          158     2.5
Return: no ``READ_DATA`` due at two destinations, two full     492     7.9
Return: no ``READ_DATA`` due at three destinations, one full   369     5.9
Return: no ``READ_DATA`` due at one destination, three full    76      1.2
Headers on both ports                                          106     1.7
============================================================== ======= ======================

A full destination is one whose slice queue and spine credits are used up, so its slice is busy. In three of the
write cycles one destination was closed after its header instead. Over the window rule 2 held the four write
destinations for 1,472, 1,539, 1,220 and 1,472 cycles, a third of the time, and full queues closed them for 527,
962, 1,077 and 434 cycles. The starved rows of the first table are the other side of
these idle cycles: the ports cannot run ahead for a slice while its destination is held or its eight entries are
full, so when the slice later has a strip open, the port is shared with the slices that opened meanwhile.

The engine's rules, not the source, set the figure. The ports idle only when every destination is either held after a
partial-write header until its old data is in, or full behind a busy datapath, and the two slices that run
partial writes in step (0 and 3) also wait for parity drains. The upper bounds below take each cause alone, as
its share of the 128 B a cycle of the four datapaths, and they add up only to that capacity. Reaching 120
needs 21.2 B a cycle more. The ports' idle cycles are worth 27.5 B a cycle and the headers 1.7.

===================================================== ==============================
Change to the engine or protocol                      Bound on the gain (B/cycle)
===================================================== ==============================
Parity drains overlapped with the next write          6.8 (slot wait, 5.31%)
Partial headers taken ahead of the earlier data       4.4 (first old data, 3.45%)
Ports running ahead for held and full destinations    16.9 (starved queues, 13.21%)
===================================================== ==============================

A drain can be overlapped by a third parity slot or by freeing a slot once its drain starts. A partial header
taken while the previous write's data still flows would issue its read requests early, so that the 64 cycles of
read latency overlap that data. The ports can run ahead only if a slice takes beats while rule 2 holds its
destination (new data buffered, or accumulated before its capsule may leave) or while its eight entries are full
(returned strips held in a deeper buffer).

The first two together give at most 110.1 B a cycle, so 120 is out of reach without the third: a slice must
accept port beats while rule 2 holds its destination or while its eight-entry queue is full. A copy of the testbench
outside the repository with a read latency of 16 cycles instead of 64 gave 99.97 B a cycle. The wait for first old
data fell from 3.45% to 2.04% of datapath cycles, and the slot waits (5.59%) and starved queues (13.47%) took most
of the time back, so the read latency is not what holds the figure down.


2.2 Write packets cut one beat short
------------------------------------

A write packet cut by the next header exactly one beat before its final beat was taken by the slice as complete.
The spine closes a cut packet with a last beat of its own, so the slice received as many data beats as the header
announced, accumulated the closing beat as the last one and drained the write's parity. The run
``+test=cut_short +seed=13`` makes this cut on every slice in four rounds: three-strip and one-strip writes,
full-stripe and partial, each cut by a write or by a configuration read, 16 cuts in all. On the RTL up to this fix
each slice sent both ``WRITE_PARITY`` capsules (rows 0 and 2) of its cut write, and the write's table entry stayed
live because the bench's targets then completed no capsule of a cut write, so ``SLICE_STATUS`` read 0x100 once the
engine was idle. The targets now complete every started capsule of a cut write (section 2.3). The errors were:

.. code-block:: text

   ERROR cycle 2087: slice 3 sent parity row 0 of tag 00000007, a write cut by a header
   ERROR cycle 2191: slice 3 sent parity row 2 of tag 00000007, a write cut by a header
   ERROR cycle 2853: register 00000042 read 0000000000000100, expected 0000000000000000

No value of the closing beat's data or timing tells it from the final beat of a complete packet, so the spine now
flags its closing beat on the slice pin ``wr_abort`` (Doldrums-EC specification, section 3.4), and the slice ends
the write without parity wherever the flag falls. The run passes on seeds 13, 14 and 15, with 16 cuts each, and is
in the bench list. The slice's unit bench has a directed case of the same cut, which failed with 13 errors on the
RTL without the flag. The reference model frees the entry and sends no parity for every cut, and its test
``test_write_cut_one_beat_short`` fails on a copy of the model with the abort taken out.

2.3 Aborted write packets
-------------------------

Directed cases of the slice, from the design reviews of the ``wr_abort`` and ``rt_abort`` flags (design review
document, sections 3 and 4) and from the defects of the abort and return paths, exercise packets that the spine
aborts, each from reset at the slice ports. ``make review-cases`` runs them one at a time, in the checks of every
landing. Every case judges the outcome that the Doldrums-EC specification (section 3.4) and the Doldrums-EC
interface specification (sections 2.1, 5.3 and 5.4) require, and every case passes on this RTL. Each new case was
seen to fail on the RTL before its fix, or, where the RTL before it lacks the ``rt_abort`` pin, on a copy of the
RTL with one fault.

=================== ===== ======================================================================================
Case                Fault Check
=================== ===== ======================================================================================
``stale``           A1    old parity of an aborted partial write, swept over delays of 120 to 140 cycles, never
                          counts for the next write in its slot, whose parity waits for its own old parity
``retry``           A2    a retry on the same stripe waits for the completion of the aborted write, and a third
                          write to the index waits for every completion of the retry
``cut``             A3    a write cut one beat short leaves a cut ``WRITE_DATA`` capsule of its 63 beats and the
                          closing beat, and no parity
``cut63``           A3    two-strip writes cut after 63 beats of either strip, on a strip boundary and right
                          after the header
``waiting``         A4    a waiting write with 9 queued beats is discarded; with 10 it holds every credit and is
                          taken and cut once the entry in its way clears
``waiting_abort``   A4    a waiting write closed by a lone closing beat after 0 to 9 beats is discarded, and all
                          8 write credits come back
``onebeat``         A5    after a one-beat ``FULL_WRITE`` packet the next write sends whole capsules of its own
                          data and parity, with no deadlock
``hazard_window``   --    a retry right behind an aborted header for the same index waits as a hit for the cut
                          capsule's completion, after 0, 1 and 2 data beats
``cut_return``      --    a cut ``READ_DATA`` strip does not release the write port, and the write then ends
                          without parity, for old data and old parity, early and late cuts
``cut_after_abort`` B1    old parity taken before the write's abort and cut after it stays due at the entry
``cut_meets_abort`` B2    a cut old-parity strip and the abort of a discarded waiting write in the same window
                          both clear their entries
``waiting_race``    --    a closing beat 0 to 24 cycles after the completion in the waiting write's way
``cut_twice``       --    old data cut twice, then sent whole
``cut_nomatch``     --    a cut packet that matches no write, at 0, 24 and 63 beats, is dropped and counted
``cut_midwrite``    --    old parity cut while the new data streams
``cut_drain``       --    a second old-parity copy cut while the slot completes or drains
``cut_reset``       --    a core reset 0 to 8 cycles after a cut
``window_race``     --    a header 0 to 16 cycles after the completion that clears the entry in its way
``b3_recount``      B3    old parity row 0 of an aborted write, whole, or cut by a ``COMPLETION`` after 20 beats or
                          by its own resend after 0, 20 and 63 beats, counts once, so a write queued on the index
                          waits for row 1
``b3_resend``       B3    old parity row 1 of an aborted 8+4 write cut after 0, 1, 20 and 63 beats, by a
                          ``COMPLETION`` or by its own resend, with the later write queued before the cut or after
                          the whole copy, and beside a streaming write whose parity stays exact
``request_first``   C2    the five read requests of a partial write whose header comes while an 8+4 write drains
                          its parity leave within 80 cycles with no parity capsule between them, for ten arrival
                          times, and the parity of both writes is exact
``discard_slot``    --    read data that no slot takes passes while a full or a partial write's header takes the
                          slot of the write before, the header 8 cycles before to 16 after the packet, and the
                          new write's parity holds its own data alone
``abort_copy``      --    a whole copy of old parity, of old data or of a strip never requested, and a cut copy of
                          such a strip, after an abort, and a whole copy of old parity after a write that ended
                          without parity, are dropped and counted, and a write on the stripe waits for the held
                          completion
``discard_join``    --    read data that no slot takes stops open after 0 to 63 beats, and a one-strip 8+4 full or
                          partial write follows, its header 12 cycles before to 12 after the packet's, after two or
                          three whole writes; all its capsules leave with exact parity, the next return packet
                          aborts the open one, which is counted, and a write behind on the stripe finds the entry
                          cleared
=================== ===== ======================================================================================

Cases of open faults would be listed as misses and run by ``make review-misses``, which passes only while every
listed miss fails with its verdict line. No miss is listed, so that target runs nothing and says so.
The ``stale`` window is one cycle wide, so the case moves the old parity over 21 delays. The review cases drive the slice alone, so ``onebeat`` judges the slice's own handling of a
header with a last bit. The spine's drop of such a packet is judged by the top-level bench, whose ``cut_short`` run
starts with eight one-beat writes and expects ``DROPS`` to count exactly eight. Its ``cut`` run also holds the
outcome of fault 1 and fault 2 at the top: the targets complete every started capsule of a cut write, a write that
reuses the freed slot, a retry under the same tag and a write to the same table index follow each cut, and none may
offer a capsule before the cut write's completions and outstanding old parity are back. Before the fix these two
runs failed on exactly those checks (132 errors in ``cut``, and the one-beat writes in ``cut_short``). The slice's
unit bench (section 3) expects the same order.

2.4 Changes tried on the ingest figure
--------------------------------------

Three changes to the engine were measured on the ingest figure. The first is in the RTL. The other two were made in
copies of the RTL and bench outside the repository and run on the ``workload`` run with seed 1, and neither was
kept. The write figure and the data latency stayed at 63.93 B a cycle and 14 cycles in every run of the table
except the second.

============================================================ ============ ================================================
Change                                                       Ingest       Outcome
============================================================ ============ ================================================
Datapath shared beat by beat between the write and return    92.3 to      kept (RTL at commit ``7023acf``)
strips, in place of a whole strip at a time                  98.83
A finished slot drained between the strips of the next       100.8        not kept: the write figure fell to 58.2,
write                                                                     since the full-stripe writes then drain in step
Slice write and return queues of 16 entries                  99.97        not kept: 8,268 more flip-flops a slice
Queues of 32 entries                                         101.52       not kept: 24,792 more flip-flops a slice
Queues of 64 entries                                         103.28       not kept: 57,828 more flip-flops a slice,
                                                                          1.7 B a cycle of the gain is backlog left in
                                                                          the queues at the end of the window
============================================================ ============ ================================================

The slice has 32,522 flip-flops, so queues of 64 entries would nearly triple them, and the gain is about a fifth
of the gap. To find how far any change of this kind could go, each engine rule was then lifted on its own in the
same copies, with parts that no layout could hold: a parity slot freed at its drain's first capsule while a copy
of its banks serves the rest of the drain, and write-port rule 2 taken away. The table gives the bench figure and,
beside it, the beats that the four datapaths processed in the window, which leaves out beats that only piled up
in the queues.

======================================================= ============= ======== =========== ==================
Rules lifted                                            Queue depth   Ingest   Datapaths   Data latency
======================================================= ============= ======== =========== ==================
none                                                    8             98.83    98.64       14
none                                                    256 or more   108.27   103.39      14
parity drains free                                      8             103.12   102.93      14
parity drains free                                      256 or more   115.54   111.49      14
write-port rule 2                                       64            103.82   101.94      222
drains free and rule 2                                  256           119.86   106.69      222
======================================================= ============= ======== =========== ==================

A read latency of 16 or 128 cycles in place of 64 moved every figure by about 1 B a cycle. With rule 2 in place,
as the 14-cycle data latency from acceptance and the ordering of the NVMe targets require (design review cases R3
and R4), no queue depth reaches 120, even with free drains: the figure levels off at 115.54 B a cycle from 256
entries, with 111.49 processed. With rule 2 lifted as well, 13.2 B a cycle of the 119.86 is backlog, and the data
latency is 222 cycles. The idle cycles that remain with both rules lifted and 64 entries are a return queue
empty while old data has not yet come back (10.3 B a cycle), an empty write queue (5.9) and new data waiting for
its partial write's old data (4.8). A partial write's reads start only when its header reaches the slice, behind
the data of the write before it, because the write port carries each destination's packets in order.

The target of 120 B a cycle therefore asks for more than a change inside the engine. A partial write's header
would have to reach the slice ahead of the data of earlier writes, which changes the packet order on the write
port and the front end with it, and the slice would need the drains overlapped and about 256 entries of buffering
a queue, which at 512 bits an entry is SRAM that the outline and the 69 macros of the specification do not hold.
The miss stands with its figure of 98.83 B a cycle.

3. Unit benches
===============

``tests/unit`` holds three benches run by ``make datapath slice`` and in the landing checks: the GF array and
parity banks against a bit-serial reference, the slice with its own directed cases, and a smoke test of the
engine top. Each has a run that must fail: an odd-cycle start of a beat pair, a flipped bit of old parity, and
traffic one cycle too early after reset.

3.1 Slice testbench
-------------------

The slice testbench drives ``ec_slice`` at its pins and is built at 32 and at 16 lanes. It gathers the capsule
beats of each channel by ``cap_chan`` and checks every capsule once its last beat arrives, with ``WRITE_DATA`` on
channel 0 and ``READ_REQUEST`` and ``WRITE_PARITY`` on channel 1. The capsule of a cut strip must hold the data
beats that arrived and the closing beat, so a strip cut after 63 beats leaves 64 data beats. The write driver
leaves the port empty in the cycle after each header and after each beat 63 that does not end its packet, as the
spine does.

With ``+throughput`` the testbench sends 8+4 ``FULL_WRITE`` packets to consecutive stripes of the slice, each beat
as soon as a write credit is free. It returns each capsule credit three cycles after its beat and a completion of
count 1 three cycles after every write capsule, so the hazard table drains, and checks every capsule as above. The
data beats on the write port are counted over 30,000 cycles that start 2,000 cycles after the load. The run fails
when four slices at that rate would carry less than 62 B a cycle, the specification's write target (Doldrums-EC
specification, section 9), which is 0.2422 data beats a cycle at each slice. It also prints, for every write, the
span of each strip on the write port and the cycles in which its capsules left. ``make slice-throughput`` and
``make slice-throughput16`` run it at 32 and at 16 lanes, and ``make slice`` includes both.

The figures, in data beats a cycle and in B a cycle at four slices, are below.

======= ================================== ==================
Lanes   RTL before the capsule channels    RTL of this commit
======= ================================== ==================
32      0.3935, 100.73                     0.5000, 128.00
16      0.2223, 56.92 (fails)              0.2500, 64.00
======= ================================== ==================

At 32 lanes four slices could take twice the write port's 64 B a cycle, so only the 16-lane figure bounds the
engine. The checks were seen to fail on bad RTL. The channel check failed on a copy of the RTL that sent every
beat on channel 0 (``capsule of opcode 9 on channel 0``), and the cut check failed on the RTL before the capsule
channels, whose strip cut after 63 beats left 63 data beats (``cut write-data capsule of write 6 strip 2 of 64
beats, expected 65``).

4. Four-state reset check
=========================

The testbench ``ec_xcheck_tb`` runs ``ec_top`` in the four-state simulator from power-up, with every flip-flop and
SRAM word unknown and the write and return data unknown while their valid is 0. Each run first applies one of
three power-up resets, chosen by ``+start``: both resets, ``ref_rst_n`` alone (``rst_n`` never low, the core held
by the PLL's lock), or ``rst_n`` alone (``ref_rst_n`` never low). It then programs a profile and sends one
full-stripe write, whose completions never come, so its table entry stays live. A core reset, a reference reset
and both resets together follow in turn, each applied while a write to the same stripe waits on that entry with
its first data beats queued. Every reset is at its minimum length.

The checks below apply in every core cycle.

==================================== ============================================================================
Check                                Window
==================================== ============================================================================
every control output 0 or 1          from PLL lock: ``wr_ready``, ``rt_ready``, ``capN_valid``, ``capN_first``,
                                     ``capN_last``, ``capN_chan`` with valid, ``scan_out``, ``fe_clk``, ``tx_clk``
ports closed                         from the first core edge of a reset until 8 cycles after its release, or
                                     after the core clock restarts
capsule header fields known          every header beat offered
credits and valid bits known         from 8 cycles after each release until the next reset: write and return
                                     credits of each destination, packet state of both input ports, credit
                                     pulses, configuration queue count, and in each slice the hazard-table valid
                                     bits, live count, header and table-event flags, parity slots, owed write
                                     credits, return queue count, capsule credits and drain credits
first write after each reset         a CTRL read gives 0, and the write to the stripe of the live entry sends
                                     its capsules, with its first data beat offered within 14 cycles
==================================== ============================================================================

The last check is the case of review row R6: a valid bit that survived the reset would hold the write forever.
``make xcheck`` runs each power-up reset with the write on each slice, 12 runs, and all pass.

At commit ``a325e1d`` the busy flag of the header register in ``ec_stripe_seq`` looked up the table at the stripe
of the last header, which no reset clears, so it was unknown after every reset until the first header arrived.
It was used only with the header valid bit, and the check then required it known only while a header waited.
At commit ``7023acf`` the flag is known after every reset, and the check requires it in every cycle.

``make xcheck-selftest`` shows that the check fails on bad RTL. It copies the RTL into the build folder, removes
one reset line from the copy, runs the check on slice 0 and passes only if the check fails and names the signal.
Its two cases take out the reset of the valid bits (``ec_stripe_seq``) and of the write credits
(``ec_ingress``). Both were reported at the first state sample after power-up. The check first found
``capN_first`` and ``capN_last`` unknown in the first cycles after power-up, which the capsule port now clears in
reset.

5. Equivalence of the netlists
==============================

The last netlist that the layout flow writes for each level is proved equal to the RTL by the
equivalence checker, as a CI step after the flow (``make equiv-ec_slice`` and ``make equiv-ec_top``).
The reference is the RTL read flat, with the SRAM and PLL cells as library cells and, at the top,
the four slices as black boxes whose pins are compared. Each slice is proved at its own level.

The proof is made in steps, each between two neighbouring netlists of the flow. The RTL step compares
the RTL with the synthesized netlist. The layout step compares the synthesized netlist with the
netlist written from the placed (or finished) database, and is left out while synthesis is the last
stage run. Two steps are used because a netlist after clock tree synthesis is proved against the
synthesized one in seconds but not against the RTL within the time budget. The netlist is taken
from the latest stage that wrote one, and the step fails if a placed or finished database is newer
than its netlist.

At the top the clock tree stage splits each of the 39 clock gates into copies of leaf size (1,248
gates in top run T12), each copy driving a subset of the original's flops, and the later stages add
hold and repair buffers. The layout step gives no answer between the synthesized netlist and such a
netlist, because it finds no relation between the registers (exit 2 after 61 s on top run T12).
The top's proof is therefore chained through its placed netlist, which the layout step proves, and
a route step proves the placed netlist against the routed one. The route step pairs every register with the register of
the same name, takes each copy of a clock gate as its original and compares the copy's enable with
the original's, and compares the clock, data and enable pins of every flop. Buffers and delay cells
are plain logic to it. The equivalence checker itself makes this step, so no open tool stands in.

The conditions of each step are listed in the table below.

=============================== ====================== ====================== ======================
Condition                       RTL step               Layout step            Route step (top)
=============================== ====================== ====================== ======================
Netlists                        RTL, synthesized       synthesized, placed    placed, routed
                                                       (top) or finished
                                                       (slice)
Registers                       matched by behaviour   matched by behaviour   paired by name, one to
                                                                              one, same polarity
X of the RTL (reads past end)   may take any value     none in the reference  none in the reference
``scan_en``                     free                   held at 0              held at 0
``scan_out``                    compared               not compared           not compared
``scan_in`` pins of the slices  compared               not compared (top)     not compared
``test_mode``                   free                   free                   free
Clock gates                     compared as cells      may stand for the      copies taken as their
                                                       enable of their flops  original, enables
                                                                              compared
Instances left out              none                   fill and tap cells     exactly the fill and
                                                                              tap cells
Glitch and pulse rule           slice on, top off      slice on, top off      off
Clocks                          slice ``clk``; top     as the RTL step        as the RTL step
                                ``ref_clk``,
                                ``test_clk``
Time budget                     300 s                  300 s                  300 s
=============================== ====================== ====================== ======================

A time-out, a missing input or no answer fails the step, as does a difference. The route step also
fails if a register of either netlist has no partner or is paired under another name, if a
comparable point is left uncompared, or if any instance other than a fill or tap cell is left out.
A pass of the top therefore chains RTL, synthesized, placed and routed netlists with no gap.

The results of the last runs, with 4 threads, are listed below. The ec_top rows are from top run
T12, whose ``make equiv-ec_top`` took 18 s in all, the reference and the netlist copies included.

========== ============= ============ ========== ========
Level      Netlist       Step         Result     Time
========== ============= ============ ========== ========
ec_slice   synthesized   RTL          equal      9 s
ec_slice   finished      layout       equal      7 s
ec_top     synthesized   RTL          equal      8 s
ec_top     placed        layout       equal      3 s
ec_top     routed        route        equal      3 s
========== ============= ============ ========== ========

The check was seen to fail on bad inputs. ``make equiv-fault-LEVEL`` swaps the A1 and B inputs of
the first AO21 gate in a copy of the last netlist and passes only if the difference is found. At
the slice it was found in 17 s (placed netlist) and 106 s (synthesized netlist), and by the layout
step at the top in 54 s (placed netlist) and 93 s (synthesized netlist). A placed slice database written from an older synthesis run, and a top-level netlist synthesized
before an RTL change, were both reported as different from the RTL. On the finished netlist of
slice run 26 the slice's fault is a listed miss: the layout step ends with exit 2 (no relation
between the registers, 31 s) and the target fails, although ``make equiv-ec_slice`` passes on the
unchanged netlist.

At the top the fault now lies in the routed netlist and is found by the route step.
``make equiv-fault-enable-ec_top`` instead gives the first copied clock gate the enable of another
gate. Once a point differs the checker can no longer pair the copied gates, so it ends with exit 2
rather than 1 and lists the differing points and the suspect cell. These two targets pass only if
points differ and the planted instance is named as a suspect. The faults found in the routed
netlist of top run T12 are listed in the table below. Both changed instances were named as
suspects, and the copied gate was proved to be the cause. Its new enable is that of
``u_cap_port0.u_gate_skid.u_icg``.

======================= ========================================= ==== ================ =====
Planted fault           Changed instance                          Exit Points differing Time
======================= ========================================= ==== ================ =====
AO21 inputs swapped     ``_066995_``                              2    594              79 s
Clock gate enable moved ``u_cap_port0.u_gate_out.u_icg_split1``   2    16 (flop clocks) 80 s
======================= ========================================= ==== ================ =====

The same copy with the moved enable, given to ``make equiv-ec_top`` in place of the routed
netlist, failed the route step (exit 2) after the RTL and layout steps had passed, and make
exited 2. A copy in which one flop (``u_ingress.p_data[5]``) was renamed was proved equal by the
checker, which paired the flop by its behaviour, and was then failed for the renamed pair. A copy
without that flop was refused (exit 3) for the undriven net of its output.

Not covered: the scan shift path and test mode with ``scan_en`` asserted, which leaves the scan
input of every flop and the order of the chains unchecked (the clock tree stage may restitch them),
glitches at the top level, clock domain crossings, and the inside of the PLL and SRAM macros. The
route step takes each copy of a clock gate to power up like its original.

6. Protocol models
==================

The partial-write protocol and the table pipeline are model-checked in Murphi by ``make model``, outside the
landing checks. The Doldrums-EC protocol model document gives their content and results.

7. Scan shift simulation
========================

Each slice has 16 scan chains of ``SDFH`` flip-flops, stitched by location after the first global placement. The
top joins its spine flip-flops and the slices, in the order ``u_slice_sw``, ``u_slice_se``, ``u_slice_ne`` and
``u_slice_nw``, into 16 chains on its own ``scan_in`` and ``scan_out``, with a ``DLLx1`` lock-up latch where a
chain leaves a slice. The scan flip-flop drives only QN, so a chain inverts once for each flip-flop and each
inverter on its path. Two checks are run on the routed netlists: a trace of the chains and a shift simulation.

7.1 Chain trace
---------------

``tests/scan/scan_trace.py`` walks every chain back from ``scan_out[i]`` to ``scan_in[i]`` through scan
flip-flops, lock-up latches, buffers and inverters, and into a slice through the slice's own netlist. It gives each
chain's length and inversion count, and fails on any of the faults below.

* A chain that is open, tied, driven by another cell, loops, or starts from another chain's input.
* A flip-flop on two chains, a scan flip-flop on none, or a flip-flop without scan outside the units that are kept
  off the chains.
* A slice chain that is not followed by a lock-up latch.
* A register of ``ec_pll_ctrl``, ``ec_reset_sync`` or ``ec_sync`` on a chain, and a chain that starts or ends on a
  synchronizer's first stage.

The paths of these three units are read from the RTL hierarchy and matched with the register names that synthesis
keeps (``u_clocking.u_lock_sync.meta$_DFF_P_``). The trace of the top writes the tables of section 7.4.

7.2 Shift simulation
--------------------

The testbenches ``ec_slice_scan_tb`` and ``ec_top_scan_tb`` run the netlist in the four-state simulator from an
unknown state, with the ASAP7 cell models of the platform, read where they lie, and the SRAM and PLL models of
``views/models``. The models' timing blocks are left out, so the run checks the function of the chains at the
shift clock and not their timing, which the shift-mode constraints cover. Low and super-low threshold cells run on
the regular threshold models through wrappers generated for each run.

``test_mode`` and ``scan_en`` are held at 1 and the functional inputs at 0. At the top ``ref_rst_n`` is held low,
so the PLL stays in reset and the clock mux passes ``test_clk``. The scan clock runs at 10 ns. A pseudo-random
stream is shifted into all 16 chains at once for 64 cycles more than the longest chain. Each ``scan_in`` changes
1 ns before a rising edge, and each ``scan_out`` is sampled 2 ns before the next, after the lock-up latches have
followed the falling edge. From the cycle in which a chain is full, its ``scan_out`` must equal the stream delayed
by the traced length, inverted where the traced inversion count is odd, and must never be unknown. A mismatch
makes the simulator exit non-zero and names the chain, with the delay and parity that would fit it if any do.

7.3 Self-test
-------------

``make scan-selftest`` copies the routed slice netlist into the scan build folder and moves the SI pin of
``u_banks.g_row[0].drain_pair[307]`` (chain 5) onto the net that feeds a flip-flop of chain 3. It passes only if
the trace and the simulation of the copy both fail. ``make scan-selftest-top`` makes three copies of the top
netlist, traces each and passes only if every trace fails with the expected fault. The results are listed below.

=========================================== =================================================== ===================
Copy                                        Trace                                               Simulation
=========================================== =================================================== ===================
slice, one SI pin moved to chain 3          fails: chain 5 starts from ``scan_in[3]``, 1,129    fails: chain 5,
                                            flip-flops on chains 3 and 5, 1,494 on no chain     29 of 65 cycles
                                                                                                wrong
top, spine flip-flop fed from               fails: chain 10 is fed from a synchronizer first    not run
``u_lock_sync.meta``                        stage
top, ``u_lock_sync.meta`` made a scan       fails: ``ec_sync`` register on chain 10             not run
flip-flop on chain 10
top, lock-up latch                          fails: no lock-up latch after ``u_slice_se``        passes
``scan_lockup_u_slice_se_7`` replaced by    chain 7
a buffer
=========================================== =================================================== ===================

The simulation has no clock skew, so it passes with a lock-up latch missing, and only the trace can find that
fault. The simulation of the last copy was run once outside the make target.

7.4 Results
-----------

The runs below were made on the netlists named in the table. Before the top was routed, its netlist was written
from the database after its clock tree (``make scan-ec_top SCAN_TOP_STAGE=cts``). ``make scan-ec_top`` reads the
routed top; on top run T11 it first stopped on the two ``assign`` statements that the routed netlist uses for the
forwarded clock ports, which the trace now reads as buffers.

========================================== ============================================ ============ ===========
Target                                     Netlists                                     Shift cycles Result
========================================== ============================================ ============ ===========
``scan-ec_slice``                          slice run 26 routed (``ec_slice/finish.v``)  2,094        pass
``scan-ec_top SCAN_TOP_STAGE=cts``         top after clock tree (``ec_top/cts.odb``),   10,032       pass
                                           the routed slice in all four places
``scan-ec_top``                            routed top of top runs T11 and T12           10,112       pass
                                           (``ec_top/finish.v``), the routed slice
``scan-selftest``                          broken copy of the routed slice              2,074        pass
``scan-selftest-top SCAN_TOP_STAGE=cts``   broken copies of the top after clock tree    none         pass
========================================== ============================================ ============ ===========

No chain fault was found at either level. Every chain is whole, every slice chain is followed by a lock-up latch,
and no register of the reference domain or of a synchronizer is on a chain.

.. include:: scan_chains.inc

8. Gate-level simulation
========================

The sign-off command's gate-level check runs every testbench run on the synthesized and routed netlists, from
three random starts and from all ones. Each slice is simulated from its RTL inside the top. In the whole run of
top run T11 every run stopped within the first five core cycles on the slice RTL's assertions (first in
``ec_slice_ingress.sv``), before the core reset had passed the spine's reset tree and the slices' two reset
registers. Each assertion is enabled by its unit's reset input, which is a random 1 until then.

The testbench now turns the design's assertions off at time zero (``$assertoff`` on the instance under test) and
on again once power-up has held ``rst_n`` low for 16 core cycles, which is longer than the reset path to every
unit. Its own checks are not affected. The 44 runs of that check, repeated with their command lines on the
synthesized netlist of T11 and the new testbench, all passed.

9. Queue depth against the credit loop
======================================

``make check-credit-loop`` runs ``scripts/check_credit_loop.py``, which traces the write and return credit loop of
every slice through the stations of ``ec_top.sv`` and counts the registers that each loop passes inside the
spine units and the slice: four in ``ec_ingress`` (port, decode, lookup, merge) and two in ``ec_return`` (port,
steering), the slice's input register, one cycle in the queue and its credit register, and the ready register of
the port. Each queue must hold at least half its round trip, rounded up, plus one entry. The results on the RTL
of this commit are below.

============ ================ ============ =========== ======= ======== ========
Loop         Slices           Stations     Round trip  Depth   Needed   Result
============ ================ ============ =========== ======= ======== ========
write        south (0, 1)     1 + 1        10          8       6        pass
write        north (2, 3)     2 + 2        12          8       7        pass
return       south (0, 1)     1 + 1        8           8       5        pass
return       north (2, 3)     2 + 2        10          8       6        pass
============ ================ ============ =========== ======= ======== ========

The check was seen to fail. The target first runs it with the depth overridden to six entries, which must end
in a miss (status 1) on both north write loops. A copy of the top with three stations more on the north credit
path also missed, and a copy of ``ec_ingress`` without its ready register ended in a read error (status 2). The
round trip counts registers only and is not taken from a placed netlist.

10. Flat timing across both levels
==================================

``make flat-timing`` (``timing/flat.tcl``, judged by ``timing/judge.py``) links the top's routed netlist with the
slice's for all four copies, reads the top's SPEF and each copy's by ``read_spef -path``, and times both modes at
SS and at FF, one corner a session, with the derates of sign-off. In functional mode it then takes the derates
off and measures the insertion delay from ``u_pll/CLK_OUT`` to every flop and SRAM clock pin, and the forwarded
clocks against the flops' mean, as the specification's clock tree section asks. The derated arrivals are
reported beside them for information only. The check fails on a missed target, and it cannot pass on a missing
input, an unannotated net or an arrival that it cannot read. ``make flat-timing-selftest`` saw it refuse a window
narrowed to 600 to 601 ps, a slice netlist with a clock pin left open, an arrival list with one sink moved to
700 ps and one with an arrival that does not parse.

The figures below are from the layouts of top run T14 and slice run 29 (section 10.1), and before them from
those of top run T12 and slice run 26 (commit ``08b7f07``, the flow in a clean clone), with those of top run T11
and slice run 24 for comparison.

========== ================ ================ ================ ================ ===========================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Setup, T11       Hold, T11        Note
========== ================ ================ ================ ================ ===========================================
func, SS   -9.1 (10 ends)   -63.4 (259)      -6.2 (27)        -48.1 (243)      paths across the slice edges: setup -0.2
                                                                               on one, hold +15.9 at worst
func, FF   +137.2           -41.6 (581)      +124.5           -37.2 (567)      spine input ports and their registers
shift, SS  +221.6           -134.7 (1,105)   +231.0           -118.3 (1,138)   input ports and scan paths of the spine
shift, FF  +409.4           -95.1 (1,134)    +372.5           -80.7 (1,153)
========== ================ ================ ================ ================ ===========================================

The insertion delay at SS without derates spans 529.2 to 626.5 ps, inside the window of 520 to 640 ps, with
97.3 ps of skew against 120, so both clock-tree targets are met. With the derates the ends would be 502.7 and
657.8 ps (155.1 ps apart), which the check only reports. Early and late arrivals differ by up to 30.0 ps at one
sink even without derates, because the PLL output enters the clock mux on two inputs and the libraries give each
cell input a range of capacitance, whose low end the early arrival takes. The midpoints spread 74.7 ps, against
the 60 ps that the tree is built for. The spine's registers sit at a mean of 598.6 ps, the south slices at about 576 and the north ones at
about 567, each slice spreading 73.7 ps inside. The forwarded clocks reach ``fe_clk`` at 571.7 ps and ``tx_clk``
at 562.6 ps, -5.0 and -14.1 ps from the flops' mean of 576.8 ps (limit 200). The check therefore fails on setup
and hold alone, and those misses stand in ``signoff/pending`` under ``flat_timing``.

10.1 Runs 29 and T14
--------------------

The layouts of slice run 29 and top run T14 give the figures below.

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Note
========== ================ ================ ===========================================================
func, SS   -9.1 (42 ends)   -52.7 (11)       paths across the slice edges: setup -4.9, hold +19.3
func, FF   +132.4           -40.9 (513)      the top's return and write port registers
shift, SS  +177.2           +15.1            the tester's timing set on the ports
shift, FF  +378.2           +2.6
========== ================ ================ ===========================================================

The insertion delay at SS without derates spans 536.4 to 618.1 ps, with 81.7 ps of skew, and the midpoints spread
59.1 ps around a mean of 572.7 ps. The forwarded clocks stand +28.9 ps (``fe_clk``) and +8.2 ps (``tx_clk``) from
that mean. Shift mode meets hold now that its ports follow the tester's timing set.

10.2 Runs 35 and T17
--------------------

The layouts of slice run 35 and top run T17 give the figures below.

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Note
========== ================ ================ ===========================================================
func, SS   -40.9 (125 ends) -39.4 (16)       setup from ``u_station_rt_s`` into the south slices' input
                                             registers (-40.9 across the slice edge); hold +16.7 there
func, FF   +133.0           -33.6 (537)      the top's return and write port registers
shift, SS  +65.4            +16.5
shift, FF  +318.7           +2.2
========== ================ ================ ===========================================================

The insertion delay at SS without derates spans 556.2 to 634.0 ps, with 77.8 ps of skew, and the midpoints spread
55.9 ps around a mean of 595.4 ps. The forwarded clocks stand -6.6 ps (``fe_clk``) and +23.4 ps (``tx_clk``) from
that mean. The check fails on setup and hold in functional mode.

10.3 Runs 37 and T22
--------------------

The layouts of slice run 37 and top run T22 (the flow of commit ``eb999f3``) give the figures below.

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Note
========== ================ ================ ===========================================================
func, SS   -17.4 (313 ends) -0.2 (1)         the top's write and return port registers
                                             (``u_ingress.p_data``, ``u_return.p_data``); across the slice
                                             edges setup +62.5 and hold +23.1
func, FF   +123.9           -3.4 (51)        the return port registers
shift, SS  +215.5           +23.0
shift, FF  +401.5           +9.2
========== ================ ================ ===========================================================

The insertion delay at SS without derates spans 533.1 to 628.1 ps, with 95.0 ps of skew, and the midpoints spread
72.1 ps around a mean of 576.7 ps. The forwarded clocks stand +4.4 ps (``fe_clk``) and -8.3 ps (``tx_clk``) from
that mean. The station paths into the south slices, T17's setup miss, pass with 62.5 ps to spare now that each
south slice has stations of its own. The check fails on setup and hold in functional mode, at the top's port
registers only.

10.4 Runs 37 and T24
--------------------

The layouts of slice run 37 and top run T24 (the flow of commit ``eed9e26``, with the top's chains stitched again in
clock order) give the figures below.

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Note
========== ================ ================ ===========================================================
func, SS   -24.3 (500 ends) +5.3             the top's write and return port registers
                                             (``u_return.p_data``, ``u_ingress.p_data``); across the slice
                                             edges setup +57.9 and hold +28.9
func, FF   +120.9           -1.8 (2)         the return port registers
shift, SS  +209.6           +26.9
shift, FF  +385.6           +9.2
========== ================ ================ ===========================================================

The insertion delay at SS without derates spans 537.4 to 634.2 ps, with 96.7 ps of skew, and the midpoints spread
73.1 ps around a mean of 581.4 ps. The forwarded clocks stand +5.0 ps (``fe_clk``) and +11.3 ps (``tx_clk``) from
that mean. The check fails on setup at SS and hold at FF in functional mode, at the top's port registers only.

10.5 Runs 43 and T26
--------------------

The layouts of slice run 43 and top run T26 (both with the eco stage's threshold swaps) give the figures below.

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Note
========== ================ ================ ===========================================================
func, SS   -8.4 (125 ends)  +15.3            the top's return port registers (``u_return.p_data``); across
                                             the slice edges setup +66.4 and hold +35.2
func, FF   +121.9           -3.4 (1)         the output ``wr_ready[1]``
shift, SS  +163.0           +24.4
shift, FF  +376.8           +8.2
========== ================ ================ ===========================================================

The insertion delay at SS without derates spans 538.5 to 633.2 ps, with 94.7 ps of skew, and the midpoints spread
71.8 ps around a mean of 579.4 ps. The forwarded clocks stand -1.2 ps (``fe_clk``) and +78.4 ps (``tx_clk``) from
that mean. The check fails on setup at SS and hold at FF in functional mode, at the top's ports only.

10.6 Runs 45 and T28
--------------------

The layouts of slice run 45 and top run T28, of the fourteenth RTL, give the figures below (``make flat-timing``).

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Worst setup end
========== ================ ================ ===========================================================
func SS    -10.9 (330 ends) +22.4            ``u_return.p_data[292]`` from ``rt_data[292]``
func FF    +122.6           +1.0             --
shift SS   +252.4           +22.4            --
shift FF   +419.3           +7.7             --
========== ================ ================ ===========================================================

Every path across the slice edges meets setup and hold. The insertion delay at SS without derates spans 550.6 to
639.8 ps, with 89.2 ps of skew, and the midpoints spread 65.8 ps around a mean of 598.6 ps. The forwarded clocks
stand -9.5 ps (``fe_clk``) and -18.6 ps (``tx_clk``) from that mean. The check fails on setup at SS in functional
mode, at the top's return port registers only.

10.7 Runs 46 and T29
--------------------

The layouts of slice run 46 and top run T29, of the same RTL, give the figures below (``make flat-timing``).

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Worst end
========== ================ ================ ===========================================================
func SS    -36.3 (832 ends) +16.1            ``u_return.p_data[347]`` from ``rt_data[347]``
func FF    +117.4           -3.3 (15 ends)   the outputs ``cap0_data[384]``, ``cap1_data[23]`` and the
                                             return port registers ``u_return.p_data``
shift SS   +147.2           +22.4            --
shift FF   +368.3           +7.9             --
========== ================ ================ ===========================================================

Every path across the slice edges meets setup (+70.8 ps) and hold (+22.1 ps). The insertion delay at SS without
derates spans 558.1 to 650.4 ps, with 92.4 ps of skew, and the midpoints spread 66.0 ps around a mean of 601.8 ps,
so the latest flops of the slice copy ``u_slice_sw`` lie 10.4 ps beyond the window of 640 ps. Each slice pin is
fed from the first cell of the trunk's padding through two cells of its own, and in the tree stage of T29 it
already arrived 21.5 to 26.8 ps after its target of 152.9 ps. The forwarded
clocks stand -23.3 ps (``fe_clk``) and +22.9 ps (``tx_clk``) from that mean. The check fails on setup and hold at
the top's ports and on the insertion window.

10.8 Runs 48 and T33
--------------------

The layouts of slice run 48 and top run T33, of the sixteenth RTL, give the figures below (``make flat-timing``).
Runs 47, T31 and T32 are in their run records.

========== ================ ================ ===========================================================
Scene      Setup WNS (ps)   Hold WNS (ps)    Worst end
========== ================ ================ ===========================================================
func SS    -11.1 (90 ends)  +4.8             ``u_ingress.wr_ready[0]`` from ``wr_valid``; then the slice
                                             copies' gate enables ``u_builder.g_side[1].u_gate.u_icg_split7``
                                             (-9.7 ps), the slice's own miss
func FF    +124.6           +1.6             --
shift SS   +189.4           +21.4            --
shift FF   +383.9           +8.9             --
========== ================ ================ ===========================================================

Every path across the slice edges meets setup (+80.7 ps) and hold (+12.9 ps at FF). The insertion delay at SS
without derates spans 521.0 to 627.0 ps, with 106.0 ps of skew, and the midpoints spread 80.6 ps around a mean of
573.8 ps. The earliest flops are those of ``u_slice_ne``, 1.0 ps inside the window. The forwarded clocks stand
+9.3 ps (``fe_clk``) and +0.1 ps (``tx_clk``) from that mean. The check fails on setup at SS alone.
