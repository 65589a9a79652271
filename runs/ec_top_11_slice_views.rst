.. ============================================================
.. ec_top_11_slice_views.rst   Top runs T25 and T26
.. ============================================================

==================================================
Runs T25 and T26: slice run 43 and threshold swaps
==================================================

1. Change
=========

T25 is the flow of T24 on the views of slice run 43, whose threshold swaps changed the timing arcs of the slice's
swapped input paths and nothing in its abstract or clock insertion. The eco stage's threshold swaps are asked for by
the slice's settings alone, so they made no change at the top. Synthesis of the spine reads the slice's SS view and
mapped the spine again into 62,708 cells, against 62,799 for T24, so every later stage of T25 started from a new
netlist.

2. Result
=========

================================= ============ ============
Figure                            T24          T25
================================= ============ ============
Synthesized cells                 62,799       62,708
Routed cells                      96,894       91,385
Finish setup WNS (ps)             -34.9        -15.7
Finish setup TNS (ps)             -11,498.3    -1,804.5
Finish hold SS / FF (ps)          +16.1 / -6.4 +13.5 / -1.2
Hold cells                        12,924       7,884
SLVT share                        4.99%        5.92%
Router markers                    0            0
================================= ============ ============

The hold cells by class, from the routed netlists (``scripts/hold_classes.py``, as in the runs record
hold_buffers):

=================================== ======= =======
Class                               T24     T25
=================================== ======= =======
register from slice output pin      6,273   3,258
scan shift (``SI``)                 3,741   2,129
input port ``wr_*``                 1,058   1,047
input port ``rt_*``                 1,226   1,013
SRAM input pins                     446     323
register from register              163     96
input port ``cap*_ready``           8       11
input port ``scan_in``              9       7
Total                               12,924  7,884
=================================== ======= =======

The misses at finish are still the write and return port registers, behind 170 to 230 ps of hold delay and
clocked about 85 ps before the reference register's late arrival:

.. code-block:: text

   u_return.p_data[437]$_DFF_P_/D   rt_data[437]   -15.7   skew -85.7   buffer 173.6
   u_ingress.p_data[137]$_DFF_P_/D  wr_data[137]   -13.9   skew -85.3   buffer 227.2
   u_return.p_dest[0]$_DFF_P_/D     rt_dest[0]     -13.3   skew -85.0   buffer 181.0

The gains come from the new netlist's placement and tree, not from a change of method, and show how far the
top's figures move between netlists that differ by 0.1% of their cells.

3. Threshold swaps (T26)
========================

The paths into the port registers keep some hold slack at FF beside the delay cells, and their own cells (the
port buffer and plain hold buffers) are mostly RVT. T26 is T25 with the eco stage's threshold swaps asked for by
the top's settings too (5 ps of setup, 3 ps of hold kept at each swapped cell's outputs), as in slice run 43
(runs record ec_slice_12_threshold_swaps). The stage made 696 swaps in four rounds, and the fourth left 114 ends
below 5 ps whose cells could not be swapped further without hold falling below its floor.

.. code-block:: text

   eco: threshold round 1, 449 ends below 5.0 ps, setup -16.0 ps
   eco: threshold round 2, 235 ends below 5.0 ps, setup -8.3 ps
   eco: threshold round 3, 117 ends below 5.0 ps, setup -3.2 ps
   eco: threshold round 4, 114 ends below 5.0 ps, setup -3.2 ps
   eco: 696 threshold swaps, setup -3.2 ps, hold -4.8 ps

================================= ============ ============
Figure                            T25          T26
================================= ============ ============
Finish setup WNS (ps)             -15.7        -3.3
Finish setup TNS (ps)             -1,804.5     -9.5
Finish hold SS / FF (ps)          +13.5 / -1.2 +11.7 / -2.7
SLVT share                        5.92%        6.09%
Hold cells                        7,884        7,884
================================= ============ ============

Hold at FF lost 1.5 ps at finish although no swap took a cell's output below its floor. A swapped cell's input
pins load its driver differently, which moves the hold of that driver's other branches. T26 is kept.

4. Sign-off
===========

``signoff run signoff/ec_top.toml --record`` ran on T26 with the views of slice run 43 for 2 hours 56 minutes. The
project's own checks ran beside it, and a whole slice run started beside it was stopped three times to keep the
machine's memory for this one. Its verdict and the checks that did
not pass are below.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 4718 s
           fail slew/func/SS: 1 pins over; worst clkbuf_port_1_1/A 0.3452 ns (at most 0.32)
   FAIL  slack        41 of 43 items passed, 4725 s
           fail pending/setup/func/SS: nothing fails under the pending row ec_top:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.007879 ns (at least 0), rt_data[99] to u_return.p_data[99]$_DFF_P_/D; 296 of 69677
                endpoints miss, by 0.5802 ns in all [open: ...]
   OPEN  sdc          19 of 21 items passed, 9198 s
   PASS  ir           4 of 4 items passed, 9783 s
   PASS  routing      6 of 6 items passed, 10545 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ec_slice: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL ec_top (not signed off): 24 passed; failed: slack, electrical; open: sdc, levels, goals

Setup at SS passes by 2.1 ps, where T24 missed by 27.9 ps on 546 ends, so its pending row is removed. Hold at FF
misses by 7.9 ps on 296 ends, where T24 missed by 7.1 ps on 23: the swaps kept 3 ps of hold at each swapped cell as
the eco stage reads it, and sign-off reads these ends about 5 ps worse. IR drop is 1.97% on VDD and 1.82% on VSS,
and the PLL's pair 1.634% (``make pll-supply``). The slew miss at ``clkbuf_port_1_1/A`` is new: the forwarded clock
``tx_clk`` crosses about 270 um from its cell beside the trunk to its cell at the north edge with no repeater, and
it is listed in ``signoff/pending``. The levels check had no run of the slice on this GDS yet, since the slice's
run could only start after this one. Once the slice's whole run had passed, ``signoff run signoff/ec_top.toml
--only levels`` found nothing failing under the levels row of ``signoff/pending``, which is removed.
