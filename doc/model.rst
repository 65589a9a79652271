.. ============================================================
.. model.rst   Reference model of Doldrums-EC
.. ============================================================

==============================
Doldrums-EC reference model
==============================

1. Design
=========

The reference model is a Python package (``model/ec_model``) that computes what the engine sends for a given
stimulus. It covers the field arithmetic and coefficient profiles of the Doldrums-EC specification, section 4, the
packets of section 3, the slice behaviour of section 5 and the registers and resets of sections 6 and 7. It works
on whole packets and capsules, not on cycles, so latency, ready timing and the interleaving of beats on a stream
are outside it. The testbench compares every capsule beat with the model and takes the order between writes of a
slice, and between slices, as free.

The model uses the Python 3.11 standard library alone. Its unit tests run with ``python3 -m pytest model/tests``.

2. Interface
============

2.1 Modules
-----------

The modules and their main entry points are listed below.

=========== ============================================ ==================================================
Module      Entry points                                 Function
=========== ============================================ ==================================================
``gf``      ``multiply``, ``matrix``, ``matrix_vector``  GF(2^8) with polynomial 0x11D, and the 8 x 8
                                                         binary matrix of a coefficient (bit ``i`` of row
                                                         ``k`` is bit ``k`` of c * x^i)
``gf``      ``pack_profile``, ``unpack_profile``,        256-bit profiles, Cauchy rows for any k+m up to
            ``cauchy_rows``, ``STANDARD_PROFILE``        8+4
``gf``      ``encode``, ``update``, ``recover``          full-stripe parity, partial-write parity and
                                                         erasure decoding
``packets`` ``Header``, ``Opcode``, ``target_of``        header beats as 512-bit integers
``packets`` ``full_write``, ``partial_write``,           packets as lists of beats
            ``config_write``, ``config_read``,
            ``read_data``, ``completion``
``engine``  ``Engine``                                   spine and four slices
``targets`` ``TargetStore``, ``System``                  storage targets, and the loop that joins them to
                                                         an engine
``figures`` ``ceilings``, ``credit_loop_rate``,          derived figures of section 5
            ``minimum_depth``, ``rule_depth``
=========== ============================================ ==================================================

2.2 Engine
----------

``Engine(profiles)`` starts with the given entries of the profile table (a dict of index to 256-bit value), and
every other entry is unknown. Calls are taken as transfers on the ports, in call order. The methods and
attributes are below.

======================================= ===========================================================================
Method or attribute                     Function
======================================= ===========================================================================
``write_beat(dest, first, last, data)`` one beat on the write port
``write_packet(dest, beats)``           a whole packet on the write port
``return_beat``, ``return_packet``      the same on the return port
``reset()``                             core reset (the profile table keeps its contents)
``capsules``                            every capsule sent, in one legal order, with ``slice``, ``stream``,
                                        ``channel`` (the value of ``capN_chan``), ``header``, ``payload`` (4096
                                        bytes, or the beats that
                                        arrived for a cut capsule), ``cut``, ``beats()`` and ``lengths`` (the
                                        legal beat counts)
``responses``                           configuration responses in arrival order
``take_capsules()``                     capsules sent since the previous call
``log``                                 events in order (header, take, read data, release, completion, drop)
``read_register(addr)``                 value and status that a ``CFG_READ`` would return
======================================= ===========================================================================

The new data of a partial write may be given with its header. The model holds it until the release and then
takes it as transferred. A stimulus for which the specification gives no outcome raises ``ModelError``.

``TargetStore`` keeps strips by (target, stripe, strip), applies ``WRITE_DATA`` and ``WRITE_PARITY``, answers
``READ_REQUEST`` with ``READ_DATA`` and reports finished writes as completions, up to eight to a beat.
``System(engine, order=...)`` runs both until they are idle. The order ``writes_first`` executes every pending
write ahead of earlier reads, which is allowed because targets order no commands.

3. Standard profile
===================

Profile 0 of the tests and vectors is an 8+4 Cauchy matrix scaled so that row 0 and column 0 are all ones. Any
four erasures of the twelve strips can be recovered, and the tests decode every such pattern. Its coefficients
c[r][j] are below, in hexadecimal.

====== ====== ====== ====== ====== ====== ====== ====== ======
Row    j = 0  1      2      3      4      5      6      7
====== ====== ====== ====== ====== ====== ====== ====== ======
0      01     01     01     01     01     01     01     01
1      01     D9     5C     AC     BB     87     F8     EB
2      01     5C     46     7B     F5     3A     65     35
3      01     AC     7B     9E     C3     1F     8F     E3
====== ====== ====== ====== ====== ====== ====== ====== ======

The packed value is ``E38F1FC39E7BAC01_35653AF57B465C01_EBF887BBAC5CD901_0101010101010101``. For k+m below 8+4,
``cauchy_rows(k, m)`` gives the same construction with zero coefficients outside the k columns and m rows.

4. End-to-end property
======================

After any sequence of full-stripe and partial writes, each stored parity strip equals the parity of the stored
data strips. The tests check this with targets that execute commands in arrival order, newest first, at random,
and writes ahead of earlier reads.

The property holds with reordering targets for two reasons. A ``WRITE_DATA`` capsule of strip ``j`` leaves only
after the old data of every strip of the write has arrived, so a target cannot run the new write before the read
of the same strip. A ``WRITE_PARITY`` capsule of row ``r`` leaves only after the old parity of row ``r`` has
arrived. A test places the new data in the store before the read is served, as a target would if the data capsule
left with the read requests, and the stored parity then keeps c * D_j instead of c * D_j'. A later write to the
same stripe waits for every completion of the earlier one, so its reads see the earlier write.

5. Derived figures
==================

5.1 Ingest ceiling of the return port
-------------------------------------

The workload repeats two half-stripe partial writes (four data strips, four parity rows) and one full-stripe 8+4
write. Ingest counts strip payload entering the slice datapaths. A partial write brings four new data strips, four
old data strips and four old parity strips (coefficient 1 on its own row), and a full-stripe write brings eight,
so one repeat carries 32 strips, or 131,072 bytes.

On the return port a repeat takes 16 ``READ_DATA`` packets of 65 beats (1,040 beats) and the completions of
28 write capsules. One completion beat covers up to eight capsules of one write, so each partial write needs one
beat and the full-stripe write two, four in all. Each shared resource sets the ceiling below.

==================== ======================== ============== =================
Resource             Beats a repeat           Capacity       Ceiling (B/cycle)
==================== ======================== ============== =================
Return port          1,040 + 4 = 1,044        1 beat/cycle   125.5
Write port           513 + 2 x 257 = 1,027    1 beat/cycle   127.6
Capsule streams      780 + 2 x 528 = 1,836    2 beats/cycle  142.8
Slice datapaths                               128 B/cycle    128.0
==================== ======================== ============== =================

The return port binds at 125.5 B per cycle, 4.6% over the 120 B per cycle target. With one completion to a beat
it would take 1,068 beats and cap ingest at 122.7 B per cycle. The figures are printed by
``python3 -m ec_model.figures``, run in ``model/``.

5.2 Slice queue depth
---------------------

A slice queue of D entries whose credit returns N cycles after it was spent passes at most D/N beats a cycle. The
datapath takes one 512-bit beat every two cycles, so D must be at least N/2. Beats enter only on even cycles, so an
odd round trip costs one more cycle, and a cycle-by-cycle simulation of the loop (``credit_loop_rate``) gives a
minimum of ceil(N/2). The design rule D >= floor(N/2) + 1 meets that minimum for odd N and leaves one spare entry
for even N. The planned 8 entries carry full rate up to N = 15. Ingest across the four slices at each depth is
below.

========== ========= ========= ==================== ====================
Round trip Minimum D Rule D    4 entries (B/cycle)  8 entries (B/cycle)
========== ========= ========= ==================== ====================
8          4         5         128.0                128.0
9          5         5         102.4                128.0
10         5         6         102.4                128.0
11         6         6         85.4                 128.0
12         6         7         85.4                 128.0
13         7         7         73.2                 128.0
14         7         8         73.1                 128.0
15         8         8         64.1                 128.0
16         8         9         64.1                 128.0
========== ========= ========= ==================== ====================

6. Test vectors
===============

``model/gen_vectors.py`` writes the files below into ``tests/cases``. Each file starts with a line that names the
generator and a line that describes the records, both ``//`` comments that ``$readmemh`` skips. The unit tests
check that the committed files equal the generator's output and recompute every record bytewise.

======================= ====== ================================================================================
File                    Width  Records
======================= ====== ================================================================================
``gf_vectors.hex``      24     512 products: coefficient [23:16], data [15:8], product [7:0]
``parity_vectors.hex``  512    8 records of 13 words: ``FULL_WRITE`` header with ``coef``, one beat of data
                               strips 0 to 7, the same beat of parity rows 0 to 3
``partial_vectors.hex`` 512    8 records of 25 words: ``PARTIAL_WRITE`` header with ``coef``, old data 0 to 7,
                               new data 0 to 7, old parity 0 to 3, new parity 0 to 3, zero outside the masks
======================= ====== ================================================================================

7. Readings of the specification
================================

Where the specification gives no outcome, the model takes the readings below. Cases read as an error raise
``ModelError`` and must not appear in a bench stimulus.

=================================================== ===========================================================
Case                                                Reading
=================================================== ===========================================================
return packet with ``stripe[1:0]`` not ``rt_dest``  matches no write of slice ``rt_dest``, so it is dropped and
                                                    counted there
``COMPLETION`` with ``count`` 0                     no effect and not counted when it matches a live entry,
                                                    otherwise dropped and counted
``count`` above what the entry expects              clears the entry, counts in ``WRITES_DONE``, not a drop
completions clearing an entry before its write ends error
stripe write packet that ends early                 a last beat before the final beat of the final strip aborts
                                                    the packet, and its last ``WRITE_DATA`` capsule ends on that
                                                    beat (interface specification, section 2.1). This model
                                                    raises ``ModelError`` on such a packet, and the testbench's
                                                    own model follows section 2.1 (bench run ``cut_short``)
other packet length that differs from its header    error (a longer write packet, read data and one-beat
                                                    packets)
beat without ``first`` outside a packet             error (after a reset such beats are discarded)
aborted write packet                                its slot is freed at once, and its strip in progress leaves
                                                    as a cut ``WRITE_DATA`` capsule (``Capsule.cut``). On a
                                                    strip boundary the next strip of ``dmask`` leaves as a cut
                                                    capsule with one data beat. The entry stays until the completions
                                                    of its started capsules and its outstanding ``READ_DATA``
                                                    are back. That read data is discarded without a count in
                                                    ``RETURN_DROPS``, and any other ``READ_DATA`` for the write
                                                    is dropped and counted. ``WRITES_DONE`` does not count the
                                                    entry when it clears, and ``DROPS`` is unchanged
aborted write packet still in the write queue       discarded, with no capsule and no entry
length of a cut ``WRITE_DATA`` capsule              the header and the data beats that arrived (``beats()``),
                                                    and ``lengths`` adds one closing beat of undefined
                                                    content, so 63 arrived beats give 64 data beats
partial write aborted before its release            error (its port is closed until the release)
one-beat ``FULL_WRITE`` or ``PARTIAL_WRITE``        dropped and counted in ``DROPS``
``READ_DATA`` cut while its write is live           the strip has not arrived, at any length, 0 data beats
                                                    included. It stays requested and must be sent again whole,
                                                    and the release and the entry wait for it. The cut is not
                                                    counted in ``RETURN_DROPS``. The write leaves its stripe
                                                    undefined and ends as an aborted write packet when its data
                                                    is in, at once if it already is
``READ_DATA`` cut for an aborted write              not an arrived strip either. For a strip that the write
                                                    still waits for it does not count against the entry and is
                                                    not counted in ``RETURN_DROPS``, and the entry waits until
                                                    the strip arrives whole
any other cut return packet                         dropped and counted, as a whole one is
``CTRL`` bits [63:1], ``COEF_SELECT`` bits [63:6]   not stored, read as 0
read of ``COEF_COMMIT`` or ``COEF_LOAD``            data 0, status 0
write to a read-only register                       no effect, status 0
more than 255 live entries in ``SLICE_STATUS``      read as 255
parity slot taken by a write                        the lower-numbered free slot
header that uses a profile never written            error
``STATUS`` bit 0                                    1
=================================================== ===========================================================
