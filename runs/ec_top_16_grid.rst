.. ============================================================
.. ec_top_16_grid.rst   Top run T33
.. ============================================================

===================================================
Run T33: wider M8 and M9 straps over the slices
===================================================

1. Cause
========

In top run T32 sign-off's IR-drop check failed on VDD at 2.152% (15.1 mV) against 2.0%, at the supply terminal of
each slice, with each slice at 184.6 mW:

.. code-block:: text

   FAIL  ir           3 of 4 items passed, 7522 s
           fail drop/VDD: 2.152 % (at most 2), 15.1 mV at u_slice_sw (111.051, 127.257)

The check draws a slice's whole current from one node, which is joined to each of the slice's 48 M6 supply pins
where it crosses the slice's vertical centre line. To find where the drop lies, ``scripts/grid_drop.tcl`` solves
the top's grid in OpenROAD with the four slices' load alone (184.8 mW each), the kit's layer resistances and the
feed points of the bump map, and ``scripts/grid_drop_parts.py`` weights the current of each wire piece with its
resistance from the solver's SPICE deck, which gives the share of each layer in the south-west quarter of the die.
On T32's grid (its floorplan DEF, with the grid of its final one) the solver read 15.0 mV at ``u_slice_sw``, as
sign-off did, so the spine's cells add nothing there. The table gives the parts, and those of T33's final DEF.

======================== =========== =========== ==================================================
Part                     T32 (mV)    T33 (mV)    Where
======================== =========== =========== ==================================================
M6                       4.8         3.8         the slice's pins, from the centre line to the
                                                 top's M7 straps
M8                       4.0         3.0         from the M7 straps to the M9 straps under the pads
M7                       2.2         1.1         along the straps across the centre line to M8
M9                       1.9         1.7         to the pads
Vias M6 to M9            1.9         1.7
Sum                      14.8        11.4
Worst, VDD               2.15%       1.66%       the solver's worst node, at ``u_slice_sw``
======================== =========== =========== ==================================================

2. Change
=========

The M6 part is set by the slices' pins and by the straps across the centre line, which stand as close to it as
both nets allow. M8 and M9 carry no signals, so their straps were widened from 1.6 to 1.9 um, under the kit's
2 um width limit (M8.W.5, M9.W.5), and M8 was put on a 6 um pitch in place of 8, so that no point of M7 lies more
than 3 um from an M8 strap of its net. M9 keeps the 8 um pitch and the strap centres that the bump map gives, so
the pads and the sign-off feed points do not change. The same solver on floorplans with other grids, outside the
repository, read 1.67% on VDD with this grid, 1.55% (VSS 1.54%) with 2.0 um straps, 1.85% with 2.0 um straps and
M8 every 8 um, and 1.88% with 2.0 um straps and 0.608 um straps across the centre line; 1.9 um leaves room under
the width limit. The change is commit ``70fe55f``
(``flow/ec_top/pdn.tcl``, ``scripts/bump_map.py``, ``flow/ec_top/bumps.txt``).

3. Result
=========

T33 is the flow of commit ``70fe55f`` at 8 threads on slice run 48's views, from the floorplan stage on; the
synthesized netlist is T32's. It routed with no router marker. The eco stage's threshold rounds stopped at
-18.2 ps:

.. code-block:: text

   eco: routed setup -45.4 ps, hold -6.5 ps
   eco: threshold round 3, 4 ends below 5.0 ps, setup -18.2 ps
   eco: 1482 threshold swaps, setup -18.2 ps, hold 2.9 ps

   u_ingress.wr_ready[0]$_DFF_P_/D       wr_valid   -18.8 ps   (total -36.2 ps)
   u_ingress.port_in_packet[1]$_DFF_P_/D wr_valid    -6.7 ps

The return port registers, which missed by 26.3 ps in T32, meet setup. The grid change does not touch the signal
layers, which end at M7, and T28 to T32 of one structure already differed by this much from run to run, so the
change of slack is not put down to the grid. The table compares T32 and T33 at finish.

================================= ============ ============
Figure                            T32          T33
================================= ============ ============
Setup WNS (ps)                    -26.3        -18.8
Setup TNS (ps)                    -5,231.9     -42.9
Hold WNS, SS / FF (ps)            +11.3 / +1.7 +15.0 / +2.8
Hold buffers                      15,814       14,567
Cells at finish                   98,291       98,260
Router markers                    0            0
================================= ============ ============

On T33 the floorplan check (starting utilization 63.7%), the keep-out ring of the routed top (``make
check-final-ec_top``), the equivalence of its netlists with the RTL, the scan trace of its 16 chains, the
credit-loop check and sign-off's early checks (open only on the listed shift-mode port delays) pass.

4. Flat timing
==============

``make flat-timing`` on runs 48 and T33 fails on setup alone:

.. code-block:: text

   miss: setup func_ss: WNS -11.1 ps, TNS -412.3 ps, 90 failing endpoints

   u_ingress.wr_ready[0]$_DFF_P_/D                              -11.1 ps
   u_slice_se/u_builder.g_side[1].u_gate.u_icg_split7/ENA        -9.7 ps   (and the other three copies)
   u_slice_ne/u_ingress.g_rq[1].u_gate.u_icg_split14/ENA         -9.6 ps

Read against the mean of all flops of both levels, the top's ``wr_ready[0]`` misses by 11.1 ps and the slice
copies' gate enables by up to 9.7 ps, the slice's own miss. Hold passes at SS (+4.8 ps) and at FF (+1.6 ps). The
insertion delay spans 521.0 to 627.0 ps at SS, a skew of 106.0 ps against 120, with the earliest flops those of
``u_slice_ne``, 1.0 ps inside the window. The forwarded clocks stand +9.3 ps (``fe_clk``) and +0.1 ps (``tx_clk``)
from the flops' mean. T32's tree had put the north copies' earliest flops 2.8 ps before 520 ps and its forwarded
clocks 104.5 and 92.4 ps from the mean.

================================= ================== ==================
Figure                            T32                T33
================================= ================== ==================
Setup, func SS (ps)               -9.8 (208 ends)    -11.1 (90 ends)
Hold, func SS / FF (ps)           -7.9 / -5.2        +4.8 / +1.6
Insertion at SS (ps)              517.2 to 607.2     521.0 to 627.0
Skew at SS (ps)                   89.9               106.0
Forwarded clocks (ps)             +104.5, +92.4      +9.3, +0.1
================================= ================== ==================

5. Sign-off
===========

``signoff run signoff/ec_top.toml --record -j 12`` ran on T33 alone on the machine, on commit ``2dbc264`` (the
layout of ``70fe55f``, the slice's power of 184.8 mW in the configuration and the testbench's new ``cut`` case). It
ended after 2 hours 36 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  power        4 of 4 items passed, 3047 s
   FAIL  slack        39 of 42 items passed, 3360 s
           fail min_period/func/SS: -0.009574 ns (at least 0), u_slice_ne/clk; 4 of 4 endpoints miss
           fail hold/func/FF: -0.00264 ns (at least 0), rt_data[75] to u_return.p_data[75]$_DFF_P_/D;
                120 of 69843 endpoints miss, by 0.08422 ns in all
           fail setup/func/SS: -0.014179 ns (at least 0), wr_valid to u_ingress.wr_ready[0]$_DFF_P_/D;
                4 of 69843 endpoints miss, by 0.02457 ns in all [open]
   PASS  lvs          7 of 7 items passed, 3893 s
   PASS  drc          3 of 3 items passed, 5190 s
   PASS  clocks       16 of 16 items passed, 7585 s
   OPEN  sdc          19 of 21 items passed, 7588 s
   PASS  ir           4 of 4 items passed, 8673 s
           pass drop/VDD: 1.6739 % (at most 2), 11.7 mV at u_slice_sw (111.051, 127.257)
           pass drop/VSS: 1.5931 % (at most 2), 11.2 mV at u_slice_se (470.205, 126.873)
   PASS  routing      6 of 6 items passed, 9377 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL ec_top (not signed off): 25 passed; failed: slack; open: sdc, levels, goals

The IR drop passes, as the grid's analysis foretold (1.66%), and the PLL pair reads 0.72% and 0.80%; ``make
pll-supply PLL_IR=build/signoff/ec_top`` passes at 1.523% (5.07 mV drop, 5.59 mV rise). Port register skew is
11.1 ps at SS, coverage 99.94% of lines and 99.66% of branches, and the mutants check catches 28 of 30 and 18 of
20 in control, with the four survivors of T31 in the ingress's strip bookkeeping. DRC passes with the 1.9 um M8
and M9 straps.

Three slack items fail. Setup at ``wr_ready[0]`` is listed. The slice copies' clock pins miss the minimum period
of 649.6 ps that slice run 48's timing view states, which is the slice's own worst path in its flow (-9.6 ps), so
that item closes with the slice's setup. Hold at FF misses by 2.6 ps on 120 return port registers, where the flow
read +2.8 ps. Sign-off times FF in a session of its own and anchors the port delays at the register nearest the
mean arrival at FF, ``u_merge1.g_chan[1].g_entry[6].entry[26]``, clocked at 323.3 ps, 48 ps before
``u_return.p_data[75]``. The flow's eco stage loads SS and FF in one session, where the constraints' anchor is one
register for both corners, so its hold repair judged these paths against another anchor and stopped short. Neither
item was in ``signoff/pending`` when the run was made, so the run fails; both rows stand there now. The next step
for hold is to repair the port paths at FF against the anchor of FF alone, in a session of that corner.

================================= ================== ==================
Figure                            T31 (sign-off)     T33 (sign-off)
================================= ================== ==================
Setup, func SS (ps)               -17.2              -14.2 (4 ends)
Hold, func FF (ps)                -1.2 (14 ends)     -2.6 (120 ends)
Minimum period, slice pins (ps)   met                -9.6
Port register skew, SS (ps)       15.5               11.1
IR drop, VDD / VSS                1.97% / 1.82% (a)  1.674% / 1.593%
PLL supply                        1.643%             1.523%
Verdict                           FAIL               FAIL
================================= ================== ==================

(a) with each slice at 168.8 mW; T32 read 2.152% on VDD with each slice at 184.6 mW.

T31's hold miss at FF (-1.2 ps on 14 ends) was listed when its run was made. There the flow read +0.5 ps, 1.7 ps
from sign-off; on T33 the two readings stand 5.4 ps apart.
