.. ============================================================
.. ec_top_08_port_branch.rst   Top runs T15 to T18
.. ============================================================

=====================================================
Runs T15 to T18: a clock branch for port registers
=====================================================

1. Cause
========

Top run T14 missed hold at its write and return port registers by 48.2 ps at SS and 45.2 ps at FF at sign-off. An
input register's hold check takes the early arrival of the reference register, which the port delay starts from,
against the late arrival of the capturing register, with no reconvergence credit between them. The derates alone
part the two by about 34 ps at FF and 58 ps at SS. The port registers sat on leaves 3 to 7 ps after the mean at SS
and 7 to 11 ps after it at FF, so hold at FF asked for some 45 ps of delay cells on paths whose setup room at SS the
repair could not spend, and the hold repair reported the rows by these registers full:

.. code-block:: text

   [INFO RSZ-9481] The rows are packed where 535 fixes of hold want their cells: those that make way cost setup,
   and pass after pass is undone. Ends that meet hold get no more padding. A lower density, or less skew between
   these ends and their sources, helps.

2. Runs
=======

Every run takes the tenth RTL (``wr_abort``); T15 and T16 take the views of slice run 34, T17 and T18 those of run 35.

=== ===================================================================================================================
Run Change
=== ===================================================================================================================
T15 the registers that ``wr_*``, ``rt_*`` and ``cap*_ready`` reach within three cells, with ``u_return.again`` and
    ``u_ingress.p_hold``, fed from a branch of their own aimed at 15 ps before the mean at SS and 9 ps before it at
    FF (floorplan document, section 1.5, for the slice's use of the same procedure); boundary registers stacked over
    40 rows instead of 20; the trunk padding read in parts
T16 as T14, with the trunk padding read in parts: no port branch, 20 rows
T17 as T16, on the views of slice run 35; the landing flow
T18 as T17, with the routed tree evened out to 25 ps of skew before the eco stage's repair (a trial)
=== ===================================================================================================================

The first fits of the branch were tried on the placed database of T14 in trials of the clock tree stage alone. They
showed that the tree buffers near the port edge are few: the early ones (levels four to six) lie more than 60 um
from most port registers, and hanging several groups on one tree buffer moved that buffer's own arrival by 20 to 30
ps. The procedure therefore drives each group through a stub of its own beside a shared stub at the tree buffer,
and puts a group that no fit brings within 12 ps of both aims back on its old leaf. In T15 only 25 of 77 groups were
kept, 4 to 12 ps later than the aim at SS.

The trunk padding of one trial read its first cell's step as 4.9 ps instead of about 23 ps and added 26 cells, which
took the registers' mean to 1,031 ps and stopped the clock tree stage on the hold buffer limit (``RSZ-0060``). The
padding now goes in by parts of at most the gap over 30 ps and reads the shift at the last cell's output.

3. Results
==========

T15's eco stage added 10,329 hold buffers for 1,180 failing ends, most of them on the paths from the slices'
capsule outputs through the stations into ``u_merge0`` and ``u_merge1`` (1,835 against 655 in T14), and left the
station paths into the south slices' ``rt_data`` and ``wr_data`` pins 162 ps short of setup, which T14's eco stage
had closed. The deeper stack of boundary registers moved the stations of those paths, and the run was not taken
further.

T16 and T17 run T14's flow. Their hold repair after routing differed widely: 4,437 cells in T16 and 19,258 in T17,
where it stopped on the buffer limit (``RSZ-0060``). In T17, 4,761 of the hold cells end at ``u_merge0`` and
``u_merge1`` (655 in T14), on the paths from the capsule stations into the merges' gated entry registers, and the
routed tree's skew was 106 ps against the 25 ps that the tree was built for. T18 evened out the routed tree first:
the tree repair kept one round, and the skew stayed at 108 ps, so hold repair still took 11,018 cells, which cost
setup at the port registers (TNS -14,480 ps). T18 was not kept. The cause of the routed skew at the merges' gated
leaves was not found in this session.

Flow figures at SS after the last stage (setup WNS and TNS in ps, hold in ps):

============ ============ ============ ============ ============ ============
Figure       T14          T15          T16          T17          T18
============ ============ ============ ============ ============ ============
WNS          -6.5         -162.3       -29.9        -40.9        -47.5
TNS          -77.0        -997.4       -88.5        -197.0       -14,480.5
Hold SS/FF   -49.8/-43.4  -47.3/-39.6  -23.1/-36.4  -52.9/-45.4  +7.0/-24.5
Hold cells   3,864        11,429       4,912        20,259       n/r
Cells        87,345       95,376       90,278       106,762      98,625
============ ============ ============ ============ ============ ============

4. Sign-off
===========

``signoff run signoff/ec_top.toml --record`` was started on T17 with the lock, design, bench, size, structure, rtl,
placement, macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
levels and goals checks, leaving out gate-level simulation, equivalence, crossings, power, IR drop, DRC and LVS,
whose whole run takes over two and a half hours. The run was stopped after the checks below, to leave the machine to
the landing checks, so its clocks, sdc, constrained, exceptions, routing, macros, levels and goals checks did not
end, and its figures are not in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 126 s
   PASS  placement    4 of 4 items passed, 422 s
   PASS  grid         11 of 11 items passed, 1913 s
   PASS  electrical   13 of 13 items passed, 1917 s
   FAIL  slack        38 of 43 items passed, 1919 s
           fail setup/func/SS: -0.019944 ns (at least 0), u_station_rt_s.stage[1][105]$_DFF_P_/QN to u_slice_sw/rt_data[102]; 50 of 67399 endpoints miss
           fail hold/func/SS: -0.042764 ns (at least 0), rt_valid to u_return.take_q[3]$_SDFF_PP0_/D; 18 of 67399 endpoints miss
           fail hold/func/TT: -0.040248 ns (at least 0), rt_valid to u_return.take_q[3]$_SDFF_PP0_/D; 293 of 67399 endpoints miss
           fail hold/func/FF: -0.038479 ns (at least 0), wr_dest[1] to u_ingress.p_dest[1]$_DFFE_PP_/D; 548 of 67399 endpoints miss

The slice clock pins' minimum period, which carried the slice's setup miss at T14 (-9.1 ps), now passes. Hold at
the port registers is 5 to 7 ps better than at T14 at every corner, and setup 18.8 ps worse, on the station paths
into the south slices. Equivalence of T17's routed netlist with the RTL passes in the project's own proof (``make
equiv-ec_top``).
