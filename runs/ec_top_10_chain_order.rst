.. ============================================================
.. ec_top_10_chain_order.rst   Top run T24
.. ============================================================

==============================================
Run T24: the top's chains in clock order
==============================================

1. Cause
========

Top run T22 carried 22,155 hold cells. Sorted by ``scripts/hold_classes.py`` (method in the runs record
hold_buffers), 15,937 of them sat on scan shift paths, most inside ``u_merge0`` and ``u_merge1``. The top's chains
were stitched by location after global placement and never again after the tree, so neighbours in a chain hung on
different leaves, and the eco stage's shift-mode hold repair padded each such link at FF. The slice stitches its
chains again in clock order after the tree, and its shift paths took 299 cells in slice run 26.

2. Change
=========

The clock tree stage now stitches the spine's part of each top chain again in clock order (``scan_restitch_top``):
the walk from the clock root passes the clock mux beside the PLL, visits each net once, and splits the spine's
31,955 scan flops into 16 parts of 1,997 or 1,998 in the order of the tree. Each part runs from ``scan_in[i]`` to
``u_slice_sw``'s ``scan_in[i]``, and the slices' chains and the lock-up latches after them stay as they were. A
trial on T22's clock tree database first found no flop, since the mux is a logic cell, then every flop twice, since
the mux takes the clock on two pins; the walk was mended for both before the run. T24 is the flow of commit
``eed9e26`` on the views of slice run 37, eight threads.

3. Results
==========

The eco stage read +15.9 ps of shift-mode hold before its shift repair, so that repair added nothing. Flow figures
at SS after the finish stage (setup in ps, hold in ps):

============== ============ ============
Figure         T22          T24
============== ============ ============
WNS            -25.2        -34.9
TNS            -5,521.9     -11,498.3
Hold SS/FF     +8.6/-8.6    +16.1/-6.4
Hold cells     22,155       12,924
Cells          105,721      96,894
Cell area um2  17,947       17,519
Ovfl placed    0            1
Router markers 0            0
============== ============ ============

The hold cells by class, from the routed netlists:

=================================== ======= =======
Class                               T22     T24
=================================== ======= =======
scan shift (``SI``)                 15,937  3,741
register from slice output pin      3,629   6,273
input port ``rt_*``                 1,151   1,226
input port ``wr_*``                 1,051   1,058
SRAM input pins                     354     446
register from register              17      163
input port ``scan_in``              12      9
input port ``cap*_ready``           4       8
Total                               22,155  12,924
=================================== ======= =======

The shift class fell by 12,196 cells. The class on the paths from the slices' capsule outputs into the spine grew
by 2,644, since the tree's leaves at the merges landed elsewhere. The worst setup end is again a return port register
(``rt_data[354]`` to ``u_return.p_data[354]``, -34.9 ps), clocked 34 ps before the reference register's nominal
arrival and behind 154 ps of delay cells that hold at FF needs (152 ps in the sign-off extraction). Setup at the port registers is 10 ps worse than in
T22 with the same cause, so T24 is kept for its hold cells.

4. Sign-off
===========

``signoff run signoff/ec_top.toml --record`` ran on T24 with the slice views of run 37 for 2 hours 40 minutes. The
project's landing checks were then started beside it, their simulator build and the routing check's tiles took the
machine's memory, and the system ended the sign-off process during its routing check. Its routing, levels, goals and
record checks did not end, and nothing was written to ``runs/signoff.csv``. The checks that ended gave the lines
below (console output, shortened).

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, coverage, rtl, crossings, gatesim, mutants, placement, lvs,
         electrical, parasitics, corners, grid, drc, macros, power, exceptions, clocks, constrained, ir
   OPEN  slack        40 of 42 items passed, 3878 s
           fail setup/func/SS: -0.027925 ns (at least 0), rt_data[354] to u_return.p_data[354]$_DFF_P_/D;
                546 of 69677 endpoints miss, by 7.86 ns in all
           fail hold/func/FF: -0.007148 ns (at least 0), rt_data[301] to u_return.p_data[301]$_DFF_P_/D;
                23 of 69677 endpoints miss, by 0.03546 ns in all
   OPEN  sdc          19 of 21 items passed, 8606 s
           fail input_delay/shift, output_delay/shift (the tester's timing set, listed as pending)
   PASS  ir           4 of 4 items passed, 8731 s

On the IR-drop results of this run the top drops 1.97% on ``VDD`` and 1.82% on ``VSS``, and ``make pll-supply`` gives
1.634% on the PLL's supply pair (5.48 mV drop, 5.96 mV rise), both within their limits. Against T22's sign-off
timing (-22.0 ps on 405 ends, hold at FF -7.7 ps on 125 ends), setup is 5.9 ps worse and hold has fewer failing ends.

The size, placement, parasitics, corners, slack and electrical checks were then run again with ``--record`` on
T24 alone (``--only``). They gave the same slack (setup -27.9 ps, hold at FF -7.1 ps) and wrote the top's rows for
cells, cell area, setup and hold to ``runs/signoff.csv``; its power, wire-length and endpoint rows are still those
of T14.
