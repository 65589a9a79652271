.. ============================================================
.. protocol_model.rst   Murphi models of the slice write protocol
.. ============================================================

=====================================
Doldrums-EC protocol models
=====================================

1. Models
=========

The partial-write protocol of a slice and the two pipelines that hold its state are checked with the Murphi
model checker Rumur before their RTL is written. Both models are explicit-state and exhaustive at the sizes given
below. The message model (``formal/partial_write.m``) checks ownership, data, order and progress of the writes of
one slice against targets that order no commands. The pipeline model (``formal/table_pipeline.m``) checks the
hazard-table pipeline and the parity-bank pipeline cycle by cycle. Each model keeps its design rules as switch
constants, and every switch has a run that turns it off and must fail (section 3).

1.1 Message model
-----------------

The model holds one slice with its hazard table, two parity slots and the write queue, the write
source together with the software that sets ``CTRL.ENABLE``, a network that delivers messages in any order, and
one data target and one parity target for each stripe. Any command in flight may execute next, so a target may
execute a write before an earlier read. One step of the model is one message (header, new data, read request,
read data, release, write-data capsule, parity capsule, completion), a core reset, the ``ENABLE`` write, or the
cancelling of a command by the transport after a reset.

A strip is a single value in GF(4), and the parity coefficient is the field's generator, so a lost, doubled or
stale contribution changes the parity. Returns are matched by tag and stripe against a live entry. Unmatched
returns take the drop-and-count path explicitly. Each message also carries the number of resets before it was
sent, which only the assertions read. After a reset, software retries every write that had not finished, and a
write that the slice had taken is retried as a full-stripe write with the same tag.

The sizes are listed below against the design.

======================================= ================================================ =====================
Item                                    Model                                            Design
======================================= ================================================ =====================
Slices                                  1                                                4
Writes                                  4: W0 and W1 to stripe 0, W2 to stripe 1 at the  any
                                        same table index, W3 to stripe 2 at the other
Data strips and parity rows of a write  1 and 1                                          up to 8 and 4
Table indexes                           2                                                256
Parity slots                            2                                                2
Write queue                             2 items (header, new data)                       8 entries
Completions a beat                      1                                                up to 8
Field                                   GF(4)                                            GF(2^8)
Core resets in a run                    1, or 2 in the second run                        any
======================================= ================================================ =====================

The model leaves out the following:

* writes with several data strips or parity rows, so the release after the last of several old strips is not
  checked here;
* the counters ``RETURN_DROPS``, ``WRITES_DONE`` and ``DROPS`` (the drop paths themselves are modelled);
* completion beats with a count above 1, which the pipeline model covers;
* stripe writes sent while ``ENABLE`` is 0 (the source sends none) and packets aborted other than by a reset;
* credits, queue depths beyond two items, and the interleaving of slices on the ports;
* loss of a return packet by the transport;
* the progress check in the run with two resets, to keep the run short.

1.2 Pipeline model
------------------

The hazard-table part holds the phase bit, the valid flops, the table SRAM (stripe tag, command tag, completions
owed), and three pipeline registers. An event reads the SRAM at t, has the SRAM output at t+1, decides at t+2 and
writes at t+3. The head of the write queue offers one header and the head of the return queue one completion
beat. A reference table takes the effect of each event at the cycle the event starts, and the pipelined table must
agree with it event by event.

The parity-bank part holds one parity row: two slots, each with an even and an odd bank, the read, accumulate and
write stages (read at t, write at t+3), two strip sources (the write queue and the return queue) and the drain.
Each source takes strips of either slot in any order, and the two sources share the datapath beat by beat in any
order, under the join rule and the word guard of the specification (section 3.1). A 512-bit beat enters as two
32-byte beats on consecutive cycles. A word of a bank holds the set of contributions
that reached it, one bit for each strip, and one more bit marks content left from power-up or an earlier write.

The sizes are listed below.

======================================= ================================================ =====================
Item                                    Model                                            Design
======================================= ================================================ =====================
Table indexes                           2                                                256
Writes through the table                4, as in the message model                       any
Completions owed by a write             3, in beats of 1 to 3                            up to 12, beats of 8
Core resets in a run                    2                                                any
Parity rows                             1                                                4
32-byte beats of a strip                4 (2 words a bank)                               128 (64 words)
Contributions into a slot               3                                                1 + 2 for each data strip
Writes through the banks                3                                                any
======================================= ================================================ =====================

The strip is cut to 4 beats, which is enough for the two sources to meet on a word at every offset. The model leaves
out the GF multiply (a contribution is its bit), more than one parity row, the first flags of single rows (a strip
is first for its whole slot or not at all), the alternation of the arbiter (every choice of source is explored), the
queues and ports that feed the sources, and capsule back-pressure other than as a drain that may pause in any cycle.
``READ_DATA`` matching does not use the table and is not in this model.

2. Properties
=============

The properties and the way each is checked are listed below. A run fails on the first violated property, on a
read of an undefined value, and on a cover that is never reached.

=================================================== ========= ======================================================
Property                                            Model     Check
=================================================== ========= ======================================================
One live entry for each table index                 both      invariant
A slot holds one write, and a busy slot belongs to  message   invariant
a live entry whose parity has not left
A live entry takes no return sent before a reset    message   assertion on every return that an entry takes
Parity at the targets equals coefficient times data message   invariant on every stripe whose writes are all done
when the stripe is idle                                       and whose messages have all been delivered
Pipelined table agrees with the reference table     pipeline  assertion at t+2, invariant while no event is in flight
A drained parity word holds every contribution once pipeline  assertion at each drain read
and nothing stale
New data and new parity leave only after the old    message   assertion when the capsule is sent
strip has been read at its target
No SRAM read and written in one cycle               pipeline  assertion each cycle, for the table and every bank
No unexpected message                               message   assertion: new data without a live entry, a release
                                                              that the source does not wait for, a message sent twice
Idle fields are never used                          both      Rumur stops on a read of an undefined field, including
                                                              table SRAM fields after a reset
No deadlock                                         message   no state without an enabled rule (Rumur stuck mode)
Every write completes                               both      liveness, from every reachable state a state with all
                                                              writes done can be reached (in the pipeline model
                                                              the clock always runs, so this check stands for the
                                                              deadlock check)
=================================================== ========= ======================================================

Every run bounds the number of resets, so a reset is no way out of a stuck state once the bound is spent. The
start state is the state after a reset, so any stuck state that needs fewer resets than the bound is also reached
with the bound spent. The state space is finite and a state with every write done can be reached from every
reachable state, so every execution in which each transition that is enabled infinitely often is also taken
infinitely often completes every write.

3. Runs
=======

``make model`` runs the checked models and one run for each switch, one after the other, with 4 threads and a
limit of 300 s a run. The results on the project machine are listed below (Rumur 2025.02.02, verifier compiled
with ``-O2 -mcx16``). The times of the two long runs are the range over six runs of the target on a
loaded machine, and the whole target took 2 to 3 minutes.

=============================== ========= =================================== ============ ========== ============
Run                             Model     Settings                            States       Time (s)   Result
=============================== ========= =================================== ============ ========== ============
``partial_write``               message   as in section 1.1                   836,377      41 to 63   no error
``partial_write_two_resets``    message   ``RESETS`` 2, no progress check     2,944,762    39 to 54   no error
``table_pipeline``              pipeline  hazard table                        119,665      1.0 to 1.6 no error
``bank_pipeline``               pipeline  parity banks                        41,957       2.7        no error
``no_return_fence``             message   fence ignores returns               1,076        below 0.1  error (4.1)
``partial_retry``               message   retry as a partial write            6,305        below 0.3  error (4.2)
``early_release``               message   release after the header            34           below 0.1  error (4.3)
``table_odd_start``             pipeline  events start on any cycle           92           below 0.1  error (4.4)
``table_no_bypass``             pipeline  no bypass                           1,528        below 0.1  error (4.4)
``table_valid_in_sram``         pipeline  valid bits not cleared by reset     2            below 0.1  error (4.4)
``bank_odd_start``              pipeline  beats start on any cycle            105          below 0.1  error (4.5)
``bank_short_strip``            pipeline  strips of 2 beats, no word guard    958          below 0.1  error (4.5)
``bank_join_first``             pipeline  strips join a first strip           28,168       0.8        error (4.5)
``bank_no_word_guard``          pipeline  no word guard                       6,053        0.2        error (4.5)
=============================== ========= =================================== ============ ========== ============

The bank rows are from the run after the write and return strips came to share the datapath beat by beat, made with
2 threads on a loaded machine, in which the whole target took 4 minutes. The state counts of the error runs depend
on the thread schedule and change from run to run. Most of the time of ``partial_write`` is the progress check. With
two resets and the progress check the message model takes about 200 s, which is why the second run leaves it out.

4. Findings
===========

4.1 The ENABLE fence must cover returns
---------------------------------------

The fence of section 7 of the interface specification waits until every command issued before the reset has
completed or been cancelled. A completion of such a command can still be on its way to the return port. In the
counterexample W2 is taken, its new data is written at the target and its completion stays in flight. The core
is reset, the capsules drain, ``ENABLE`` is set and W2 is retried with the same tag. The old completion then
matches the retry's entry. With the check on return ownership removed, the entry is cleared before the retry's
parity capsule leaves and the slot is never freed. With the fence waiting for every return packet as well, no
error is found.

4.2 A write cut by a reset must be retried whole
------------------------------------------------

In the counterexample the write-data capsule of W1 executes at its target, the core is reset and the transport
cancels W1's parity capsule. A partial retry reads the new data as old data and the old parity, so the parity it
writes is the parity of the old stripe and stays wrong. Retrying as a full-stripe write restores it.

4.3 Release only after the old data is in
-----------------------------------------

With the release given when the header is taken, the new data of W0 leaves before its target has read the old
data, and a target that orders no commands may then return the new data as old. This is the failure of the
design review's case R3, and the rule of section 5.2 of the interface specification prevents it.

4.4 Hazard table
----------------

Each of the three rules is needed.

* Events on any cycle: a header of W3 starts at cycle 0 and writes at cycle 3, and a header of W0 starts at
  cycle 3, so the single-port table is read and written in one cycle.
* No bypass: W3 owes 3 completions, and a beat with ``count`` 2 and a beat with ``count`` 1 start at cycles 4 and 6.
  The second reads the count 3 before the first writes 1 at cycle 7, and then writes 2, so the entry stays live and
  every later write to the index waits forever. Depending on the search order the run may first report the milder
  case of a waiting header that reads a valid bit two cycles before a completion clears it, and waits one more
  round.
* Valid bits kept in the SRAM: after a reset a valid bit is still set, and the run stops there because the table
  no longer agrees with the reference. With that check removed, the first header at the index waits on an entry
  that no write owns, and the progress check fails because no completion can clear it.

With the three rules in place the pipelined table agrees with the reference in every reachable state.

4.5 Parity banks
----------------

* Beats on any cycle: a 512-bit beat starts at cycle t and the next at t+3 after a one-cycle gap. The even bank is
  written at t+3 for the first beat and read in the same cycle for the second.
* Strips of 2 beats of 32 bytes without the word guard: the second strip reads word 0 of the even bank at cycle
  t+2, before the first strip writes it at t+3, so the first contribution is lost and stale content enters the
  parity.
* Without the word guard, at full strip length: the two sources take the second and third strip of one slot, and
  their first beats enter at t and t+2 with the same word. The second reads before the first writes, and one
  contribution is lost. The same happens when one strip of a slot ends on the word at which the next one starts.
* A strip that joins a first strip of its slot: the joining strip runs ahead and adds to word 1 before the first
  strip reaches it. The first strip then ignores the read data and overwrites the word, and the joining strip's
  contribution is lost.

With both rules in place no contribution is lost or doubled, and the banks need no bypass.

With two slots, a write holds its table entry until its completions return, which is after its slot has been
freed. Two writes to one table index therefore never hold both slots, and the second slot only overlaps writes to
different indexes.

5. Decisions for the specification
==================================

The models rest on the decisions below, which the interface specification should state.

1. Software sets ``CTRL.ENABLE`` after a core reset only once every command issued before the reset has executed
   or been cancelled, and every ``READ_DATA`` and ``COMPLETION`` packet of those commands has transferred on the
   return port or been discarded by the transport. No entry is live after a core reset, so every return that arrives
   before ``ENABLE`` is set again is dropped and counted in ``RETURN_DROPS``.
2. Software retries every write whose completions were not all seen before a core reset as a full-stripe write of
   the stripe, which rebuilds its parity. The retry may reuse the write's tag.
3. A slot is taken together with the table entry and freed when the write's last parity capsule has left. The entry
   is cleared when all completions have arrived. A header waits until the entry at its index is invalid and a slot
   is free.
4. The release follows the arrival of the last old data strip in ``dmask``. Old parity may arrive before or after
   the new data. Parity capsules leave once old parity, old data and new data are all accumulated.
5. A ``READ_DATA`` packet is taken only by a live partial write with the same tag and stripe that still waits for
   that strip. A ``COMPLETION`` is counted by the live write with the same tag and stripe, whichever capsule it
   reports. ``READ_DATA`` is matched against registers of the two slots, not through the hazard table.
6. One table event starts on each even cycle at most. A header that waits tries again only after its previous try
   has been decided at t+2, so at most one header event is in flight. The model starts a completion before a header
   when both are ready. Starting the header first was also run and gives the same result, because of the rule
   above.
7. The table bypass is one path. In cycle t+1 of an event, when the event in its write stage (started at t-2) writes
   the same index, its write data replaces the SRAM read data. Even starts leave exactly one earlier event in the
   t..t+3 window, so this path covers the window.
8. The phase bit is cleared by the core reset, and the first cycle after a reset is even. A table event or a
   datapath beat may start in that cycle.
9. The valid bits are flops cleared by the core reset. The SRAM fields of an entry are never used while its valid
   bit is 0, and are unknown after power-up and after a reset.
10. The valid bit travels with the SRAM data through the pipeline, with the same bypass.
11. The two 32-byte halves of a 512-bit beat enter the datapath on consecutive cycles, the first on an even cycle.
    The first contribution to a slot ignores the bank's read data.
12. A slot drains once no beat of it is left in the bank pipeline, which is no earlier than 5 cycles after its last
    512-bit beat started. The drain reads the even and odd bank of a row in the same cycle.
13. The banks need no bypass because the next contribution to a word comes at least 4 cycles after the previous one.
    The arbiter holds back a beat whose slot and index equal those of the beat before it, and a strip joins a
    strip of the other queue in the same slot only if neither is a first contribution.

6. Bench cases
==============

Each counterexample of section 4 is a directed case of the testbench, listed below. Cycle numbers count core clock
cycles from the first beat of the case. Slice ``d`` is the destination of every stripe, and every case checks the
capsules and the parity against the reference model, besides the checks named.

1. Returns from before a reset (4.1). Send a ``PARTIAL_WRITE`` with tag T, stripe S, ``dmask`` one strip and
   ``pmask`` one row. The bench's target returns the old data at once and holds the old parity. Send the new data.
   The target executes the ``WRITE_DATA`` capsule and holds its ``COMPLETION``. Hold ``rst_n`` low for 16 cycles.
   In the first cycle in which ``rt_ready[d]`` is 1, deliver the held ``COMPLETION``, and then the held
   ``READ_DATA``. Expect both dropped, ``RETURN_DROPS`` of slice ``d`` reading 2, ``WRITES_DONE`` reading 0 and no
   capsule. Repeat with the old parity returned before the reset, so that the ``WRITE_PARITY`` capsule has left and
   both completions are held. Then set ``ENABLE`` and send a ``FULL_WRITE`` with tag T to stripe S. Expect
   ``WRITES_DONE`` to read 1 only after the second completion of the retry.
2. Reset between data and parity (4.2). As case 1, with the reset after the target has executed ``WRITE_DATA`` and
   before ``WRITE_PARITY`` executes, and the parity capsule cancelled by the bench's transport. Retry as a
   ``FULL_WRITE``. Expect the parity at the bench's targets to equal the parity of their data.
3. Target that writes before it reads (4.3). Send a ``PARTIAL_WRITE``. The bench's target returns the old parity at
   once and holds the ``READ_DATA`` of the data strip for 300 cycles, and executes any write to a strip before an
   earlier read of it. Expect ``wr_ready[d]`` to stay 0 from the cycle after the header transfers until the last
   beat of that ``READ_DATA`` has transferred, no ``WRITE_DATA`` capsule before then, and correct parity.
4. Table events at odd distances (4.4, events on any cycle). Make two writes live at different table indexes of
   slice ``d``. Deliver their ``COMPLETION`` beats on return-port cycles t, t+1, t+3 and t+4, and send the header
   of a third write so that it transfers 1, 2 and 3 cycles after a completion. Expect each entry to clear on its
   last completion (``WRITES_DONE``, live entries in ``SLICE_STATUS``) and the third write to run.
5. Completions back to back (4.4, no bypass). Send a write with two data strips and one parity row. Deliver its
   completions as a beat with ``count`` 2 and a beat with ``count`` 1 on consecutive return-port cycles. Repeat with
   three beats of ``count`` 1, and with one idle cycle between beats. Expect the entry to clear after the last beat.
   Queue a header to the same stripe before the last completion arrives, and expect it to be taken after that
   completion.
6. Stale valid bit (4.4, valid bits in the SRAM). Start the four-state simulation with the table SRAM unknown.
   Make writes live at eight table indexes by holding their completions, then reset. In the first cycle in
   which ``wr_ready[d]`` is 1, send a header to one of those indexes, and then to the others. Expect each to be
   taken at once (its ``READ_REQUEST`` capsules leave), no unknown value on ``wr_ready``, ``rt_ready`` or
   ``capN_valid``, and the live-entry count of ``SLICE_STATUS`` equal to the writes taken.
7. Gaps in the datapath input (4.5, beats on any cycle). Send a ``FULL_WRITE`` on an 8+4 profile to slice ``d``
   while the other destinations take the port, so that the beats of ``d`` transfer 3, 4 and 5 cycles apart. The
   datapath takes a beat in 2 cycles, so its input sees gaps of 1, 2 and 3 cycles. Repeat with a one-cycle gap at
   every strip switch between the write and return queues. Expect the parity capsules to match the reference
   model.
8. Contributions close together (4.5, short strips). Send a partial write whose old data, old parity and new data
   reach the slot as strips with no gap between them, the return queue and the write queue taking turns. Follow it
   at once with a write that takes the slot just freed. Expect both parity capsules to match, the second without any
   content of the first.

7. Running the models
=====================

``make model`` needs the Debian package ``rumur`` and a C compiler. It writes each run's model, verifier and log
to ``build/model/``, prints a summary and fails when a checked model reports an error, when a switch run does not
report its expected error, when a run exceeds 300 s, or when a tool is missing. ``MODEL_THREADS`` and
``MODEL_TIMEOUT`` change the thread count and the limit. The target is not part of CI.
