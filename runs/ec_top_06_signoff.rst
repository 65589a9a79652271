.. ============================================================
.. ec_top_06_signoff.rst   Top run T12 and its sign-off run
.. ============================================================

==========================================
Run T12: the top after the first sign-off
==========================================

1. Changes from T11
===================

T12 is the landing flow of commit ``08b7f07`` in a clean clone, on the views of slice run 26. It carries the
fixes that the whole sign-off run of T11 asked for:

================================ =================================================================================
Change                           Cause in T11
================================ =================================================================================
return credits from a register   hold from ``rt_dest`` to ``u_return.credit_count``, -28.6 ps in func and -76.7 ps
                                 in shift (seventh RTL)
spine M5 straps every 2.7 um     spine standard-cell drop 2.39%, at rows that begin at the coefficient table's halo
eco stage repairs shift hold     shift hold -76.7 ps at 585 ends
assertions held off until reset  gate-level runs stopped on the slice RTL's assertions
slices' scan inputs held         equiv and rtl stopped on ``u_slice_*/scan_in*`` under ``[[inserted]] ports``
================================ =================================================================================

2. Flow results
===============

The table compares the two runs at the end of the flow (finish stage, SS unless FF is named).

============================== ============ ============ ============================================
Figure                         T11          T12          Note
============================== ============ ============ ============================================
Setup WNS, routed              -33.1 ps     -35.2 ps     before the eco stage
Hold WNS, routed               -75.2 ps     -43.2 ps     before the eco stage
Setup WNS, finished            -4.1 ps      -13.3 ps     TNS -26.1 and -1,124.7 ps
Hold WNS, finished             -29.9 ps     -36.7 ps     FF +48.2 and -35.2 ps
Shift hold after the eco       n/r          +13.3 ps     no shift repair was needed
Hold buffers                   15,873       12,235
Router markers                 0            0
Cells                          99,110       95,865       SLVT 7.6% and 7.1%
============================== ============ ============ ============================================

Shift hold was already met once the functional rounds had run, since its misses in T11 were the same input-port
paths as in func. The credit register moved the worst hold end from ``credit_count`` to the new ``take_q``, which
``rt_valid`` reaches through one AND gate; its capture clock arrives 36 ps after the registers' mean and the
derates part launch and capture by about 70 ps there:

.. code-block:: text

    562.3  562.3   clock network delay (propagated)
      0.0  562.3 v input external delay
     25.8  615.0 v _093789_/Y (AND3x1_ASAP7_75t_R)
    634.9  634.9   clock network delay (propagated)
            -36.7   slack (VIOLATED)

Hold repair took the functional misses from 3,478 ends (TNS -60.6 ns) to a few hundred (TNS -4.8 ns) and then
stopped (RSZ-0064). Making room for its 11,770 cells cost 8 ps of setup, and the write-port registers then missed
setup by up to 13.3 ps behind hold cells of up to 183 ps. The ports on both edges therefore sit in a window that
the derates of a 600 ps tree make narrow, and the repair does not place the hold delay where setup leaves room for
it. That is the open item of the top's timing.

3. Sign-off run of T12
======================

``signoff run signoff/ec_top.toml --record`` was started on T12 in the clean clone. A first start was killed by
the kernel for memory after 10 minutes, while the slice's run, flat timing and the equivalence proofs ran beside
it; the second start ran alone. The results below are those it had given when this record was written.

================ ========= =====================================================================================
Check            Result    Note
================ ========= =====================================================================================
lock, size       pass
structure        pass      64 lock-up latches listed
design, bench    pass
equiv, rtl       pass      6 of 6 each, with the slices' scan inputs held
crossings        pass
coverage         pass
mutants          pass      28 of 30, 16 of 20 in control logic; the same six survivors as in T11
placement        pass
gatesim          pass      every run on the synthesized and routed netlists, from random and all-ones starts
power            pass
electrical       pass
parasitics       pass
corners          pass
drc              pass
lvs              pass
slack            fail      see below; its minimum-period row no longer fails and is taken out of the list
ir               fail      VDD 4.59%, VSS 4.39% at the slices' centres, as in T11; the PLL nets had not ended
routing          not ended
exceptions       not ended with clocks, sdc and constrained
================ ========= =====================================================================================

.. code-block:: text

   fail setup/func/SS: -0.005012 ns (at least 0), rt_data[286] to u_return.p_data[286]$_DFFE_PP_/D;
        10 of 67383 endpoints miss
   fail hold/func/SS: -0.040561 ns (at least 0), rt_valid to u_return.take_q[2]$_SDFF_PP0_/D; 9 endpoints miss
   fail hold/func/FF: -0.035223 ns (at least 0), rt_dest[0] to u_return.p_dest[0]$_DFFE_PP_/D; 523 miss
   fail hold/shift/SS: -0.088936 ns (at least 0), rt_valid to u_return.take_q[2]$_SDFF_PP0_/D; 570 miss
   fail hold/shift/FF: -0.071864 ns (at least 0), rt_dest[0] to u_return.p_dest[0]$_DFFE_PP_/D; 1108 miss

Against T11, setup moved from -1.8 ps on one end to -5.0 ps on ten, functional hold at SS from -28.6 to -40.6 ps
on fewer ends, and shift hold from -76.7 to -88.9 ps. The gate-level, equivalence, crossing and LVS failures of
T11 are gone, and the slice clock pins meet their minimum period now that the slice's internal paths are faster.

The IR drop of the core nets is that of T11 at the slices' centre nodes, where the check joins each slice's load
(``runs/ec_top_05_signoff.rst``, section 2). Among the spine's own cells the worst drop fell from 2.39% to 1.57% on
VDD (``clkbuf_leaf_216_net21168`` at the south edge) and 1.52% on VSS, with the M5 straps at half pitch.
