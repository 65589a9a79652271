.. ============================================================
.. ec_top_09_south_stations.rst   Top runs T19 to T22
.. ============================================================

===============================================================
Runs T19 to T22: stations of their own for the south slices
===============================================================

1. Cause
========

Top run T17 missed setup at sign-off by 19.9 ps on 50 ends, on the paths from one station register of
``u_station_rt_s`` to the pins of both south slices, which stand 137 um apart across the spine. The eleventh RTL
gives each south slice its own write, return and configuration stations (``u_station_wr_sw``, ``u_station_wr_se``
and so on), and takes every write and return port bit straight into a register clocked through the port's clock
gate, which removes the enable multiplexer from the path between pin and register (specification, section 5.1).

T19 took this RTL through the flow of T17 and stopped in the route stage on 16 global-route edges short of tracks
(``GRT-0116``). Its placed database already overflowed on 595 edges, in the west half of the spine between the
coefficient table and the south slices. The registers there were the new south stations: the last stage of
``u_station_wr_se`` and ``u_station_rt_se``, which the floorplan places at the mean of the slice pins on their nets,
stood at a median x of 294 um at the floorplan and 262 um after placement, against 357 um for the east slice's pins.
The placement followed a net through one gate to pick up a slice pin behind an input buffer. The two stations of a
pair take the same source net, so each counted the other station register as that gate and took the other slice's
pins into its mean: both landed in the middle of the spine, and 2,058 bits crossed it twice.

2. Runs
=======

=== ===================================================================================================================
Run Change
=== ===================================================================================================================
T19 eleventh RTL, the flow of T17, views of slice run 36; stopped in the route stage (``GRT-0116``)
T20 a register on the same net is no longer counted as a gate when the boundary registers are placed, views of run
    36 (a trial in its own folder, to the eco stage)
T21 as T20, with hold repair on plain buffers alone, the delay cells kept out (a trial, to the eco stage)
T22 as T20, on the views of slice run 37; the landing flow
T23 as T22, with every clock gate moved to the LVT cell before the tree and the other gate cells barred (a trial,
    to the eco stage)
=== ===================================================================================================================

T21 tested whether the delay cells' ratio of delay at SS to delay at FF cost the port registers their setup. The
``HB1xp67`` to ``HB3xp67`` cells give 2.5 times their FF delay at SS, the clock buffers 1.7 to 1.9 times. Plain
buffers took 27,034 hold cells against 12,623 in T20 and gained 11 ps of setup, so the delay cells stay.

3. Results
==========

The placement of T20 and T22 has no overflow, and the route stage's detailed route ends with no marker. Flow
figures at SS (setup WNS and TNS in ps, hold in ps):

============ ============ ============ ============ ============ ============
Figure       T17          T19          T20          T21          T22
============ ============ ============ ============ ============ ============
Stage        finish       route (GRT)  eco          eco          finish
Ovfl placed  n/r          595          0            n/r          0
WNS          -40.9        -71.5 (cts)  -47.3        -36.0        -25.2
TNS          -197.0       -16,956.8    -13,641.4    -11,254.1    -5,521.9
Hold SS/FF   -52.9/-45.4  n/r          +0.1 routed  n/r          +8.6/-8.6
Hold cells   20,259       n/r          12,623       27,034       22,155
Cells        106,762      91,414 (cts) 94,672       109,354      105,721
============ ============ ============ ============ ============ ============

The station paths into the south slices, T17's setup miss, no longer fail. Every failing end of T22 is a port
register: ``wr_data`` and ``rt_data`` into ``u_ingress.p_data`` and ``u_return.p_data`` (-25.7 ps), and the ready and
credit logic of rule 1 of the write port (``wr_valid`` to ``u_ingress.wr_ready``, -11.4 ps). Hold at FF misses by
8.6 ps on the same return-port registers, so these paths have too little room for the delay that hold at FF asks.

4. Where the port paths lose their room
=======================================

A return-port register of T22 (``rt_data[416]`` to ``u_return.p_data[416]``) shows the cause. The port delay starts at
the reference register (``u_station_wr_n.stage[2][11]``, the register nearest the mean), early for hold and late
for setup, and the two branches share no buffer below the clock mux, so no part of the derates is given back:

.. code-block:: text

   corner  reference clock, nominal   port register clock, nominal   hold needs at the pin
   SS      575 ps                     594 ps                         about 80 ps of path
   FF      342 ps                     359 ps                         about 68 ps of path

Hold at FF asks for about 68 ps between pin and register: 36 ps of derates, 17 ps by which the port register's
branch stands after the reference, 8 ps of uncertainty and the register's hold time. The delay cells that give it
take 2.5 times as long at SS, some 170 ps, while setup leaves the return port 160 to 210 ps between pin and
register at SS. The clock tree stage copied the port registers' clock gate and sized 24 of the 32 copies of the
return port's gate to the SLVT cell (``ICGx4_ASAP7_75t_SL``, ``ICGx3_ASAP7_75t_SL``), whose delay changes less
between the corners (1.36 times in T19) than that of the LVT tree buffers and gates (1.7 to 1.9 times). A register
behind such a copy stands early at SS, where setup then has the least room, and late at FF, where hold asks the
most. T22's worst setup end is one of them: ``rt_data[504]`` to ``u_return.p_data[504]``, with 182.9 ps of delay
cells and its clock 88.2 ps before the reference's late arrival (-24.9 ps).

The same effects fall on the capsule merges' gated entry registers: of T22's 22,155 hold cells, 12,735 end at
``u_merge0`` and ``u_merge1``, on paths from the capsule stations, whose clock leaves the trunk at the root apart
from the merges' gates. The gated entries stand 25 ps after the stations at SS and 18 ps after them at FF.

T23 kept every clock gate on the LVT cell, as the tree buffers are. After the route stage it stood better than T22
(setup -15.8 ps against -22.1, hold -5.9 ps against -10.9), but the eco stage's hold repair again took some 16,000
cells, most of them at the merges, and ended at setup -28.4 ps (TNS -6,420.8 ps) with hold met: no gain over T22,
so the gates stay as the tree builder sizes them. The port registers' branches stood 82 to 88 ps before the
reference's late arrival at SS in T23 too, so the gates' threshold voltage is not what places them early. Port
registers on a branch at the mean at FF, and a tree that puts the capsule stations and the merge entries below one
buffer, are the next attempts; neither was tried in this session.

Hold cells of T22 by the register that they lead to (a netlist walk from each hold cell to its first load that is no
hold cell):

=========================================== ==========
Register                                    Cells
=========================================== ==========
``u_merge0.g_chan[*]`` entries              6,763
``u_merge1.g_chan[*]`` entries              5,972
capsule stations (four)                     3,338
``u_ingress.p_data``, ``u_return.p_data``   1,538
other                                       4,544
=========================================== ==========

5. Sign-off
===========

``signoff run signoff/ec_top.toml --record`` was started whole on T22. That run ended with the shell that had
started it, after ten checks had passed, so it recorded no figures:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  bench        16 of 16 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 1031 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  crossings    6 of 6 items passed, 1559 s
   PASS  lvs          7 of 7 items passed, 2788 s
   PASS  power        4 of 4 items passed, 4272 s

(lock, design, placement, coverage and rtl passed as well). Its timing, layout and goal checks were then run again
with ``--record`` (``--only`` lock, size, structure, placement, macros, routing, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, levels and goals). The grid, IR drop and DRC checks were not run
again, so the top's IR drop and the PLL supply were not measured on T22. Its clocks, sdc, constrained, exceptions,
macros, routing, levels and goals checks had not ended when this record was written (their audit of shift mode at
SS had run for 40 minutes on one thread), so the run had recorded nothing. The checks that ended read:

.. code-block:: text

   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    4 of 4 items passed, 2169 s
   PASS  parasitics   3 of 3 items passed, 2958 s
   PASS  electrical   13 of 13 items passed, 2958 s
   PASS  corners      11 of 11 items passed, 2963 s

The slack check reads:

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 2963 s
           fail setup/func/SS: -0.021989 ns (at least 0), rt_data[504] to u_return.p_data[504]$_DFF_P_/D;
                405 of 69677 endpoints miss, by 4.131 ns in all
           fail hold/func/FF: -0.007685 ns (at least 0), rt_data[283] to u_return.p_data[283]$_DFF_P_/D;
                125 of 69677 endpoints miss, by 0.4201 ns in all

Hold at SS and TT, and every shift-mode item, pass. Against T17, hold at the port registers went from -42.8 ps (SS)
and -38.5 ps (FF) to met and -7.7 ps, and setup moved from the station paths (-19.9 ps on 50 ends) to the port
registers (-22.0 ps on 405 ends).
