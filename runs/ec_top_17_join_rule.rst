.. ============================================================
.. ec_top_17_join_rule.rst   Top run T34
.. ============================================================

==========================================================
Run T34: the top on slice run 49, the seventeenth RTL
==========================================================

1. Cause
========

The seventeenth RTL changes the slice alone: a strip of no rows joins any strip of its slot, and any strip joins
it (runs record ``ec_slice_17_join_rule``). The top's RTL, constraints and scripts are those of T33, so T34 is the
flow of commit ``907ac93`` at 8 threads on slice run 49's abstract and timing views, from synthesis on.

2. Result
=========

T34 routed with no router marker and one global-route edge short of a track. The eco stage's threshold rounds
stopped at -16.7 ps, on 519 ends below their 5 ps target:

.. code-block:: text

   eco: routed setup -43.1 ps, hold 0.8 ps
   eco: threshold round 3, 520 ends below 5.0 ps, setup -16.7 ps
   eco: 1123 threshold swaps, setup -16.7 ps, hold 0.8 ps

   u_return.p_data[131]$_DFF_P_/D      rt_data[131]   -16.7 ps
   u_ingress.wr_ready[3]$_DFF_P_/D     wr_valid       -13.1 ps
   u_return.p_dest[0]$_DFF_P_/D        rt_dest[0]     -8.5 ps

The return port registers miss setup again, as in T32, and ``wr_ready`` now at destination 3. Their paths run
from the port through the input buffer and hold buffers of up to 116 ps at SS, which FF's hold asks for, into a
register that SS clocks 84 ps (with derates) before the reference register:

.. code-block:: text

   615.6  615.6   clock network delay (propagated)
   350.0  965.6 ^ input external delay
    48.0 1016.6 ^ input16536/Y (HB1xp67_ASAP7_75t_R)
    76.4 1093.0 ^ hold36179/Y (HB3xp67_ASAP7_75t_R)
    40.4 1133.3 ^ hold36180/Y (HB1xp67_ASAP7_75t_R)
   531.2 1171.2   clock network delay (propagated)
         -16.7    slack (VIOLATED)

This is the ports' window of the earlier top runs (``flow_setup_ec_top`` in ``signoff/pending``), and which
port misses changes from run to run: the return port registers in T32, ``wr_ready[0]`` in T33, both ports in
T34. With slice run 49's views the top needed fewer hold buffers than with run 48's, and
finished with 90,688 cells against 98,260. The table compares T33 and T34 at finish.

================================= ============ ============
Figure                            T33          T34
================================= ============ ============
Setup WNS (ps)                    -18.8        -16.7
Setup TNS (ps)                    -42.9        -3,738.5
Hold WNS, SS / FF (ps)            +15.0 / +2.8 +18.7 / +0.8
Hold buffers                      14,567       8,281
Cells at finish                   98,260       90,688
Cell area (um2)                   17,651       17,084
SLVT share                        4.5%         6.54%
Router markers                    0            0
================================= ============ ============
