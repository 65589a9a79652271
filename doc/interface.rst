.. ============================================================
.. interface.rst   Ports, packets and registers of Doldrums-EC
.. ============================================================

=====================================
Doldrums-EC interface specification
=====================================

1. Overview
===========

Doldrums-EC takes write payload from the NVMe-oF target front end on the write port, computes up to four
Reed-Solomon parity strips over GF(2^8) for each stripe, and sends data, parity and read-request capsules to the
RDMA transport engines on two capsule streams. Old data and old parity for partial-stripe writes, and the targets'
completions, come back on the return port. Configuration packets travel in-band on the write port and are answered
on capsule stream 0.

The engine has four slices. Slice ``n`` owns every stripe whose number has bits [1:0] equal to ``n``. The south
slices (0 and 1) send on capsule stream 0, the north slices (2 and 3) on capsule stream 1.

All data ports are synchronous to the core clock ``clk_core``, which the engine drives out on ``fe_clk`` and
``tx_clk``. A bit position written as [a:b] counts from bit 0 of the 512-bit beat. Byte ``b`` of a beat is bits
[8b+7:8b].

2. Ports of ec_top
==================

The ports of the engine are listed below. Directions are seen from the engine.

============================ ===== ======= ======================================================================
Port                         Dir   Width   Function
============================ ===== ======= ======================================================================
``wr_valid``                 in    1       write port beat valid
``wr_first``                 in    1       first beat of a packet (the header)
``wr_last``                  in    1       last beat of a packet
``wr_dest``                  in    2       destination slice of the beat
``wr_data``                  in    512     beat data
``wr_ready``                 out   4       ready, one bit for each destination slice
``rt_valid``                 in    1       return port beat valid
``rt_first``                 in    1       first beat of a packet
``rt_last``                  in    1       last beat of a packet
``rt_dest``                  in    2       destination slice of the beat
``rt_data``                  in    512     beat data
``rt_ready``                 out   4       ready, one bit for each destination slice
``cap0_valid``               out   1       capsule stream 0 beat valid
``cap0_first``               out   1       first beat of a capsule
``cap0_last``                out   1       last beat of a capsule
``cap0_chan``                out   2       channel of the beat (section 2.2)
``cap0_data``                out   512     beat data
``cap0_ready``               in    1       transport ready
``cap1_*``                   --    --      capsule stream 1, as stream 0
``ref_clk``                  in    1       156.25 MHz reference clock
``ref_rst_n``                in    1       reference-domain reset, active low, asynchronous
``pll_trim``                 in    8       PLL trim, timed to ``ref_clk``
``rst_n``                    in    1       core reset, active low, asynchronous
``fe_clk``                   out   1       forwarded core clock to the front end (south edge)
``tx_clk``                   out   1       forwarded core clock to the transport (north edge)
``test_clk``                 in    1       100 MHz scan clock
``test_mode``                in    1       1 selects ``test_clk`` as the core clock
``scan_en``                  in    1       scan shift enable
``scan_in``                  in    16      scan chain inputs
``scan_out``                 out   16      scan chain outputs
============================ ===== ======= ======================================================================

2.1 Write and return ports
--------------------------

A beat transfers on the write port in a cycle in which ``wr_valid`` and ``wr_ready[wr_dest]`` are both 1. The
return port works the same way with the ``rt_`` signals. ``wr_ready`` and ``rt_ready`` are driven from flip-flops.

The source keeps one queue for each destination. It may present a beat whose ready is 0 and replace it in the next
cycle with a beat for another destination, and it must do so when another destination is ready. Beats for one
destination are never interleaved between packets. Beats for different destinations may be interleaved beat by beat.

A packet starts with a beat that has ``wr_first`` (``rt_first``) set, and ends with a beat that has ``wr_last``
(``rt_last``) set. A one-beat packet has both. A ``FULL_WRITE`` or ``PARTIAL_WRITE`` packet of one beat is dropped
and counted in ``DROPS``. ``wr_dest`` must equal bits [1:0] of the stripe number in the header for stripe packets.
Configuration packets may use any destination.

After a core reset the engine discards beats for a destination until a beat with ``first`` set arrives for it.
None of them is counted in ``DROPS`` or ``RETURN_DROPS``. A beat with ``first`` set for a destination whose packet
is unfinished aborts that packet.

An aborted write packet leaves its stripe in an undefined state and sends no ``WRITE_PARITY`` capsule. Its last
``WRITE_DATA`` capsule is cut short. The cut capsule holds the data beats that arrived and one more beat of undefined
content, which carries ``last``. A packet aborted right after its header or on a strip boundary sends, for its next
strip of ``dmask``, a capsule whose one data beat has undefined content. A write that still waits on the hazard
table when it is aborted sends no capsule, and one that waits only for a free parity slot either sends none or is
taken and cut. A strip cut after 63 data beats gives a
capsule of 64 data beats whose last beat has undefined content, and a target cannot tell it from a whole strip.
A stripe write packet whose last beat comes before the final beat of its final strip is aborted by that beat. Its
last ``WRITE_DATA`` capsule holds the beats that arrived and ends on that beat, without a closing beat. Targets
must complete a cut capsule like any other. The write's hazard-table entry stays live until the completions of its capsules and its outstanding old
parity have returned (section 5.3), so a retry of the write waits for them.

An aborted ``READ_DATA`` packet is not an arrived strip, whether the write that requested it is live or aborted,
so the target must send the strip again whole. A cut packet of a strip that a write with a live hazard-table entry
still waits for does not count against that entry and is not counted in ``RETURN_DROPS``, and the entry stays
live until the strip has arrived whole. A live write also keeps its destination's write port closed (ready rule 2) until then. Because the
beats of the cut packet have already been added to the write's parity slot, the live write then ends like an
aborted write packet. Its new data passes as ``WRITE_DATA`` capsules, it sends no ``WRITE_PARITY`` capsule, its entry stays
live until the completions of its ``WRITE_DATA`` capsules and its outstanding old parity have returned,
``WRITES_DONE`` does not count it, and the stripe must be retried as a full-stripe write.

Ready rules on the write port:

1. ``wr_ready[d]`` is 0 in the cycle after a header beat for ``d`` transfers, and in the cycle after beat 63 of a
   strip for ``d`` transfers.
2. After a partial-write header for ``d``, ``wr_ready[d]`` stays 0 until slice ``d`` has all old data of the write
   (section 5.3).
3. ``wr_ready[d]`` is 0 while slice ``d`` has no free write-queue credit and while the core is in reset. While the
   configuration queue is full, ``wr_ready[d]`` is also 0 if ``d`` is between packets. A destination in the middle
   of a packet stays open, because its next beat is a data beat. A beat with ``wr_first`` set and a configuration
   opcode that aborts a packet while the queue is full can't be queued, and is dropped and counted in ``DROPS``.

``rt_ready[d]`` is 0 while slice ``d`` has no free return-queue credit and while the core is in reset.

2.2 Capsule streams
-------------------

A beat transfers on capsule stream ``N`` in a cycle in which ``capN_valid`` and ``capN_ready`` are both 1. A beat
that is offered stays on the port, unchanged, until it transfers, except across a core reset. Each stream carries
four channels, two for each of its slices, and ``capN_chan`` names the channel of every beat as below.

============== ============================ ================================================
``capN_chan``  Slice (stream 0, stream 1)   Capsules
============== ============================ ================================================
0              slice 0, slice 2             ``WRITE_DATA``, and ``CFG_RESPONSE`` on stream 0
1              slice 1, slice 3             ``WRITE_DATA``
2              slice 0, slice 2             ``READ_REQUEST`` and ``WRITE_PARITY``
3              slice 1, slice 3             ``READ_REQUEST`` and ``WRITE_PARITY``
============== ============================ ================================================

Beats of different channels are interleaved beat by beat. Capsules of one channel are never interleaved with each
other, and ``capN_first`` marks the header of each capsule. The parity capsules of a write can therefore leave
while the data of the slice's next write passes on its other channel. Configuration responses are never placed
inside a ``WRITE_DATA`` capsule of slice 0.

After a core reset, an unfinished capsule is never completed. The next capsule on that channel starts with
``first`` set, and the transport must discard the unfinished one.

3. Packets
==========

3.1 Header
----------

Every packet starts with a header beat. Its fields are below. Reserved bits are sent as 0 and ignored.

========== ============= =====================================================================================
Bits       Field         Meaning
========== ============= =====================================================================================
[3:0]      ``opcode``    packet kind (section 3.2)
[23:8]     ``tag``       the host's command tag, returned in every capsule, response and completion
[55:24]    ``stripe``    stripe number; bits [1:0] select the slice
[61:56]    ``profile``   coefficient profile index, 0 to 63
[71:64]    ``dmask``     data strips of the write (bit ``j`` for strip ``j``)
[75:72]    ``pmask``     parity rows of the write (bit ``r`` for parity row ``r``)
[79:76]    ``strip``     read data: strip index, 0 to 7 for data, 8 to 11 for parity rows 0 to 3
[83:80]    ``count``     completion: number of completed capsules, 1 to 8
[95:88]    ``addr``      configuration register address
[159:96]   ``wdata``     configuration write data; configuration response data
[160]      ``status``    configuration response: 1 when the address names no register
[511:256]  ``coef``      set by the engine from the profile table before the header reaches a slice
========== ============= =====================================================================================

3.2 Opcodes
-----------

The opcodes and the packets that carry them are below.

====== ================= ============ ===========================================================================
Code   Name              Port         Packet
====== ================= ============ ===========================================================================
1      ``FULL_WRITE``    write        header, then 64 beats of each strip in ``dmask``, in ascending strip order
2      ``PARTIAL_WRITE`` write        header, then (after the old data is in) 64 beats of each strip in ``dmask``
3      ``CFG_WRITE``     write        header only
4      ``CFG_READ``      write        header only
5      ``READ_DATA``     return       header, then 64 beats of the strip named by ``strip``
6      ``COMPLETION``    return       header only, ``count`` completions
8      ``WRITE_DATA``    capsule      header, then 64 beats of one data strip
9      ``WRITE_PARITY``  capsule      header, then 64 beats of one parity strip
10     ``READ_REQUEST``  capsule      header only
11     ``CFG_RESPONSE``  capsule      header only
====== ================= ============ ===========================================================================

A write-port packet with another opcode, a stripe packet whose ``wr_dest`` differs from ``stripe[1:0]``, a write
with an empty ``dmask`` or ``pmask``, and any stripe write while ``CTRL.ENABLE`` is 0 are dropped whole and counted
in ``DROPS``. A return packet with another opcode is dropped whole and counted in the slice's ``RETURN_DROPS``.

3.3 Capsule header
------------------

Every capsule starts with a header beat that uses the fields of section 3.1, with these additions.

========== ============= =====================================================================================
Bits       Field         Meaning
========== ============= =====================================================================================
[79:76]    ``strip``     strip index of the capsule, 0 to 7 for data, 8 to 11 for parity rows 0 to 3
[191:184]  ``target``    storage target of the strip: (``stripe[7:0]`` + ``strip``) modulo 256
========== ============= =====================================================================================

A capsule header carries the write's ``tag``, ``stripe``, ``profile``, ``dmask`` and ``pmask``, the capsule's
``strip`` and ``target``, and zero elsewhere. A configuration response carries the request's ``tag``, ``addr``,
``wdata`` (read data, or 0 for a write) and ``status``, and zero elsewhere.

4. Erasure code
===============

Parity is computed bytewise over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D). The
coefficient of data strip ``j`` in parity row ``r`` is byte ``c[r][j]`` = bits [64r + 8j + 7 : 64r + 8j] of the
256-bit profile. For byte ``b`` of beat ``k`` of a strip:

* full-stripe write: P_r = XOR over j in ``dmask`` of c[r][j] * D_j
* partial write: P_r' = P_r XOR (XOR over j in ``dmask`` of c[r][j] * (D_j XOR D_j'))

Here D_j is old data, D_j' new data and P_r old parity. Only rows in ``pmask`` are computed and sent. Strips that
are not in ``dmask`` of a full-stripe write count as zero.

5. Slice behaviour
==================

5.1 Full-stripe write
---------------------

The header is looked up in the slice's hazard table (section 5.4). On a miss, and once one of the two parity slots
is free, the slice takes the write. The new data then passes to the capsule stream as ``WRITE_DATA`` capsules, one
for each strip in ``dmask``, in the order of arrival. When the last data beat has been accumulated, the slice sends
one ``WRITE_PARITY`` capsule for each row in ``pmask``, in ascending row order.

5.2 Partial write
-----------------

On a miss, and once a slot is free, the slice sends one ``READ_REQUEST`` capsule for each strip in ``dmask``, in
ascending order, and then one for each parity row in ``pmask`` (``strip`` = 8 + r). The targets answer with
``READ_DATA`` packets on the return port, in any order. When every read request has been sent and every old data strip has arrived, the
slice releases the write port for its destination, and the new data follows. The new data is never sent to a target before the
old data of its strip has been read, because targets order no commands. Old parity may arrive before or after the
new data. When all contributions are in, the parity capsules leave as in section 5.1.

5.3 Return packets
------------------

A ``READ_DATA`` packet is taken when its ``tag`` and ``stripe`` match a live partial write of the slice and its
``strip`` is one that the write has requested and not yet received. ``READ_DATA`` for an aborted write whose
hazard-table entry is live is never taken. A packet of a strip that the aborted write requested and has not yet
received whole is discarded whole and its credits are returned. It counts against that entry if it arrived whole,
and a cut one counts nothing (section 2.1). Any other ``READ_DATA`` packet, for an aborted write or not, is
dropped whole, its credits are returned, and ``RETURN_DROPS`` counts it.

A ``COMPLETION`` reports ``count`` finished ``WRITE_DATA`` or ``WRITE_PARITY`` capsules of the write with its
``tag`` and ``stripe``. The hazard-table entry of a write is cleared when completions for all its write capsules
(popcount of ``dmask`` plus popcount of ``pmask``) have arrived. The entry of an aborted write is cleared when
completions for every ``WRITE_DATA`` capsule that it started, cut ones included, have arrived and every strip that
it requested and had not yet received has arrived whole (section 2.1). A completion that matches no live entry is dropped and counted in
``RETURN_DROPS``. A count that exceeds what the entry still expects clears the entry. ``WRITES_DONE`` counts every
cleared entry except those of aborted writes. A count of 0 has no effect on a live entry, and a completion with a count of 0 that matches no live
entry is dropped and counted like any other. A return packet whose ``stripe[1:0]``
differs from its ``rt_dest`` matches no write of that slice, so it is dropped and counted there.

5.4 Hazard table
----------------

Each slice has a 256-entry table, indexed by ``stripe[9:2]`` and tagged with ``stripe[31:10]``. A write that finds a
valid entry at its index, with any tag, waits in the write queue until that entry is cleared, and holds the write
queue (and so the write port for that slice) meanwhile. Configuration packets are not held, because they never
reach a slice. Return packets keep flowing while a header waits.

Requests that meet on one resource have the outcomes below.

======================================================= =========================================================
Case                                                    Outcome
======================================================= =========================================================
two writes to one stripe                                the later waits until every completion of the earlier
                                                        has returned, then runs as a miss
two writes whose stripes share ``stripe[9:2]``          as above
a write after an aborted write to one stripe or index   the later waits until every completion of a capsule
                                                        that the aborted write started has returned and its
                                                        outstanding old parity has arrived whole, then runs as
                                                        a miss
read data of an aborted write                           as section 5.3 gives
``COEF_COMMIT`` and a header that uses the same profile the one that transfers first on the write port wins;
                                                        a header that waits on a hazard keeps the profile it read
read data for a strip that has already arrived          dropped and counted
read data cut by an abort                               not an arrived strip, for a live or an aborted write; a
                                                        live write waits for the strip whole and then ends
                                                        without parity (section 2.1)
completion after its entry was cleared                  dropped and counted
``READ_DATA`` or ``COMPLETION`` during a core reset     not accepted (``rt_ready`` is 0)
``READ_DATA`` or ``COMPLETION`` after a core reset      dropped and counted, since the reset cleared every entry
capsules of two channels on one stream                  order free, beats interleaved
capsules of two writes in one slice                     order free between writes, whole capsules on each
                                                        channel
configuration responses and slice 0 capsules            order free, whole capsules
configuration packets                                   answered in arrival order
a ``CFG_WRITE`` of ``CTRL`` and a stripe header         the one that transfers first on the write port wins
a ``CFG_READ`` of ``DROPS`` and a dropped write-port    the one that transfers first on the write port wins
packet
======================================================= =========================================================

6. Configuration
================

A ``CFG_WRITE`` or ``CFG_READ`` packet addresses one 64-bit register. Every configuration packet is answered with one
``CFG_RESPONSE`` on capsule stream 0, in arrival order. Writes to read-only registers and access to unused addresses
have no effect, and an unused address answers with ``status`` = 1 and data 0. Register bits that a table does not
name are not stored and read as 0.

6.1 Spine registers
-------------------

The spine registers are below. Reset values apply after a core reset.

======= =============== ====== =========== ===========================================================================
Address Name            Access Reset       Function
======= =============== ====== =========== ===========================================================================
0x00    ``ID``          RO     0x45430100  engine identifier
0x01    ``CTRL``        RW     0           bit 0 ``ENABLE``: stripe writes are taken only while it is 1
0x02    ``STATUS``      RO     --          bit 0: PLL lock, synchronized to the core clock
0x03    ``DROPS``       RO     0           write-port packets dropped (sections 2.1 and 3.2), 32 bits, saturating
0x04    ``COEF_SELECT`` RW     0           bits [5:0]: profile index for the next three registers
0x05    ``COEF_DATA0``  RW     0           bits [63:0] of the staged 256-bit profile
0x06    ``COEF_DATA1``  RW     0           bits [127:64] of the staged profile
0x07    ``COEF_DATA2``  RW     0           bits [191:128] of the staged profile
0x08    ``COEF_DATA3``  RW     0           bits [255:192] of the staged profile
0x09    ``COEF_COMMIT`` WO     --          a write stores the staged profile into the table at ``COEF_SELECT``
0x0A    ``COEF_LOAD``   WO     --          a write loads the table entry at ``COEF_SELECT`` into the staging registers
======= =============== ====== =========== ===========================================================================

The profile table is an SRAM and is not cleared by a reset. Its contents after power-up are unknown, so every
profile in use must be written first.

6.2 Slice registers
-------------------

Slice ``n`` answers at addresses 0x40 + 16n + offset. Its registers are below.

======= ================ ====== ===== =============================================================================
Offset  Name             Access Reset Function
======= ================ ====== ===== =============================================================================
0x0     ``WRITES_DONE``  RO     0     writes whose hazard-table entry has been cleared, 32 bits, wrapping
0x1     ``RETURN_DROPS`` RO     0     return packets dropped (section 5.3), 32 bits, saturating
0x2     ``SLICE_STATUS`` RO     0     bit 0 and bit 1: parity slot 0 and 1 busy; bits [15:8]: live entries, saturating at 255
======= ================ ====== ===== =============================================================================

7. Resets
=========

The engine has two reset domains. Their effects and minimum lengths are below.

=============== ======================= ===============================================================================
Reset           Minimum length          Effect
=============== ======================= ===============================================================================
``rst_n``       16 cycles of the core   Clears every core register: queues, credits, packet state, hazard-table valid
                clock, with the PLL     bits, parity slots, configuration registers. ``wr_ready``, ``rt_ready`` and
                locked                  ``capN_valid`` are 0 from the first core clock edge of the reset until the
                                        reset has been released for 8 cycles. The profile table keeps its contents.
                                        The reference domain and the PLL are not affected.
``ref_rst_n``   4 cycles of ``ref_clk`` Clears the trim register and holds the PLL in reset. The PLL loses lock, which
                                        resets the core as ``rst_n`` does. The core clock stops while the PLL is
                                        unlocked, and the core leaves reset 16 core clock edges after lock returns.
=============== ======================= ===============================================================================

Because the hazard table is empty after a core reset, commands that were sent before the reset may still be in the
network. ``CTRL.ENABLE`` is 0 after every core reset, and software must set it only once the transport has completed
or cancelled every command issued before the reset, delivered or discarded every ``READ_DATA`` and ``COMPLETION``
of those commands, and discarded the unfinished capsule of every channel of both capsule streams. Stripe writes that arrive while it is 0 are dropped and counted. A write that a
reset cut short must be retried as a full-stripe write, because a partial write whose data reached the targets
without its parity leaves the old parity unusable. The retry may reuse the tag.

The PLL multiplies ``ref_clk`` by ten. The behavioural model raises lock 32 reference cycles after its reset is
released.

8. Latency and throughput
=========================

A data beat of a write reaches its capsule port at most 14 core clock cycles after it transfers on the write port,
when nothing contends for the path. The cycle count runs from the cycle in which the beat transfers to the cycle in
which its data is first offered on ``capN_data``.

Each slice takes one 512-bit beat every two cycles into its parity datapath, so the four slices process up to
128 bytes a cycle. A slice's parity capsules leave on their own channel while the next write's data passes, so
full-stripe writes run at the write port's rate, 64 bytes a cycle less the header beat of each packet. At 16 byte
lanes a slice takes one beat every four cycles, which still carries full-stripe writes at line rate.
