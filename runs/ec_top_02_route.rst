.. ============================================================
.. ec_top_02_route.rst   First routing of the top
.. ============================================================

=======================================
Run T5: first detailed route of the top
=======================================

1. Run
======

The clock-tree database of run T4 (``build/ec_top/cts.odb``, commit ``4076e7d``, slice views of slice run 16)
was taken through ``flow/route.tcl`` on 6 threads, unchanged. Global routing ended with one edge short of
tracks, and detailed routing stopped after three calls with markers left.

.. code-block:: text

   [INFO GRT-9011] Tightest area (251.9, 233.7) (254.2, 236.0) um: 160% of what detailed routing can fill
   [WARNING DRT-9910] 13097 violations are left after 6 rounds; this call does not close the route.
   detailed route pass 3: 13097 markers

2. Where the markers are
========================

The markers were binned by place and layer from ``route_drc.rpt``. Nearly four in five lie within 3 um of the
spine-facing edge of the two north slices, on M6, V6 and M7, and the south slices' edges hold only 363.

==================================== ========== =================================================
Place                                Markers    Main kinds
==================================== ========== =================================================
North slices, spine-facing edge      10,234     M7 end-of-line keep-out, M6 short, V6 cut spacing
South slices, spine-facing edge      363        M6 spacing
Spine west of the PLL ring           2,366      M3 and M5 end-of-line keep-out
Rest of the die                      56
==================================== ========== =================================================

The north slices are mirrored about x (``MX`` and ``R180``). A pin at height y in the slice lands at
``die_h - y`` in such a copy. The M4 pins then stay on the top's M4 tracks (0.048 um pitch), but the M6
pins fall 8 nm off the M6 tracks (0.064 um pitch), and a pin of one wire's height can't be reached from
a track. No die height puts both layers on track in a mirrored copy: M6 needs ``die_h`` at 0.032 um
modulo 0.064, M4 at 0.024 um modulo 0.048, and the two conditions differ in parity on the 8 nm grid.

The spine west of the ring was 15.6 um wide on each side of the 66 um ring, and the vertical wires that
pass the PLL there crowd M3 and M5.

3. Timing
=========

============================ ============ ============
Figure (SS, estimated)       Global       Routed
                             route        (extracted)
============================ ============ ============
Setup WNS (ps)               -126.0       -104.7
Setup TNS (ps)               -74,225      -44,419
Hold WNS (ps)                n/r          -7.2
Cells                        91,297       93,842
SLVT share                   11.6%        12.9%
============================ ============ ============

The worst setup ends were the lock-up latches behind the north-east slice's scan outputs, timed at the core
period, the write and return input registers (about -100 ps, with their clock 92 ps ahead of the mean), and
the last north station stages, which the placer had put up to 420 um from the slice pins that they drive.

4. Changes that followed
========================

1. The slice's ports all stand on M4, every 96 nm. Pins two M6 wires tall were tried first: the slice's own
   router then left 2,302 markers at them (M6 width table, minimum area and spacing), since M6 allows only
   the widths 0.032, 0.16 um and up, and every layer allows wires only on its tracks. The top's floorplan now
   stops if the die height would put the mirrored M4 pins off the tracks.
2. The spine is 133.4 um wide, for a starting utilization of 63% on the present netlists.
3. The station stages next to the slices are held in bands of the spine level with the slices' port rows.
4. The slices' scan outputs are false paths in functional mode, since they feed only lock-up latches on the
   way to a scan input or a scan output port.
5. The forwarded clocks are fed from the tree near the trunk, within about 10 ps of the registers' mean.

The routed database of this run was not kept, and no sign-off check was run on it.
