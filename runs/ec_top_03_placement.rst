.. ============================================================
.. ec_top_03_placement.rst   Port and station registers of the top
.. ============================================================

===================================================
Runs T6 to T8: placing the top's boundary registers
===================================================

1. Cause
========

With the spine widened to 133.4 um (run T5's record), the placed top missed by 157.5 ps. The failing ends were
all at the boundary of the spine: the write and return port registers stood 200 to 290 um from their pins, and
the station stages that drive the slices' inputs up to 400 um from the slice pins.

.. code-block:: text

   -216.3  rt_data[173] -> u_return.p_data[173]$_DFFE_PP_/D                        dist 287.85 um
   -216.1  u_station_rt_s.stage[1][71]$_DFF_P_/CLK -> u_slice_se/rt_data[68]        dist 319.20 um

These registers have only what a port budget leaves of the cycle: 290 to 350 ps at the top's ports less 5%
derates on a 580 ps tree, and 260 ps at a slice pin. The placer put them near the logic that they feed.

2. Runs
=======

T6 held the registers in bands by placement groups, which were formed before the scan swap and so reached the
placer empty (run as T6 above). T7 formed the groups after the swap: the placer then treats each group's region
as a fence, keeps every other cell out of it, and legalises port buffers out of the strips along the edges. The
rest of the spine logic was packed into 17,350 um2 round the PLL at a density of 0.76.

.. code-block:: text

   [INFO GPL-1003] Available Free Area         17349.8507
   [INFO GPL-1004] Minimum Feasible Density        0.7561 (cell_area / free_area)

T8 places each of these 6,598 registers at the mean of the port and slice pins on its data nets (directly or
through one gate), pulled into the spine and stacked over up to 20 rows, holds them fixed through global
placement, and releases them for legalising. Four registers that see no pin (``p_valid``, ``p_hold``,
``p_cfg_full``) are left to the placer.

3. Results
==========

The figures below are from ``place.metrics`` of each run at SS, on the same synthesized netlist and slice views.

==================================== ============ ============ ============
Figure                               T6           T7           T8
==================================== ============ ============ ============
Setup WNS (ps)                       -157.5       -376.8       -6.0
Setup TNS (ps)                       -66,320      -404,588     -12.2
Failing end groups                   110          77           3
==================================== ============ ============ ============

The three ends left in T8 are station bits near the top of the south band, 133 to 173 um from their pins after
legalising.
