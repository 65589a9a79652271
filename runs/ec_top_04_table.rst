.. ============================================================
.. ec_top_04_table.rst   Trial of the frozen outline
.. ============================================================

=============================================
Run T9: the frozen outline, run as CI runs it
=============================================

1. Run
======

A clean clone of commit ``8a0021f`` ran the landing checks with an empty build folder: the slice to GDS and its
views, then the top. The outline was the one frozen with the RTL (581.256 x 521.640 um, spine 137.03 um), with
the boundary registers placed from their pins. The run was stopped in the top's eco stage, once the findings
below were in.

============================== ============ ============ ============================================
Figure (SS)                    Slice        Top          Note
============================== ============ ============ ============================================
Setup WNS after placement      n/r          +14.8 ps
Setup WNS after the tree       n/r          -7.2 ps      TNS -54.2 ps
Setup WNS, finished            -1.8 ps      n/r          slice TNS -28.0 ps
Mean insertion                 388.9 ps     605.6 ps     top from ``u_pll/CLK_OUT``, spine registers
Router markers                 0            1,020        top after three calls of the detailed router
============================== ============ ============ ============================================

2. Findings
===========

The top's markers were binned by place: 940 lay within 20 um of the coefficient table's west edge, where its 523
pins stand on 46.8 um, with the ingress logic packed against them (mostly M6 shorts and end-of-line rules on M2 to
M6). A channel of 8 um beside that edge now holds no rows.

The trunk padding measured 20.4 ps for its first cell and inserted nine, but the spine's mean came out at
605.6 ps against 580, since the later cells each add about 24 ps. At the late derate the spine's latest sinks
would pass 640 ps. The trunk is now padded in bulk to three cells short and then one cell at a time.

A trial of the sign-off IR-drop check on an earlier top showed 70.5% drop on VDD and 81.3% on VSS under the south
port row: the grid's M5 straps stop 0.75 um from the edge under the port pins, so the first three rows reached a
strap only at the sides of the spine. Those rows are now removed along both port edges.

No sign-off check was run on this top.
