.. ============================================================
.. ec_slice_10_input_registers.rst   Slice runs 39 to 41
.. ============================================================

================================================
Runs 39 to 41: three attempts at the input ends
================================================

1. Cause
========

The whole sign-off run of slice run 37 missed setup by 2.95 ps on four ends, three of them bits of
``u_ingress.wr_index_q`` and one an input data register (runs record ec_slice_09_sizing_round). The index
register copies ``wr_data[33:26]`` and stood by the sequencer logic that it feeds, six repeaters (125 ps) from its
pins, on an ordinary leaf of the tree. The branch for input registers takes only registers one cell from a port,
and 35 of its 72 register groups had gone back to their old leaves, which lie early at SS. The eco stage's own
report after its sizing round read these ends within 2 ps of sign-off, while the finish stage read them 5 ps better.

2. Runs
=======

Each run changes one cause on the flow of run 37, and runs 39 and 40 also take the eco stage to a setup target.

=== ===================================================================================================================
Run Change
=== ===================================================================================================================
39  buffers and inverters behind the port buffer counted as wire when the branch for input registers is filled, so
    ``wr_index_q`` joins it; the eco stage repairs below +5 ps of setup instead of 0 and runs two sizing rounds
40  as 39, with the branch's fit allowed to come up to 15 ps early at FF, where an early clock only adds hold margin
41  the flow of run 37, with ``wr_index_q`` placed at its pins in the floorplan and held through global placement,
    as the top's port registers are
=== ===================================================================================================================

3. Results
==========

Figures at SS from the eco stage's last report, which is the one that read run 37 nearest to sign-off (setup in
ps):

================= =========== =========== =========== ===========
Figure            Run 37      Run 39      Run 40      Run 41
================= =========== =========== =========== ===========
Groups kept       37 of 72    39 of 100   55 of 100   n/r
Routed setup      -20.3       -47.9       -42.8       -64.1
Eco setup WNS     -1.7        -9.3        -10.3       -23.4
Eco setup TNS     -2.2        -243.0      -59.3       -197.7
Finish setup WNS  +2.6        -2.5        -0.4        -27.1
Hold FF (finish)  -3.6        -2.5        n/r         +5.9
Hold buffers      6,766       6,338       n/r         6,456
================= =========== =========== =========== ===========

Run 39 took 91 more registers onto the branch, but most of the new groups found no fit and went back to their
leaves. ``wr_index_q`` stayed on a leaf about 70 ps before the reference register's late arrival, and the input data
registers lost the place that their groups had had. The sign-off command's slack check alone (``--only slack``)
read run 39 at -19.3 ps on 87 ends:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 373 s
           fail setup/func/SS: -0.019291 ns (at least 0), wr_data[28] to u_ingress.wr_data_q[28]$_DFF_P_/D;
                87 of 71681 endpoints miss, by 0.1521 ns in all

Run 40 kept more groups, but ``wr_index_q[4]`` was again on a leaf at 362 ps and missed by 10.3 ps. The two
sizing rounds did not move the worst end (-10.2 ps before and after), because these paths are repeaters and hold
cells that sizing cannot shorten. In run 41 the index register stood at its pins, but the new placement moved the
input data registers' leaves, and the hold repair at FF put 150 ps of delay cells on ``rt_data[93]`` (-23.4 ps).

4. Outcome
==========

None of the three runs is better than run 37, so the flow changes were not kept and run 37 stays the slice's
layout. The input ends of the slice sit on the same trade as the top's port registers: their hold at FF needs
delay cells that cost 1.7 to 2.5 times as much at SS, and the leaf that a register lands on moves by 20 to 30 ps
from run to run. Runs 39 and 40 were not taken to sign-off beyond the slack check of run 39, and run 41 was not
taken to sign-off.
