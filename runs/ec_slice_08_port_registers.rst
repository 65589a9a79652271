.. ============================================================
.. ec_slice_08_port_registers.rst   Input registers, runs 30 to 35
.. ============================================================

==============================================
Runs 30 to 35: the slice's input registers
==============================================

1. Cause
========

Slice run 29 missed setup at sign-off by 7.3 ps on 28 ends, all from ``wr_data`` or ``rt_data`` to their input
registers ``u_ingress.wr_data_q`` and ``u_ingress.rt_data_q``. The input budget leaves the slice 240 ps of the cycle
from the registers' mean. The derates take about 43 ps of it, since the port delay starts at the late arrival of
the register nearest the mean while the capture takes the early arrival, and the input registers sat on leaves 18
ps before the mean at SS (5 ps after it at FF), which took 18 ps more. The registers stood with their queue
entries up to 70 um from their pins:

.. code-block:: text

                      380.0  832.5 ^ input external delay          (reference register, late: 452.5)
   ^ input18153/Y (BUFx2_ASAP7_75t_R)        44.3
   ^ rebuffer20116/Y (BUFx2_ASAP7_75t_L)     62.4   18.8 fF of wire
   ^ u_ingress.wr_data_q[201]$_DFF_P_/D      28.1   slew 149 ps, setup 55.8 ps
                      380.8                         capture clock, early
                      -7.3   slack (VIOLATED)

2. Runs
=======

Each run keeps the ninth RTL unless it names another. Runs 30 to 32 are trials in their own build folders.

=== ===================================================================================================================
Run Change
=== ===================================================================================================================
30  input data registers held beside their pins through global placement, four to a row side by side
31  held in a strip 28 to 36 um from the pins instead, so that the wire gives some of the hold delay
32  not held; a clock branch of their own for the registers that an input port reaches (first version, whose fit
    put some groups 145 ps early; not kept)
33  tenth RTL (``wr_abort``); the branch fitted in rounds, with groups that no fit brings within 12 ps put back on
    their old leaves; registers up to three cells from a port
34  as 33, registers one cell (the port buffer) from a port alone; the trunk padding of the top read in parts
35  as 34, with the scan chains stitched again through the branch's pad cells (section 4); the landing flow
=== ===================================================================================================================

Beside their pins (run 30) the input registers needed some 35 ps of hold delay at FF, which hold repair gave as an
``HB3xp67`` and a ``BUFx2``, 139 ps at SS, and setup fell to -10.8 ps after the eco stage on the same ends. In the
strip of run 31 the wire and its buffers took 146 ps and setup ended at -18.8 ps. Holding the registers also
stretched the paths from them to the queue entries, up to 225 ps of buffers.

The branch of run 33 fits groups of up to 16 input registers to the tree buffer within 80 um whose arrival brings
the group nearest the mean at SS and 10 ps before it at FF. It left two failing ends, from the capsule credit
counter ``u_builder.credits``, three cells from ``cap_credit``, to ``u_builder.cap_data`` (-19.8 ps): on its leaf
the counter had been clocked early, which those paths had taken. Run 34 moves only the registers that take a port
through its buffer alone.

3. Results
==========

Flow figures at SS (setup WNS and TNS in ps, at the end of the run):

======== =========== =========== =========== =========== =========== =========== ===========
Figure   Run 29      Run 30      Run 31      Run 32      Run 33      Run 34      Run 35
======== =========== =========== =========== =========== =========== =========== ===========
WNS      -9.1        -13.8       -18.8       -134.9      -19.8       -4.4        -3.8
TNS      -13.9       -459.2      -699.8      -2,318.6    -20.8       -4.4        -5.9
Ends     4           25          5           44          2           1           2
Cells    109,781     111,269     110,950     111,191     112,231     112,201     113,277
======== =========== =========== =========== =========== =========== =========== ===========

Run 34 kept 41 of its 67 groups (about 900 registers in all), at a median of 8.5 ps before the mean at SS and 4.5
ps before it at FF; the other 26 groups found no tree buffer within 80 um that put them within 12 ps of both aims
and went back to their leaves. Its one failing end, ``wr_data[460]`` to ``u_ingress.wr_data_q[460]``, is in such a
group. Hold after routing is +22.4 ps at SS and +6.6 ps at FF, with 7,497 hold buffers (6,018 in run 29), and the
router left no marker.

4. Sign-off
===========

``signoff run signoff/ec_slice.toml --record`` ran whole on run 34 and ended in SIGNOFF FAIL with 25 checks passed:
setup missed by 6.2 ps on one end, and five pins of one scan net broke the slew limit (365 ps against 320). The
project's shift check then showed that 169 scan flops of run 34 were on no chain: the walk through the clock tree
that orders the chains stopped at the branch's ``HB1xp67`` pad cells, and those flops kept their old scan inputs.
The walk now passes pad cells, and the flow stops if any scan flop is missed. Run 35 stitches all 32,512 flops
into 16 chains of 2,032, and ``make scan-ec_slice`` passes.

The sign-off command ran whole on run 35 in 35 minutes and ended in SIGNOFF FAIL with 25 checks passed, among them
IR drop (0.40% against 0.5%), equivalence, gate-level simulation, DRC, LVS, routing, clocks, constraints and
mutants. The slew pins of run 34 are gone. Slack misses by less than a picosecond on both sides of the input
registers:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 342 s
           fail hold/func/FF: -0.000653 ns (at least 0), wr_data[88] to u_ingress.wr_data_q[88]$_DFF_P_/D; 2 of 71719 endpoints miss
           fail hold/shift/FF: -0.000653 ns (at least 0), wr_data[88] to u_ingress.wr_data_q[88]$_DFF_P_/D; 2 of 71719 endpoints miss
           fail setup/func/SS: -0.00085 ns (at least 0), wr_data[312] to u_ingress.wr_data_q[312]$_DFF_P_/D; 5 of 71719 endpoints miss

The hold ends are in a group that the branch clocks before the mean at FF, as it aims to, with too little path
from the pin; the flow's own hold at FF was -1.7 ps after its eco stage. Both misses stand in ``signoff/pending``.

5. Open
=======

The top's hold repair after routing changed from run to run on these views: 4,912 hold cells with the views of run
34 (top run T16) and 20,259 with those of run 35 (T17), most of them on the paths into the capsule merges, not at
the slice's pins (``runs/ec_top_08_port_branch.rst``). The fit of the branch is coarse: the tree buffers near the port edge arrive some 40 ps apart from level to level,
and the groups that no fit brings within 12 ps keep their early leaves. A branch built for the port registers as
a tree of its own, from one tap, was not tried. The SRAM-input hold buffers in the bank pin channels remain the
largest hold class (``runs/hold_buffers.rst``).
