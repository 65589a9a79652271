.. ============================================================
.. ec_slice_14_eco_trims.rst   Slice run 46
.. ============================================================

====================================================
Run 46: port leaf and slew trims on the routed wires
====================================================

1. Cause
========

The whole sign-off run on slice run 45 failed two checks. Two leaves of the input registers' clock branch lay early
at SS, so port register skew read 34.3 ps against 32 on 28 of 1,631 port registers. Seven pins were over the slew
limit of 320 ps at SS. Five of them are on the test-enable nets, which the functional constraints hold by case
analysis, one (``load_slew51367/A``) is a buffer of that tree, and one (``_129920_/B2``) is a data input behind a
93 um net from a parity bank's read register:

.. code-block:: text

   u_ingress.rt_data_q[472]$_DFF_P_/SE     0.320000    0.430540   -0.110540 (VIOLATED)
   u_builder.cap_data[178]$_DFF_P_/SE      0.320000    0.413368   -0.093368 (VIOLATED)
   load_slew51367/A                        0.320000    0.409490   -0.089490 (VIOLATED)
   _129920_/B2                             0.320000    0.354785   -0.034785 (VIOLATED)

On run 45's routed wires, with the case ports free, each of these nets is driven by a ``BUFx2`` to ``BUFx5`` over
35 to 42 fF, and the driver's own output slew is most of the slew at the far pin. The eco stage's repair had read
them by their global route. The early leaves are ``clkbuf_port_43``, ``clkbuf_port_41`` and ``clkbuf_port_44``
(15 registers each, 28.9, 26.2 and 24.9 ps before the port registers' mean in the flow's reading, where sign-off
read 34.3 ps for the first).

2. Fix
======

Two trims end the eco stage, after the threshold swaps (commits ``6667479`` and ``5ffc253``):

* A leaf of the port branch whose registers lie more than 20 ps before the port registers' mean at SS gets the next
  slower threshold flavor of its buffer (``BUFx12`` L to R). The footprint and wires stay.
* With the case ports free and a limit of 290 ps, each net over it gets the smallest stronger buffer or inverter of
  its flavor that brings it under the target on the same wires, up to ``BUFx12f``. The changed cells are placed and
  routed again, and a second round takes what is still over.

The first attempt put the leaf trim ahead of the repairs. The repairs then took another course and entered the
sizing round at -83.8 ps instead of -24.9 ps, with setup at -16.3 ps after the stage (a trial of the stage alone
on four threads), so the trim was moved behind them. Up to the threshold swaps, run 46 is then run 45.

3. Result
=========

The eco stage of run 46 read:

.. code-block:: text

   eco: 60 threshold swaps, setup 5.0 ps, hold 2.6 ps
   eco: port leaf clkbuf_port_41 from 423.8 to 432.4 ps against a mean of 449.8 ps
   eco: port leaf clkbuf_port_43 from 421.1 to 429.6 ps against a mean of 449.8 ps
   eco: port leaf clkbuf_port_44 from 425.2 to 434.2 ps against a mean of 449.8 ps
   eco: slew round 1, 10 nets over 290 ps on the extracted wires, 10 drivers resized, 4 left
   eco: slew round 2, 5 nets over 290 ps on the extracted wires, 0 drivers resized, 5 left

The five nets left are between 290 and 317 ps in the flow's extraction, each already on ``BUFx12f``. Their slew is
wire-bound. The table compares the two runs.

================================= ============ ============
Figure                            Run 45       Run 46
================================= ============ ============
Finish setup WNS (ps)             +5.0         +4.7
Finish hold WNS, FF (ps)          +2.6         +2.7
Cells at finish                   113,778      113,778
Cell area (um2)                   20,599.9     20,600.9
SLVT share                        9.79%        9.79%
Slew violators, functional        n/r          0
================================= ============ ============

4. Sign-off
===========

A first whole run on run 46 was stopped after its electrical check, which failed only because the pending row of
the slew items matched nothing any more. With the slew and port skew rows taken out of ``signoff/pending``,
``signoff run signoff/ec_slice.toml --record`` ran whole on run 46 in 65 minutes, beside the project's own checks
in its first half hour, and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 864 s
   PASS  slack        36 of 36 items passed, 881 s
   PASS  gatesim      24 of 24 items passed, 3002 s
   PASS  clocks       10 of 10 items passed, 3214 s
   PASS  ir           2 of 2 items passed, 3929 s
   SIGNOFF PASS ec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================= ================== ==================
Figure                            Run 45             Run 46
================================= ================== ==================
Setup, func SS (ps)               +4.5               +4.8
Hold, func FF (ps)                +3.4               +3.4
Port register skew, SS (ps)       34.3               26.7
Slew pins over the limit          7                  0
IR drop, VDD / VSS                0.47% / 0.49%      0.47% / 0.49%
Power (mW)                        180.7              180.7
Coverage, lines / branches        99.07% / 98.23%    99.35% / 98.48%
Mutants, all / control            27 of 30, 17 of 20 29 of 30, 18 of 20
================================= ================== ==================

The coverage and mutants figures of run 46 come from the testbench with the cases added for the surviving mutants
(verification document, section 1.3). The mutants left are ``write_active`` in the next slot's select, bit 11 of
``writes_done`` and ``flush_count``.
