.. ============================================================
.. ec_slice_15_capsule_channels.rst   Slice run 47
.. ============================================================

=====================================================
Run 47: the fifteenth RTL, two capsule channels a slice
=====================================================

1. Cause
========

The fifteenth RTL changes the slice in three places (specification, section 5.1). The capsule builder sends
write data on channel 0 and read requests and parity on channel 1, through the new pin ``cap_chan``, with a stage
register for the write-data headers and a two-entry buffer on channel 1 whose room is registered, so the drain's
ready comes from flops. The ingress loses the look-ahead that held beat 62. The sequencer passes read data that no
slot takes through the datapath as a strip of no rows, so that its table event waits for the strip's end (review
fault B3). Synthesis gave 89,909 cells and 33,573 registers, against 88,474 and 32,498 for run 46: the 1,024 flops
of the two new wide registers, 51 of the sequencer and the rest control.

The flow, its settings and the floorplan are those of run 46, with ``cap_chan`` placed beside ``cap_last`` in the
pin list (commit ``1ac02b9``). The run is the flow of commit ``5080574`` at 8 threads. The later RTL changes
touch only the spine, and synthesis of the slice on commit ``0e4b1a9`` gave the same netlist, byte for byte, so
run 47 is also that commit's slice.

2. Result
=========

The new paths of the builder did not show among the worst. The routed design met setup before the eco stage, and
the eco stage's sizing and threshold rounds closed the hold that routing left:

.. code-block:: text

   eco: routed setup -16.1 ps, hold -10.2 ps
   eco: threshold round 2, 0 ends below 5.0 ps, setup 5.0 ps
   eco: 233 threshold swaps, setup 5.0 ps, hold 7.2 ps
   eco: 0 port leaves slowed, 1664 port registers
   eco: slew round 1, 5 nets over 290 ps on the extracted wires, 4 drivers resized, 4 left

The table compares runs 46 and 47 at the stages that the flow records.

================================= ============ ============
Figure                            Run 46       Run 47
================================= ============ ============
Route setup WNS (ps)              -96.2        +5.0
Route hold WNS (ps)               -24.5        -11.9
Finish setup WNS (ps)             +4.7         +6.1
Finish hold WNS, SS / FF (ps)     +14.4 / +2.7 +25.2 / +7.5
Cells at finish                   113,778      112,438
Cell area (um2)                   20,600.9     20,713.8
SLVT share                        9.79%        8.14%
Router markers                    0            0
================================= ============ ============

The equivalence of run 47's synthesized and routed netlists with the RTL (``make equiv-ec_slice``), the scan
trace and shift simulation of its 16 chains (``make scan-ec_slice``) and the floorplan check (``make check``) pass.

3. Sign-off
===========

SIGNOFF_SECTION
