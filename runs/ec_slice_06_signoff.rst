.. ============================================================
.. ec_slice_06_signoff.rst   Slice grid, skid flag and sign-off
.. ============================================================

=================================================
Runs 25 and 26: the slice's grid and its sign-off
=================================================

1. Cause
========

The whole sign-off run of slice run 24 failed on two checks. Its IR drop was 0.579% on VDD and 0.566% on VSS
against 0.5%, and all of the excess lay at one cell, the clock buffer ``clkbuf_4_0_0_clk`` at (38.4, 186.0) um:

.. code-block:: text

   clkbuf_4_0_0_clk,VDD,M1,38.4480,186.0300,0.695947
   u_seq.e3_word\[28\]$_DFF_P_,VDD,M1,37.3950,186.0300,0.696608

That buffer stands at the east end of a row that stops at the hazard table's halo (x = 38.88 um). The M5 strap
at x = 39.31 um crosses no row there, so the rail from the last via stack at x = 33.9 um feeds the row end from
one side over 4.9 um. Setup failed by 9.6 ps on 37 ends, from ``u_banks.skid_count`` through the empty compare to
the 512 selects of ``u_banks.head_data``, and at input ports.

2. Fixes
========

=========== =====================================================================================================
Run         Change
=========== =====================================================================================================
25          M5 straps every 2.7 um instead of 5.4 um; the repair stages keep 10 ps of setup margin (sixth RTL, a
            trial checked with ``--only ir,slack``)
26          seventh RTL: the skid buffer's fill state in a flop of its own (``skid_filled``); the landing flow in a
            clean clone of commit ``6e65560``, whole sign-off run with ``--record``
=========== =====================================================================================================

3. Results
==========

The figures below are the sign-off command's, at SS in func mode unless a corner is named.

====================== ======================= ======================= =======================
Figure                 Run 24                  Run 25                  Run 26
====================== ======================= ======================= =======================
IR drop VDD / VSS      0.579% / 0.566%         0.278% / 0.280%         0.308% / 0.394%
Setup WNS              -9.6 ps (37 ends)       -16.7 ps (72 ends)      -11.1 ps (3 ends)
Hold WNS, worst corner +6.3 ps                 +3.6 ps (FF)            +1.6 ps (FF)
Flow setup WNS         -6.2 ps                 -3.4 ps                 +6.5 ps
Router markers         0                       0                       0
====================== ======================= ======================= =======================

The grid change holds the drop well inside the slice's share. In run 26 the three failing ends start at the new
flop, and the fill state no longer passes a compare, but the repair stages built its fan-out as a string of
twelve inverters in series (0.480 to 0.817 ns in the path below), so the sign-off slack is 17.6 ps worse than the
flow's own report of the same layout:

.. code-block:: text

     3    6.3429    0.0276    0.0534    0.4804 v u_banks.skid_filled$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     4   15.0803    0.0294    0.0166    0.4970 ^ rebuffer9252/Y (INVx8_ASAP7_75t_SL)
     ...
    14   12.3039    0.0439    0.0396    0.8174 v rebuffer11526/Y (INVx5_ASAP7_75t_SL)
     1    1.5744    0.0277    0.0471    0.8645 v _142988_/Y (OA332x1_ASAP7_75t_SL)
                                        0.9748   data arrival time
                                       -0.0111   slack (VIOLATED)

Copies of the fill flag, each driving a share of the head register, would take that string out. They were not
made in this pass.

4. Sign-off run of run 26
=========================

``signoff run signoff/ec_slice.toml --record`` ran whole on run 26 in 50 minutes and ended in SIGNOFF OPEN: 26
checks passed, slack alone failed, and that failure is listed in ``signoff/pending``. The run wrote its figures
to ``runs/signoff.csv``. The lines of its report that judge the layout are below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 495 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  gatesim      22 of 22 items passed, 2487 s
   PASS  ir           2 of 2 items passed, 3002 s
   OPEN  slack        35 of 36 items passed, 674 s
           fail setup/func/SS: -0.011125 ns (at least 0), u_banks.skid_filled$_DFF_P_/QN to
           u_banks.head_data[147]$_DFF_P_/D; 3 of 71775 endpoints miss, by 0.01316 ns in all
   SIGNOFF OPEN ec_slice (not signed off): 26 passed; open: slack

Drop is 0.308% on VDD at ``clkbuf_4_4__f_clk`` and 0.394% on VSS at ``clkbuf_macro_9_1``. Power at TT is
170.8 mW with each SRAM at 1.5 mW (an estimate); the top's configuration takes the slice at 168.8 mW from run 24,
1.2% less. SLVT cells are 13.0% of 112,211 placed cells. The clock reaches the registers 400.6 ps after the clock
pin at SS, with 54.4 ps of skew. Coverage is 99.90% of lines and 99.19% of branches, and 93.3% of the mutants
(90.0% in control logic) were caught.
