.. ============================================================
.. ec_slice_17_join_rule.rst   Slice run 49
.. ============================================================

=====================================================
Run 49: the seventeenth RTL, a join rule for empty strips
=====================================================

1. Cause
========

A ``READ_DATA`` packet that no write takes, left open by its source, held the next write of its slice for good
once the targets ended that packet only with the write's completion. Read data that no slot takes passes the
datapath as a strip of no rows, in the slot that the next write strip does not use, and a new header can take
that slot. The join rule let a write strip start beside a return strip of its slot only if neither was a first
contribution, so the new write's first strip waited for the end of the open packet. The write queue filled,
``wr_ready`` fell after ten data beats, and no beat moved on any port after that.

A strip of no rows writes no parity bank, so the hazard that the join rule guards cannot arise with it. The
seventeenth RTL passes both join rules when either strip has no rows; the sequencer gives the rows of the next
write and return strips to the ingress for it (specification, sections 3.1 and 5.1). Review case
``discard_join`` (96 variants) and bench run ``unmatched_read`` (24 cases on four slices) fail on the RTL of commit
``d65cccf`` and pass on the new one:

.. code-block:: text

   before: W4 held behind unfinished unmatched READ_DATA: 3 writes, 21 beats, full header after 12 cycles
           (12 of 96 variants: three writes ahead, 21 to 63 beats, header at or after the packet's)
   before: BENCH FAIL: no transfer for 6000 cycles with work pending (54 write beats, 0 return beats
           queued, 1 writes open, ...; 1 of 5 capsules seen, 5 completions missing, 0 old strips missing)
   after:  case discard_join: PASS
           unmatched READ_DATA: 24 open packets, each closed by the completion of the write behind it
           BENCH PASS

The change adds two 4-bit nets between the sequencer and the ingress and two terms to each registered join
decision. A functional ECO of run 48 would have to copy those cones into the routed database by hand, since no
tool computes the patch, so the slice was laid out again from the new RTL instead. Synthesis gave 89,917 cells
and 33,597 registers, against 89,854 and 33,597 for run 48.

Run 49 is the flow of commit ``907ac93`` at 8 threads, whose scripts are those of run 48.

2. Result
=========

Run 49 routed with no router marker and misses setup by 2.0 ps at finish on three ends. The eco stage's threshold
rounds stopped with 12 ends below their 5 ps target:

.. code-block:: text

   eco: routed setup -12.8 ps, hold -1.9 ps
   eco: sizing round 1 from setup -10.1 ps, hold 0.1 ps
   eco: threshold round 4, 12 ends below 5.0 ps, setup -2.0 ps
   eco: 330 threshold swaps, setup -2.0 ps, hold 0.1 ps

   u_ingress.g_pass[1].u_gate.u_icg_split21/ENA   u_builder.credits[0]       -2.0 ps
   u_ingress.g_rq[2].u_gate.u_icg_split14/ENA     u_ingress.g_rq[0].entry[1] -1.8 ps
   u_ingress.wr_index_q[4]/D                      wr_data[30]                -0.8 ps

The ends are of the kinds that run 48 missed: enables of clock gate copies far from their source registers, and
the write port's data into the beat index register. Hold at FF is 0.1 ps at finish, on the return port's
``rt_data[9]`` into its port register, where run 48 kept 9.0 ps. The table compares runs 48 and 49 at the stages
that the flow records.

================================= ============ ============
Figure                            Run 48       Run 49
================================= ============ ============
Place setup WNS (ps)              -28.4        +17.3
Route setup WNS (ps)              -57.0        -12.8
Finish setup WNS (ps)             -9.6         -2.0
Finish setup TNS (ps)             -105.6       -4.7
Finish hold WNS, SS / FF (ps)     +18.9 / +9.0 +23.2 / +0.1
Hold buffers                      6,068        5,756
Cells at finish                   112,660      113,139
Cell area (um2)                   20,605.4     20,760.0
SLVT share                        7.48%        7.16%
Router markers                    0            0
================================= ============ ============
