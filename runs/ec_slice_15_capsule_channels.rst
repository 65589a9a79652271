.. ============================================================
.. ec_slice_15_capsule_channels.rst   Slice run 47
.. ============================================================

=======================================================
Run 47: the fifteenth RTL, two capsule channels a slice
=======================================================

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

``signoff run signoff/ec_slice.toml --record`` ran whole on run 47 in 111 minutes, beside the top's flow and,
from its 72nd minute, the top's whole sign-off run. It ended in SIGNOFF FAIL with 26 checks passed and the IR
drop failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1831 s
   PASS  gatesim      24 of 24 items passed, 5173 s
   PASS  clocks       10 of 10 items passed, 5159 s
   PASS  power        3 of 3 items passed, 6429 s
   FAIL  ir           0 of 2 items passed, 6648 s
           fail drop/VDD: 0.63 % (at most 0.5), 4.41 mV at clkbuf_port_38_stub (38.34, 163.89)
           fail drop/VSS: 0.707 % (at most 0.5), 4.95 mV at clkbuf_port_45_stub (38.34, 163.08)
   SIGNOFF FAIL ec_slice (not signed off): 26 passed; failed: ir

The drop is local. The 48 instances more than 2.5 mV down on VDD lie at the east end of the logic column's rows
(x 36.9 to 38.8 um), from y 162.5 to 194.7 um, and the worst at its foot, where eight ``BUFx12`` stubs of the port
register clock groups stand with their shared tap within 2.5 um of each other (x 36.9 to 37.9 um, y 162.5 to
165.0 um). The clock tree stage places every group's stub at the output of the tap that feeds it, so these nine
cells switch every cycle at the far end of the same few rails. Run 46 had its largest cluster (eleven
stubs) elsewhere in the column and read 0.47% and 0.49%. Spreading the stubs along their groups' paths, or
keeping them off the ends of the rows, is the next change to the clock tree stage. It was not made in this run,
because a new slice layout would also need a new top layout and sign-off.

================================= ================== ==================
Figure                            Run 46             Run 47
================================= ================== ==================
Setup, func SS (ps)               +4.8               +3.8
Hold, func FF (ps)                +3.4               +5.5
Port register skew, SS (ps)       26.7               21.1
IR drop, VDD / VSS                0.47% / 0.49%      0.63% / 0.71%
Power (mW)                        180.7              184.6
Coverage, lines / branches        99.35% / 98.48%    99.35% / 98.77%
Mutants, all / control            29 of 30, 18 of 20 29 of 30, 18 of 20
================================= ================== ==================

The mutants left are ``write_active`` in the next slot's select, bit 11 of ``writes_done`` and ``flush_count``, as
on run 46. The bench figures of the sign-off's workload run are a write rate of 63.87 B a cycle and ingest of
100.05 B a cycle.
