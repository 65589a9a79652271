.. ============================================================
.. spec.rst   Doldrums-EC specification and implementation plan
.. ============================================================

==============================
Doldrums-EC specification
==============================

1. Design
=========

Doldrums-EC is the erasure-coding write engine of one 800 Gb/s network cluster of a storage DPU. It takes write
payload from the NVMe-oF target front end, computes up to four Reed-Solomon parity strips over GF(2^8) for each
stripe, and sends data and parity capsules to the RDMA transport engines. It also contains the cluster's PLL. The
engine is built in ASAP7 at a core clock of 1.5625 GHz (640 ps).

A stripe holds up to eight 4 KiB data strips and up to four parity strips. Write payload arrives as 512-bit beats at
64 bytes a cycle. Old data and old parity for partial-stripe writes return on a second 512-bit port. Four slices each
take one 32-byte beat a cycle into their parity datapath, so the engine processes 128 bytes a cycle: fresh writes at
line rate and as much read-back.

The ports, packet formats, registers, resets and ordering rules are given in the Doldrums-EC interface
specification. This document gives the structure, clocking, floorplan and budgets.

The main figures are below.

=============================== =====================================================================
Item                            Value
=============================== =====================================================================
Levels                          ``ec_top``, with four instances of the hardened partition ``ec_slice``
Slice instances                 ``u_slice_sw`` (0), ``u_slice_se`` (1), ``u_slice_nw`` (2), ``u_slice_ne`` (3)
Byte lanes a slice (``LANES``)  32 (accepted range 16 to 32)
Cells, planned                  60,000 a slice, 28,000 in the spine, 268,000 in all
Cells, measured                 about 76,000 a slice and 56,000 in the spine at synthesis; 111,000
                                and 77,000 placed, with scan, tree, hold and repair buffers
SRAM macros                     64 ``fakeram7_64x256`` parity banks, 4 ``fakeram_256x64`` hazard
                                tables, 1 ``fakeram7_64x256`` profile table
PLL                             black box ``ec_pll``, 50 x 40 um, reference times ten
Corners                         SS 0.63 V 100 C (setup, hold), FF 0.77 V 0 C (hold), TT (power, IR drop)
Modes                           ``func``, ``shift``
=============================== =====================================================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are named alike in every constraint file and in the sign-off limits.

============== ================================================= ========= ============
Clock          Source                                            Period    Modes
============== ================================================= ========= ============
``clk_core``   ``u_pll/CLK_OUT`` (top), port ``clk`` (slice)     640 ps    func
``clk_ref``    port ``ref_clk``                                  6.4 ns    func, shift
``clk_test``   port ``test_clk`` (top), port ``clk`` (slice)     10 ns     shift
``clk_fe``     generated on output port ``fe_clk``               640 ps    func
``clk_tx``     generated on output port ``tx_clk``               640 ps    func
============== ================================================= ========= ============

The reference clock is asynchronous to the core clock. The clock mux ``u_clocking/u_clock_mux`` beside the PLL
selects ``test_clk`` when ``test_mode`` is 1, so scan shift bypasses the PLL. The forwarded clocks are taps of the
core clock tree after the mux.

2.2 Resets
----------

``rst_n`` is the asynchronous core reset. ``ec_reset_sync`` combines it with the PLL lock, asserts the core reset
asynchronously, because the core clock stops while the PLL is unlocked, and releases it after 16 ``clk_core``
edges. Every other core register has a synchronous reset, which a registered tree distributes, with two stages
inside each slice. The plan released after three edges. After a reference reset the clock restarts with the tree
still holding its old values, so the leaves were then held for only three cycles, at different times in the spine
and the slices, and a spine unit that left reset early returned capsule credits to a slice still to be reset. The
bench's reference-reset run showed it. With 16 edges every level is in reset together. ``ref_rst_n`` resets the reference domain (``ec_pll_ctrl``) and holds the PLL in reset, so it
also resets the core through the lock. The effects and minimum lengths of both resets are given in the interface
specification, section 7.

The plan's reset epoch bit in the write tag is replaced by the ``CTRL.ENABLE`` fence. A single epoch bit repeats
after two resets, and it cannot stop an old data capsule that is still in the network from landing after a new
write to the same strip. After a core reset the engine takes no stripe write until software, having seen the
transport complete or cancel every earlier command, sets ``ENABLE``.

2.3 Modes
---------

``func`` has ``test_mode`` and ``scan_en`` at 0. ``shift`` has both at 1, with the scan clock at 100 MHz. The
reference-domain registers and the reset synchronizers are not on scan chains.

3. Slice
========

The slice datapath is 32 byte lanes by four parity rows. Its units are listed below in data-flow order.

======================= ===================================================================================
Unit                    Function
======================= ===================================================================================
``ec_slice_ingress``    input registers, write and return queues of eight 512-bit entries, credits,
                        beat arbiter between a write and a return strip, split of each 512-bit beat
                        into two 32-byte beats
``ec_stripe_seq``       hazard table (``ec_sram_256x64`` and 256 valid flip-flops), slots, read requests,
                        release, completions
``ec_gf_array``         128 GF(2^8) multipliers, fan-out stage and multiply stage
``ec_parity_bank``      16 ``ec_sram_64x256`` banks, accumulate and drain
``ec_capsule_builder``  capsule headers, data pass-through, read-request and parity capsules, two output
                        channels, output registers
======================= ===================================================================================

3.1 Parity datapath
-------------------

Each queue offers one strip at a time, and the arbiter shares the datapath between the write strip and the
return strip beat by beat, alternating when both have a beat ready. A slice therefore takes data from whichever
port delivers it, and neither port waits for a whole strip of the other. Each 512-bit beat enters the datapath as
two 32-byte beats on consecutive cycles, and a beat may start only on an even cycle of a free-running phase bit.
Every gap in the datapath therefore lasts an even number of cycles.

The bank for parity row ``r``, slot ``s`` and beat parity ``p`` holds the 32-byte beats of one parity strip whose
index has its lowest bit equal to ``p``, at word address ``beat/2``. A bank is read in one cycle and written three
cycles later. Even banks read on even cycles and write on odd ones, and odd banks the other way round, so no bank is
asked to read and write in one cycle. Two rules keep the shared datapath exact, and the bank pipeline needs no
bypass.

* A strip joins a strip of the other queue only if the two use different slots, if either of them has no rows,
  or if neither is the first contribution to a row of its slot. A first contribution ignores the read data, so it
  would overwrite what a strip running ahead of it had already added. A strip of no rows writes no bank.
* A beat is held back when the previous beat used the same slot and 512-bit index, because its read would come
  before that beat's write. A beat one more step later starts four cycles after and reads the written word.

A coefficient is turned into its 8 x 8 binary matrix as the beat enters the fan-out stage, so each multiplier is one
AND level and three XOR levels. Every contribution is an XOR into the slot, so old parity (coefficient 1 on its own
row), old data and new data can arrive in any order.

``LANES`` must divide the 64 bytes of a beat, so 16 and 32 are the values of the accepted range, and elaboration
stops on any other. At 16 lanes a 512-bit beat enters as four 16-byte parts on consecutive cycles, still starting
on an even cycle, so the datapath takes one beat every four cycles. Part ``q`` of beat ``k`` is kept in bank
``q[0]`` at word ``{q[1], k[5:1]}``, in the half that ``k[0]`` selects. The banks have no write mask, so an
accumulate writes the other half of the word back as it was read, and a first contribution ignores only its own
half. The two halves of a word belong to beats at least four cycles apart, so neither is read before the other's
write. The drain reads words ``{0,m}`` and ``{1,m}`` of both banks of the row and sends beats ``2m`` and ``2m+1``
from them.

3.2 Sequencer
-------------

The hazard table is indexed by ``stripe[9:2]`` and tagged with ``stripe[31:10]``. The 256 valid bits are
flip-flops with a synchronous reset, and the SRAM holds only the tag, the host tag and the count of outstanding
completions, so a reset clears the table at once. Table events (headers and completions) start only on even cycles.
An entry is read at ``t`` and written at ``t+3``, and a bypass covers events on the same entry inside that window.

3.3 Queue depth
---------------

Each queue holds at least half the credit round trip plus one entry. The round trip from a port register through
five spine stages to the slice, one cycle in the slice and back through the credit return is about 12 cycles, so
eight entries are planned. The depth is checked against the round trip of the placed stations.

3.4 Write input and aborted packets
-----------------------------------

The spine feeds the write queue of each slice over the pins below. The beat after a last beat is a header, which
never enters the queue.

============== ===== ======= ========================================================================
Pin            Dir   Width   Function
============== ===== ======= ========================================================================
``wr_valid``   in    1       beat valid
``wr_last``    in    1       last beat of a packet
``wr_abort``   in    1       the beat is the spine's closing beat of an aborted packet
``wr_data``    in    512     beat data
``wr_credit``  out   1       one write credit returned to the spine
``wr_release`` out   1       a partial write has all its old data, so its destination may open
============== ===== ======= ========================================================================

The other pins of the slice are below. All of them face the spine.

================= ===== ======= =====================================================================
Pin               Dir   Width   Function
================= ===== ======= =====================================================================
``clk``           in    1       core clock, or the test clock in scan shift
``rst_n``         in    1       synchronous reset, active low, from the spine's reset tree
``rt_valid``      in    1       return beat valid
``rt_last``       in    1       last beat of a return packet
``rt_abort``      in    1       the beat is the spine's closing beat of an aborted return packet
``rt_data``       in    512     return beat data
``rt_credit``     out   1       one return credit returned to the spine
``cap_valid``     out   1       capsule beat valid
``cap_last``      out   1       last beat of a capsule
``cap_chan``      out   1       channel of the beat: 0 for ``WRITE_DATA``, 1 for ``READ_REQUEST`` and
                                ``WRITE_PARITY``
``cap_data``      out   512     capsule beat data
``cap_credit``    in    1       one capsule credit returned by the spine
``cfg_valid``     in    1       not used
``cfg_addr``      in    8       configuration register address
``cfg_wdata``     in    64      not used
``cfg_rdata``     out   64      slice register read data
``slice_id``      in    2       number of the slice, tied off at the top
``test_mode``     in    1       test mode
``scan_en``       in    1       scan shift enable
``scan_in``       in    16      scan chain inputs
``scan_out``      out   16      scan chain outputs
================= ===== ======= =====================================================================

The pins follow these rules.

* ``rt_valid``, ``rt_last`` and ``rt_data`` carry return-port beats, headers included, into the slice's return
  queue.
* After a reset the spine holds 8 write and 8 return credits for each slice. The slice returns one on
  ``wr_credit`` for each write beat that it receives, headers and closing beats included, and one on ``rt_credit``
  for each beat that leaves its return queue.
* The slice holds 8 capsule credits after a reset, offers a beat on ``cap_valid`` only with a credit, and gets
  one back for each ``cap_credit`` pulse. Both channels share the credits. Capsules are whole on each channel, and
  a channel-0 beat goes first when both channels have one, so the slice's own parity never delays its new data.
  On channel 1 a waiting read request goes ahead of a parity capsule. The spine's merge alternates the two slices
  of a stream, so a slice's data can wait there behind parity beats of its own while the other slice sends, which
  is contention in the sense of the 14-cycle rule.
* ``cfg_rdata`` shows, two cycles after ``cfg_addr`` names it, the slice register at 0x40 + 16 ``slice_id`` +
  offset, and 0 for any other address.
* ``wr_release`` is a pulse of one cycle.
* The spine closes an aborted return packet with a beat that has ``rt_last`` and ``rt_abort`` set, built like the
  write port's closing beat. The slice never counts such a strip as arrived.

A header for a destination whose write packet is still being forwarded aborts that packet. The spine then sends a
closing beat built from the aborting header, with ``wr_last`` and ``wr_abort`` set, and presents the header again
once a credit is free. A header that never reaches the slice, such as a configuration read, closes the packet in
the same way. The slice frees the parity slot of an aborted write at once, without draining it, and accumulates
nothing more into it. Read data that still arrives for the write is taken from the return queue and discarded, and
never marks or writes a slot. The match of read data against a slot is checked again when the registered match is
acted on, so a header that meets the slot's release in that cycle is discarded as well. If the write still waits
on the hazard table, its queued beats are discarded instead. This happens when the closing beat enters the write
queue, so it holds for a packet whose aborting header never reaches the slice. A write with ten queued beats holds
every write credit of its slice (eight queue entries and two staging registers), so its closing beat stays in the
spine while the write waits. Such a write is taken once the entry in its way clears, and is then cut like any other.
A write that waits only for a free parity slot when it is aborted is either discarded or taken and cut. Both keep
the entry rules of the next paragraph.

The table entry of an aborted write stays live until the completions of every ``WRITE_DATA`` capsule that the write
started, cut ones included, and every ``READ_DATA`` that it requested and had not yet received have returned. A
retried write to the same stripe or index therefore waits for them as a hit. A partial write can be aborted only
after its release, so its outstanding reads are old-parity reads at most. On the abort the entry's count is reduced
by the capsules that the write will never send (its parity capsules and the strips that never started), less the
old-parity reads still due, so completions that arrive before or after the abort count alike. An old-parity strip
that is still arriving at the abort is still due if it ends cut, so the count is taken only once that strip has
ended. Read data that no slot takes passes the datapath as a strip of no rows, in the slot that the next write
strip does not use, and is looked up in the table once the strip has ended. A whole packet counts one against the
entry only if the entry belongs to an aborted write. A cut one counts zero, so it leaves a hit entry as it was and
is dropped and counted on a miss.

A ``FULL_WRITE`` or ``PARTIAL_WRITE`` header that carries ``wr_last``, a packet of one beat, is dropped by the spine
and counted in ``DROPS``. The slice ignores such a header too, and returns its credit.

A packet that is cut ends at the slice's pins with a closing beat that has both ``wr_last`` and ``wr_abort`` set,
and the slice needs ``wr_abort`` on every such beat. A beat with ``wr_last`` and without ``wr_abort`` is a data
beat. Before the final beat of the final strip of ``dmask`` it ends the write as aborted, and the cut capsule ends
on it. The closing beat leaves as
the last beat of the cut ``WRITE_DATA`` capsule, so a strip cut after 63 beats gives a capsule of 64 data beats
(interface specification, section 2.1). The datapath keeps the flag with every queued beat and ends the write
without parity wherever the closing beat falls.

4. Spine
========

The spine units sit in a strip at the centre of the die, in data-flow order from south to north.

=================== ===================================================================================
Unit                Function
=================== ===================================================================================
``ec_ingress``      write-port registers, header decode, configuration registers that act in stream
                    order, profile lookup in ``ec_sram_64x256``, credit counters and ``wr_ready``
``ec_return``       return-port registers, steering, credit counters and ``rt_ready``
``ec_station``      pipeline station of any width
``ec_config``       identification, status and drop registers, slice configuration bus, responses
``ec_merge``        the two channels of two slices and configuration responses onto one capsule stream
``ec_cap_port``     capsule-port skid buffer and output registers
``ec_clocking``     clock mux, forwarded clocks, ``ec_pll_ctrl``, ``ec_reset_sync``
=================== ===================================================================================

A data beat must reach a capsule port within 14 cycles of its acceptance on the write port when nothing contends.
The plan left one cycle spare for stations found necessary at placement. The first placement of the top showed
that the buses to the north slices and the capsule paths of the south slices, which cross the die, each need a
second station, so every slice now uses the spare cycle and all four see the same 14 cycles. The budget as built
is below.

========================================================= ============= =============
Segment                                                   South slices  North slices
========================================================= ============= =============
Spine ingress, port register to slice input pin           5             6
Slice, input pin to output pin                            4             4
Spine egress, slice output pin to capsule port register   5             4
Total                                                     14            14
========================================================= ============= =============

5. Floorplan
============

The die is a near-square rectangle. Its size is fixed at RTL freeze so that the starting utilization is 63%.
Starting utilization is the standard-cell area of all levels after scan insertion, plus SRAM and PLL area, over the
top core area. The derivation and the placed figures are in the Doldrums-EC floorplan document.

The spine is a vertical strip at the centre. The PLL sits at the die centre with a ring of 8 um around it that holds
no cells and no M1 to M6 routing. The profile table sits in the spine south of the PLL, next to ``ec_ingress``. The
slices sit at the four corners, and all four are mirror images: ``u_slice_se`` R0, ``u_slice_sw`` MY,
``u_slice_ne`` MX and ``u_slice_nw`` R180. The channel between a south and a north slice is at most 10 um.

The write and return ports sit on the south edge, both capsule streams on the north edge, and ``ref_clk`` enters
at the centre of the south edge. The slices route on M1 to M6, the top routes signals on M1 to M7, and M8 and M9
carry power. The buses that pass the PLL cross it on M7, with repeaters only outside the ring.

5.1 RTL freeze and outline
--------------------------

The RTL is frozen at commit ``7023acf``. After the freeze, an RTL change needs a reason from a report, a review
case or a failing test, named in its commit. The outline below was derived from the frozen RTL's netlists after
scan insertion, as the floorplan document shows, and is fixed with it.

The RTL changes made after the freeze are listed below with the report that asked for each. Every change that
adds a pin or a flip-flop to the slice needs a new layout of the slice, and the top's layout follows the slice's
views. The
change for 16 lanes leaves the logic at 32 lanes as it was, which an equivalence proof shows.

============================ ================================================= ===========================================
Unit                         Change                                            Reason
============================ ================================================= ===========================================
``ec_parity_bank``           the skid buffer's fill state has a flop of its    slice sign-off setup, -9.6 ps from
                             own beside the count                              ``skid_count`` to ``head_data``
``ec_return``                a transfer is counted from a register of its      top sign-off hold, -28.6 to -76.7 ps from
                             port's take in the next cycle                     ``rt_dest`` to ``credit_count``
``ec_parity_bank``           the head register in eight parts of 64 bits,      slice sign-off setup, -11.1 ps from
                             each with its own clock gate and its own copies   ``skid_filled`` to ``head_data``, and the
                             of the fill, head and collect valid flags         head gate's enable in slice layout trials
``ec_ingress``, ``ec_top``,  the closing beat of an aborted write packet is    bench run ``cut_short``: a write cut one
``ec_slice``,                flagged on ``wr_abort`` and ends the write        beat before its final beat drained its
``ec_slice_ingress``         without parity wherever it falls                  parity and kept its table entry
``ec_stripe_seq``,           an aborted write keeps its table entry until its  review cases ``stale``, ``retry`` and
``ec_slice_ingress``,        started capsules and due old parity are back,     ``onebeat``
``ec_ingress``               read data enters only a slot still collecting,
                             and a write header with a last bit is dropped
``ec_top``                   each south slice has its own write, return and    top sign-off setup, -19.9 ps from
                             configuration station, placed at its pins         ``u_station_rt_s``, which drove the pins of
                                                                               both south slices, and the south copies'
                                                                               port budgets (up to 575 ps against 380)
``ec_ingress``,              the port register keeps a held beat on a gated    top sign-off hold at the port registers,
``ec_return``                clock instead of an enable mux, and the transfer  -42.8 ps (SS) and -38.5 ps (FF), whose
                             is formed from the sampled valid and ready        enable mux took the setup room of the
                                                                               hold delay
``ec_stripe_seq``            a header counts as busy until the table event of  bench run ``abort_hit`` and review case
                             the header before it has set its valid bit        ``hazard_window``: a header right behind an
                                                                               aborted header for the same index missed its
                                                                               entry
``ec_slice_ingress``,        a closing beat that enters the write queue while  review fault A4, bench run ``wait_abort``:
``ec_stripe_seq``            its write waits on the hazard table discards the  an aborted waiting write was sent once the
                             write                                             entry in its way cleared
``ec_return``, ``ec_top``,   the closing beat of a cut return packet is        bench run ``read_cut`` and review case
``ec_slice``,                flagged on the new slice pin ``rt_abort``, a cut  ``cut_return``: a cut strip released the
``ec_slice_ingress``,        strip does not count as arrived, and its write    write port, and parity built on part of a
``ec_stripe_seq``            ends without parity                               strip left
``ec_slice_ingress``,        beat 62 of a pass-through strip leaves once the   review fault A3, bench runs ``cut_capsule``
``ec_capsule_builder``       beat behind it is known, and a closing beat there and ``cut_short``: a strip cut after 63
                             ends the capsule on beat 62                       beats left as a whole 64-beat capsule
``ec_stripe_seq``            each parity slot keeps its own pending table      review cases ``cut_after_abort`` and
                             event for an aborted write, and the event waits   ``cut_meets_abort``: two aborts shared one
                             while a read strip of its slot is arriving        set of event registers, and an old-parity
                                                                               strip cut after its write's abort counted
                                                                               as arrived
``ec_slice``,                at 16 lanes a beat enters in four parts, a bank   bench run ``slice-tb16``: at 16 lanes
``ec_slice_ingress``,        word holds halves of two beats, and the drain     bytes 32 to 63 of every parity beat were
``ec_gf_array``,             pairs the beats again, with the logic at 32       0, and the drain bus was 256 bits wide
``ec_parity_bank``           lanes unchanged
``ec_capsule_builder``,      capsules leave on two channels, write data on     bench run ``line_rate`` and the slice
``ec_slice``,                channel 0 and read requests and parity on         testbench's throughput run: full-stripe
``ec_merge``,                channel 1, interleaved beat by beat, with the     writes reached 51.5 to 55.6 B a cycle with
``ec_cap_port``, ``ec_top``  new slice pin ``cap_chan`` and two-bit            a source serving in turn, and 14.2 B a
                             ``capN_chan``                                     cycle a slice at 16 lanes, since parity
                                                                               capsules held the slice's output
``ec_slice_ingress``,        beat 62 no longer waits for the beat behind it,   bench run ``paced``: beat 62 took 14 + P
``ec_capsule_builder``       and a cut strip's closing beat leaves as its      cycles after a pause of P cycles of the
                             capsule's last beat                               source
``ec_ingress``               ``wr_ready`` closes for one cycle after beat 63   design review case C1: the first beat of a
                             of each strip                                     strip sent right behind beat 63 took 15
                                                                               cycles
``ec_capsule_builder``       read requests go ahead of parity capsules on      design review case C2: the read requests of
                             channel 1                                         a partial write left one parity capsule
                                                                               apart
``ec_stripe_seq``            read data that no slot takes passes the datapath  review fault B3, review cases
                             as a strip of no rows, and its table event waits  ``b3_recount`` and ``b3_resend``: a
                             for the strip's end, so a cut packet does not     discarded packet cut and sent again counted
                             count                                             twice against an aborted write's entry
``ec_stripe_seq``            a strip of no rows writes no slot state, and a    review case ``discard_slot``: a header that
                             header's allocation wins over every strip event   took its slot as such a strip started kept
                             on the slot that it takes                         the previous write's rows marked, so its
                                                                               parity held the previous write's parity
``ec_stripe_seq``            an aborted write's table entry holds its old      review case ``abort_copy``: a whole copy of
                             parity rows still due, and read data counts       a strip already received or never
                             against it only for such a row                    requested cleared the entry while a
                                                                               completion was held
``ec_stripe_seq``,           a strip of no rows joins any strip of its slot,   review case ``discard_join`` and bench run
``ec_slice_ingress``         and any strip joins it                            ``unmatched_read``: a write's first strip
                                                                               waited for the end of an open READ_DATA
                                                                               that no write takes, and the slice hung
                                                                               where the targets end that packet only
                                                                               with the write's completion
============================ ================================================= ===========================================

======================================= ===================================================
Item                                    Value
======================================= ===================================================
Die and core                            581.256 x 521.640 um (rectangular, aspect 1.11)
Die area                                303,206 um2
Spine                                   137.03 um, with the slices flush in the corners
Channel between south and north slices  8.64 um
Slice outline                           222.102 x 256.500 um
Content at the start                    191,011 um2 (cells of all levels, SRAMs, PLL)
Starting utilization                    63.0%
======================================= ===================================================

6. Clock tree
=============

The PLL output passes the clock mux and a common trunk, then branches to the four slice clock pins, to the spine
registers and to the forwarded-clock outputs. Insertion delay from ``u_pll/CLK_OUT`` to every flip-flop and SRAM
clock pin must lie within 520 to 640 ps at SS, with at most 120 ps of skew across both levels. Both are targets for
the clock tree, so they are measured on the propagated arrivals at SS without the OCV derates, from the earliest
early arrival to the latest late one. The derates are judged by setup and hold, across the slice edges too, in the
same flat timing run, and taking them into the window as well would count them twice. The tree is built for a
mean of 580 ps with a spread of the midpoints of at most 60 ps (about 35 ps inside the slice and 25 ps at the
top), which leaves 30 ps at each end of the window for the difference between early and late arrivals. The slice
tree is built first, and the top trunk padding is set from the slice's measured insertion. The forwarded clocks
must arrive at their pins within 200 ps of the mean insertion delay of the flip-flops, measured the same way.

7. Power
========

The core supply is VDD and VSS at 0.7 V. The PLL has its own pair ``VDD_PLL`` and ``VSS_PLL``, fed from a
dedicated bump cell over the PLL, because a shared ground would add the core's ground rise to the PLL's own drop.
The static IR-drop limit of 2.5% on VDD and VSS is shared as 0.5% inside a slice and 2.0% at the top, because the
drops of the two levels add. The PLL supply is held to 2% as the drop on ``VDD_PLL`` plus the rise on ``VSS_PLL``
at the PLL pins. Power and drop are computed with each SRAM at 1.5 mW when active, which is an estimate, and the PLL
at 4 mA. The slice grid ends on M6 with its pins there. The top grid runs M7 to M9 and is fed at the bump positions.

8. Test
=======

Each slice has 16 scan chains. The top joins them through the spine and the four slices into 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``, with lock-up latches where a chain leaves a slice. Scan flip-flops are
``SDFHx1``, whose output is inverted, so chains invert. Clock gates are ``ICGx1`` behind ``ec_clock_gate``, with
their test enable tied to ``test_mode``.

Scan shift runs on the tester's timing set below, at a test period of 10 ns. Times count from the rising edge of
``test_clk`` as the core registers see it, which the tester calibrates out when it places its edges. The set applies
to the scan ports and to every data port in shift mode.

============================ ====================
Event                        Time after the edge
============================ ====================
Inputs change                1.5 to 2.5 ns
Outputs strobed              7.5 to 8.5 ns
============================ ====================

9. Budgets
==========

The figures that the floorplan and the flow are held to are below.

======================= ============================================== ===============================
Budget                  Value                                          Measured by
======================= ============================================== ===============================
Cells                   slice 60,000, spine 28,000                     sign-off ``size``
SLVT cells              at most 25% of cells                           own script
Starting utilization    63%                                            own script
IR drop                 slice 0.5%, top 2.0%                           sign-off ``ir``
PLL supply              2.0%, drop plus ground rise                    own script on IR-drop results
Keep-out                8 um ring round the PLL                        own floorplan script
Insertion delay         520 to 640 ps, skew 120 ps                     own flat-timing script
Latency                 14 cycles                                      bench figure
Throughput              ingest at least 120 B a cycle, write 62        bench figures
======================= ============================================== ===============================

Both throughput figures are taken on sustained loads (Doldrums-EC verification, section 1). The ingest target is
not met. What limits ingest is the write port's rule 2 together with the parity drains (Doldrums-EC verification,
section 2.4).

Full-stripe writes run at the write port's rate. An 8+4 write takes 513 beats of the port, its header and eight
strips, and gives each slice's output 780 beats: eight ``WRITE_DATA`` and four ``WRITE_PARITY`` capsules of 65
beats. The parity capsules leave on channel 1 while the next write's data passes on channel 0, so a slice's output
never holds back the write port. With every destination busy, a slice gets a write every 2,052 cycles of the port
and its output carries 780 beats in that time, so the two slices of a capsule stream use 76% of it. The port is
then bounded at 64 x 512 / 513 = 63.9 B a cycle. At 16 lanes a slice's datapath takes one beat every four cycles,
16 B a cycle, and four slices reach 64 B a cycle less the header beats.
