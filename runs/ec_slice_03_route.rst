.. ============================================================
.. ec_slice_03_route.rst   Slice routing, hold after routing, SRAM clocks
.. ============================================================

==========================================
Slice routing and repair after routing
==========================================

1. Global route of the first RTL
================================

The first RTL, with the new clock tree, was routed once to learn the run time. Global routing ended with 12 edges
short of tracks, near the pin edge of the bank in row 2, slot 0, and timing on global routes was far off.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   [WARNING GRT-9012] 42% of the die asks for more than detailed routing can fill, up to 149% near (106.0, 158.5) um.
   wns_ps -295.6    tns_ps -214822.2     (after repair on global routes: -220.0, -171334.5)

Detailed routing still had 9,815 markers after 10 minutes and was stopped. The second RTL placed with less
crowding (31% of the die above what detailed routing can fill, no edge short) and routed clean in 4.7 minutes.

2. Hold on global routes
========================

The global routes overstate the clock tree. On the second RTL the mean insertion at SS read 377 ps on placement
estimates, 409 ps on global routes and 368 ps once extracted, and the spread 42, 74 and 61 ps. Hold repair on the
global routes added 3,986 buffers for skew that the extraction did not show. The routing stage was therefore
limited to setup repair, and hold is repaired once on extracted wires, in the ``eco`` stage.

============================================ ============== ==============
Figure                                       Hold at groute Hold after DR
============================================ ============== ==============
Hold buffers after the tree stage            3,986          0
Setup WNS / TNS, extracted (ps)              -13.9 / -201   -14.2 / -151
Hold WNS at FF, extracted (ps)               +7.6           -28.5
Endpoints that miss hold at FF               0              1,186
============================================ ============== ==============

All 1,186 misses were at SRAM data inputs, by a median of 7 ps. Their clock pins were fed one level above the
leaves through a ``BUFx12``, and once routed they were clocked 28 ps after the registers at FF.

3. SRAM clocks
==============

The feed point of the SRAM clocks was moved, and the routed offsets from the register mean at SS were as below.

============================================ ======================= ================================
Feed                                         SRAM offset, SS (ps)    Hold at SRAM inputs, FF
============================================ ======================= ================================
One level up, ``BUFx12``                     late by about 28 (FF)   1,186 ends miss, worst -28.5 ps
Two levels up, ``BUFx12``                    -27 to -45              met
Two levels up, ``HB1xp67`` and ``BUFx12``    -15 to +2               251 ends miss, worst -15.9 ps
============================================ ======================= ================================

Two levels up with no delay cell clocks the SRAMs up to 45 ps early, which the 520 to 640 ps window does not allow
once derated. The delay cell was kept, and the few misses are repaired after routing.

4. Repair after routing
=======================

The ``eco`` stage extracts the routed layout, repairs setup and hold, places the changed cells and routes again
from the standing wires. Three findings shaped it.

1. Hold repair with the delay cells put ``HB1xp67`` cells on nets that feed the data pins of two banks, and 17
   pins broke the slew limit (341 ps against 320). A second slew repair left five. Plain buffers only are now
   used here, which closed with no slew fault.
2. A detailed route can end with markers that a second call clears from its own wires:

   .. code-block:: text

      [WARNING DRT-9910] 53 violations are left after 4 rounds; this call does not close the route.
      detailed route pass 1: 53 markers
      detailed route pass 2: 0 markers

   Both routing stages repeat the call up to three times (``detailed_route_clean``).
3. Fillers must cover every threshold flavour of the rows, or ``filler_placement`` stops (DPL-0050 for LVTN).

5. Sign-off checks of slack and electrical rules
================================================

Sign-off was run with ``--only slack,electrical`` on the routed slices of runs 13 to 16 (numbers of
``README.rst``). Each took 5 to 8 minutes. The table below lists the results.

======================= ================ ================ ================ ================
Item                    Run 13           Run 14           Run 15           Run 16
======================= ================ ================ ================ ================
Setup, SS (ps)          -24.9            -32.7            -38.1            -85.5
Setup ends missing      166              577              652              751
Hold (ps)               -12.9 (SS)       -0.7 (FF)        -61.7 (SS)       -26.5 (FF)
Hold ends missing       1                1                8                7
Slew over 320 ps        34 pins          18 pins          48 pins          9 pins
Ports with no buffer    26               2                0                0
======================= ================ ================ ================ ================

After run 13 every port got a buffer at placement (``buffer_ports``), and repair keeps 15% of the slew and load
limits in hand, since sign-off's extraction gave up to 30 ps more slew than the flow's. Run 14 showed the
test-enable nets of the copied clock gates over the slew limit. These nets are held constant in both modes, so
repair leaves them alone: run 15 gave each run of eight gate copies a buffer of its own, and run 16 a tree of
buffers on each test-enable net. The tree's top level still ends on long wires (``net1928_tree_320/A`` at 571 ps).

The hold misses of runs 15 and 16 are all from ``scan_in`` ports to the first flop of a chain. The flow times the
worst of them with 63 ps of wire between the port buffer and the flop and meets hold by 35 ps; sign-off's
extraction gives that net no wire (0.42 fF, 0.0 ps) and misses by 62 ps. The DEF holds the net's full route.

.. code-block:: text

   flow:      32.9  367.6 v scan_in_13__buffer/Y (BUFx2_ASAP7_75t_SL)
              63.3  430.9 v u_ingress.g_wq[6].entry[512]$_DFF_P_/SI     34.7 slack (MET)
   sign-off:  0.0158  0.3511 v scan_in_13__buffer/Y (BUFx2_ASAP7_75t_SL)
              0.0000  0.3511 v u_ingress.g_wq[6].entry[512]$_DFF_P_/SI  -0.0617 slack (VIOLATED)

The worst setup path of run 16 is one path that routing left on two weak inverters over 41 um:

.. code-block:: text

   109.3  543.2 v u_ingress.g_pass[0].entry[423]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   159.4  702.6 ^ rebuffer36194/Y (INVx1_ASAP7_75t_R)
   162.9  865.5 v rebuffer36195/Y (INVx2_ASAP7_75t_R)
   -130.4   slack (VIOLATED)

6. Not checked
==============

Antennas, DRC and LVS of the GDS, IR drop and the shift-mode timing beyond the sign-off items above were not run.
The setup misses that remain are in the RTL's logic (``u_seq``, ``u_builder.stage``, ``u_banks.head_data``), the
input ports whose registers sit far from their pins, and the path from ``slice_id`` to ``cfg_rdata``.
