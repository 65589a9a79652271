.. ============================================================
.. ec_slice_02_placement_and_gates.rst   Port strip and clock gate copies
.. ============================================================

==============================================
Slice input registers and clock gate copies
==============================================

1. Question
===========

The second RTL (drain registers, per-slot accumulation, per-row GF matrices; 32,156 flops, 73 clock gates) was
placed, given its clock tree and routed globally with five settings. Two choices were open: whether the input
registers should be held near their pins, and how far the clock gates should be copied.

2. Input registers near their pins
==================================

In the routed run of the first RTL the input ports were the largest share of the setup misses, because the input
registers sat up to 108 um from their pins.

.. code-block:: text

   u_ingress.rt_data_q   -147.7 ps   distance 91.0 um, buffers 198.6 ps, wire 34.3 ps
   u_ingress.wr_data_q   -132.8 ps   distance 85.2 um, buffers 134.6 ps, wire 26.4 ps

A region 20 um wide along the port edge (1,035 registers) held them near the pins. It moved the misses inside:
the header fields that the registers feed now crossed the column.

.. code-block:: text

   u_seq.head_busy       -331.1 ps   from u_ingress.wr_data_q[29], 135.2 um
   u_ingress.g_rq[2].entry -266.0 ps from u_ingress.rt_data_q[256], 121.4 um

The table below compares the two on the same netlist, with gates copied to 24 registers.

============================================ ============== ==============
Figure                                       Strip          No strip
============================================ ============== ==============
Setup WNS after the tree (ps)                -33.7          -5.2
Setup WNS / TNS on global routes (ps)        -56.2 / -2,216 -96.3 / -8,664
Setup WNS / TNS after repair there (ps)      -54.6 / -2,175 -26.2 / -771
============================================ ============== ==============

The strip was not kept.

3. Clock gate copies
====================

The table below gives the same flow with the gates copied down to at most 16, 24 or 64 registers, or not at all.

============================================ ========== ========== ========== ==========
Figure                                       None       16         24         64
============================================ ========== ========== ========== ==========
Spread after the tree, SS (ps)               33.1       30.8       42.0       42.6
Setup WNS after the tree (ps)                -8.6       -11.5      -5.2       -5.5
Setup WNS after repair on global routes (ps) -93.8      -53.8      -26.2      -83.0
Setup TNS after repair on global routes (ps) -23,106    -2,743     -771       -4,780
Hold buffers, tree and global route stages   16,361     8,626      8,146      10,196
============================================ ========== ========== ========== ==========

Without copies, hold repair had 2,346 register to register ends at FF between branches of different gates, and
placement left the gated branches 60 ps apart on global routes. Copies of 24 registers were kept.

4. Not checked
==============

Each setting was run once. Repeated runs of one setting gave the same figures, but no other placement seed was
tried, so differences under about 20 ps are not taken as settled.
