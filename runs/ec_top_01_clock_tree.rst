.. ============================================================
.. ec_top_01_clock_tree.rst   Top clock tree: mux, trunk padding, slices
.. ============================================================

====================================
Top clock tree and trunk padding
====================================

1. Tree builder with the slices as sinks
========================================

The slice views written from the routed slice carry its clock tree path (361 to 504 ps at SS, by input slew).
Left as sinks of the top tree, the slices were clocked at 80 ps, and the builder lengthened the spine's branches
to balance them against that path.

.. code-block:: text

   [INFO CTS-0901]  Latency 79.5 - 679.5 ps, skew 600.0 ps, largest slew at a register 38.2 ps
   spine registers, SS: mean 639.1 ps, spread 32.0 ps
   hold buffers in the stage: 12,305      setup WNS -46.1 ps, TNS -19,093.3 ps

The spine then sat near 640 ps, over the 580 ps that the specification asks for, and the slices at their own
mean of about 475 ps, 160 ps apart.

2. Changes
==========

The slice clock pins are now taken off the clock like the SRAM clock pins, and the spine tree is built alone.
The flow then pads the trunk between the clock mux and the tree with ``BUFx8`` cells until the spine's mean
reaches 580 ps, and feeds each slice pin through two ``BUFx12`` cells (one beside the trunk, one beside the pin)
from the padding net whose arrival, plus the delay of those cells, lies nearest to 580 ps less the slice's own
mean. The slice's mean is set by hand from the routed slice (``clock_block_insertion`` in
``flow/ec_top/settings.tcl``).

The first try with padding showed the clock mux 140 um south of the PLL, placed towards the test clock's port, so
that the root net already arrived at about 110 ps and no padding net was early enough for the slices. The mux is
now held by a region of 4.3 um just outside the ring, opposite ``CLK_OUT``.

3. Results
==========

The table below gives the clock tree stage of the top for each step. The last column is the committed flow run
by ``make cts-ec_top`` on the slice of run 16 (slice mean 405 ps), the others took a slice mean of 358 ps.

==================================== ============ ============ ============ ============
Figure                               Slices as    Padding,     Padding,     Committed
                                     sinks        mux free     mux held     flow
==================================== ============ ============ ============ ============
Spine mean before padding, SS (ps)   (none)       487.9        374.4        377.8
Padding cells                        0            7            9            9
Spine mean, SS (ps)                  639.1        644.5        588.9        587.5
Spine spread, SS (ps)                32.0         21.6         39.7         26.1
Slice pins, off target (ps)          about -160   +47 to +61   +4 to +11    +4 to +11
Setup WNS after the stage (ps)       -46.1        -61.0        -66.6        -82.5
Setup TNS after the stage (ps)       -19,093.3    -36,412.5    -34,705.0    -36,992.0
Hold buffers in the stage            12,305       13,364       10,072       11,181
==================================== ============ ============ ============ ============

With the mux held, the spine and the slice registers both end near 588 ps at SS, inside the 520 to 640 ps window.
The padding run took 1.5 minutes on 4 threads, and the whole ``make cts-ec_top`` from the slice's floorplan 7
minutes on 8.

4. Open
=======

Hold repair at the top is still large. Before repair, at FF, 771 input ports (``rt_data``, ``wr_data``) missed by
about 41 ps, for the same reason as the slice's inputs but on a tree of 580 ps, and 3,342 spine scan inputs were
within the 10 ps margin, because the spine chains are not yet stitched again in clock order after the tree. The
forwarded clocks ``fe_clk`` and ``tx_clk`` stay on the root net ahead of the padding and were not checked against
the 200 ps rule. The top was not routed.
