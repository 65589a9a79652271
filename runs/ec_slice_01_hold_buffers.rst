.. ============================================================
.. ec_slice_01_hold_buffers.rst   Slice clock tree, causes of hold buffers
.. ============================================================

==========================================
Slice clock tree and hold buffer count
==========================================

1. Starting point
=================

The first clock tree stage of the slice (netlist of the first RTL, 88,138 placed cells, 26,770 scan flops)
ended its hold repair at the buffer limit.

.. code-block:: text

   [INFO CTS-0901]  Latency 544.8 - 569.6 ps, skew 24.8 ps, largest slew at a register 46.1 ps
   [WARNING CTS-0927] clk_core reaches a clock gate or divider 273.5 ps before its last register.
   [INFO RSZ-0046] Found 18684 endpoints with hold violations.
       final |      92 |   19033 |  ...  | -29.481 | -11656.239 | u_ingress.rt_data_q\[250\]$_DFF_P_/D
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 19033 buffers

2. Diagnosis
============

The tree was built again without repair and every endpoint that missed hold was sorted by its start and end. The
table below gives the endpoints that missed at FF, before any setup repair.

=========================== ========== ============ ============ =================================================
Start and end               Endpoints  Worst (ps)   Median (ps)  Cause
=========================== ========== ============ ============ =================================================
register to scan input SI   7,139      -32.2        -6.7         chain neighbours on different gated branches
register to D               933        -26.5        -4.8         paths between gated branches
input port to D             865        -58.4        -40.8        derates on the tree without reconvergence credit
register to SRAM input      445        -24.2        -10.0        SRAM hold time of 50 ps
=========================== ========== ============ ============ =================================================

Each of the 62 clock gates drove 256 to 513 registers, so the builder placed them 273 ps ahead of the registers
and gave each a subtree of its own. Two flops that sit side by side but hang under different gates share only the
top of the tree, and the 5% early and late derates then count against the whole divergent part (about 0.1 x 270
ps at SS). The scan chains had been stitched by location alone, so most neighbours in a chain were on different
branches.

The port budgets already counted from the mean arrival once the tree was built. The input hold checks still miss
by about 0.1 times the insertion delay, because the launch side takes the early latency of the reference register
and the capture side the late latency of the input register, with no reconvergence credit between them.

3. Changes
==========

The following changes were made in ``flow/cts.tcl``, ``flow/common/clock.tcl`` and ``flow/common/scan.tcl``.

1. Every clock gate with more than 24 registers is copied, one copy for each group of nearby registers
   (``split_clock_gates``), so that the gates sit at the leaves of the register tree (1,346 copies).
2. SRAM clock pins are taken off the clock before the tree and fed afterwards from the register tree beside each
   macro (``detach_macro_clocks``, ``attach_macro_clocks``).
3. After the tree, the scan chains are stitched again in the order of a walk through the clock tree, so that
   neighbours share their leaf buffer (``scan_restitch``). Chains keep 16 equal lengths.
4. Hold repair may use the ``HB1xp67`` to ``HB4xp67`` delay cells, which the flow otherwise bars with the other
   narrow cells. At FF an ``HB4xp67`` gives 45 to 53 ps for the area of a ``BUFx4``, against 17 ps for a ``BUFx2``.
5. The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``), which shortens the insertion delay and
   with it the derated difference between early and late clock paths.

4. Results
==========

The table below gives the clock tree stage on the same placed database, one column for each step, and the same
stage on the second RTL.

=============================== ============ =============== ================ ================
Figure                          Committed    Steps 1 to 4    Steps 1 to 5     Second RTL
=============================== ============ =============== ================ ================
Insertion mean, SS (ps)         about 557    538.4           368.9            377.4
Spread of sinks, SS (ps)        about 25     43.4            41.1             46.5
Setup WNS (ps)                  -45.8        -48.2           -15.0            -15.9
Setup TNS (ps)                  -1,911.6     -6,588.9        -106.1           -236.5
Hold buffers in the stage       19,467       4,916           2,741            3,989
Hold WNS after repair (ps)      -29.5        +0.8            met              met
Cells                           109,943      97,459          93,403           105,972
=============================== ============ =============== ================ ================

With the new chains the register to SI misses fell from 7,139 to 24 (within the 10 ps margin). The gate copies took
the register to D misses from 933 to 309, all within the margin. What remains is the input ports (about 900
endpoints at 37 to 54 ps each at SS) and the margin at the SRAM inputs.

The last column is the netlist of the second RTL (32,156 flops, 73 clock gates), whose SRAM clocks are fed as in
``ec_slice_03_route.rst``. The spread of 41 to 47 ps is over the 35 ps that the plan gives the slice. A try of
``-max_skew 20`` gave 48.8 ps and a worse setup slack, so it was not kept.
