.. ============================================================
.. ec_top_14_capsule_channels.rst   Top runs T30 and T31
.. ============================================================

===========================================================
Runs T30 and T31: the fifteenth RTL on slice run 47's views
===========================================================

1. Runs
=======

Both runs take the views of slice run 47 and the flow and settings of T29, with the second bit of ``cap0_chan``
and ``cap1_chan`` placed in the north pin row (commit ``1ac02b9``). The spine carries the slices' ``cap_chan`` in
its egress stations and merges four channels a stream, and its ingress counts the beats of each destination's
strip for the strip-end gap of write-port ready rule 1.

T30 is the flow of commit ``5080574``. Its finish missed setup at two groups of port paths:

.. code-block:: text

   u_return.p_data[197]$_DFF_P_/D    rt_data[197]   -11.3 ps   (total -532.0 ps)
   u_ingress.wr_ready[0]$_DFF_P_/D   wr_valid       -4.6 ps    (total -12.7 ps)

The second is new. The strip-end term of the ready was formed from the transfer, ``wr_first`` and ``wr_last``, all
port inputs at 290 ps, in the cone of ``wr_ready``. Commit ``0e4b1a9`` forms it from the transfer and one
registered flag, and the gap then follows every beat 63, which a header in that place closes anyway. T31 is the
flow of that commit, on the same slice views, since the slice's netlist did not change.

2. Result
=========

T31 meets hold at FF (+0.5 ps) and misses setup at the return port registers alone, as T29 did. Their clock
arrives 86 ps before the reference register's at SS, and the path from the port has no tree of its own to offset
the derates (runs record ``ec_top_13_slice_trims``). The eco stage's threshold rounds stopped at -19.3 ps with 509
ends below their 5 ps target:

.. code-block:: text

   eco: routed setup -35.1 ps, hold -0.6 ps
   eco: threshold round 3, 512 ends below 5.0 ps, setup -19.3 ps
   eco: 1406 threshold swaps, setup -19.3 ps, hold 0.4 ps

   u_return.p_data[418]$_DFF_P_/D    rt_data[418]   -19.3 ps   (total -2,725.6 ps)
   u_return.p_dest[0]$_DFF_P_/D      rt_dest[0]     -5.7 ps
   u_return.p_first$_DFF_P_/D        rt_first       -4.7 ps

The table compares T29, T30 and T31 at finish.

================================= ============ ============ ============
Figure                            T29          T30          T31
================================= ============ ============ ============
Setup WNS (ps)                    -22.5        -11.3        -19.3
Setup TNS (ps)                    -3,873.5     -544.7       -2,745.3
Hold WNS, FF (ps)                 -14.0        +2.6         +0.5
Cells at finish                   94,674       93,146       92,824
Synthesized cells                 62,794       64,074       64,222
Router markers                    0            0            0
================================= ============ ============ ============

The three runs differ by chance in the placement of the return port paths' hold buffers, as T28 and T29 did, so
the window at these registers stays open. On T31 the floorplan check, the keep-out ring of the routed top
(``make check-final-ec_top``), the equivalence of its netlists with the RTL and the scan trace of its 16 chains
pass.

3. Sign-off
===========

A first run of the slack check alone (``--only slack``) on T31 read the func corners, and the pending rows were
set from it. ``signoff run signoff/ec_top.toml --record`` then ran whole on T31, beside the last 40 minutes of
the slice's run, in 3 hours 36 minutes. It ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 1135 s
   PASS  gatesim      24 of 24 items passed, 1644 s
   PASS  power        4 of 4 items passed, 4436 s
   PASS  lvs          7 of 7 items passed, 5488 s
   OPEN  slack        40 of 42 items passed, 6356 s
           fail setup/func/SS: -0.017155 ns (at least 0), rt_data[418] to u_return.p_data[418]$_DFF_P_/D;
                298 of 69843 endpoints miss, by 1.165 ns in all
           fail hold/func/FF: -0.001242 ns (at least 0), rt_data[203] to u_return.p_data[203]$_DFF_P_/D;
                14 of 69843 endpoints miss, by 0.006911 ns in all
   PASS  grid         11 of 11 items passed, 6474 s
   PASS  clocks       16 of 16 items passed, 11686 s
   PASS  ir           4 of 4 items passed, 11979 s
   PASS  routing      6 of 6 items passed, 12937 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ec_slice: build/signoff/ec_slice/report.json says FAIL
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_ingest_bytes_per_cycle: 100.05 (at least 120)
   SIGNOFF FAIL ec_top (not signed off): 25 passed; failed: levels; open: slack, sdc, goals

The lock, size, design, structure, equivalence, RTL, crossings, placement, power, macros, DRC, electrical,
parasitics, corners, exceptions and constrained checks passed as well, and the shift-mode sdc items are open as
before. The levels check fails because the slice's own run fails on its IR drop (``ec_slice_15_capsule_channels``). Both failing slack items are the return port registers' window, listed in
``signoff/pending``. Mutants caught 28 of 30 and 18 of 20 in control; the survivors are in the ingress's strip
bookkeeping of one slice each (``return_rows`` twice, ``write_rows``, ``last_source`` under reset).

The IR-drop check's power table takes each slice at 168.8 mW, the figure of an earlier slice run, while run 47's
power check gives 184.6 mW. The top's drop on VDD read 1.97% and on VSS 1.82% with the lower figure, against 2.0%,
so the top's IR drop is to be taken again with the slice's present power. ``make pll-supply`` on these results
passes (5.51 mV drop and 5.99 mV rise, 1.643% against 2%).

================================= ================== ==================
Figure                            T29                T31
================================= ================== ==================
Setup, func SS (ps)               -16.0 (258 ends)   -17.2 (298 ends)
Hold, func FF (ps)                -16.0 (375 ends)   -1.2 (14 ends)
Hold, func TT (ps)                -3.2 (3 ends)      +7.8
Port register skew, SS (ps)       11.1               15.5
IR drop, VDD / VSS                1.97% / 1.82%      1.97% / 1.82%
Coverage, lines / branches        99.54% / 98.92%    99.54% / 99.13%
Mutants, all / control            28 of 30, 18 of 20 28 of 30, 18 of 20
================================= ================== ==================
