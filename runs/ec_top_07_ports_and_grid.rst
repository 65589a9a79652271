.. ============================================================
.. ec_top_07_ports_and_grid.rst   Top runs T13 and T14
.. ============================================================

=============================================================
Runs T13 and T14: port registers, tester timing and the grid
=============================================================

1. Causes
=========

Top run T12 failed sign-off on hold at the write and return port registers (-40.6 ps in func at SS, -35.2 ps at
FF, -88.9 ps in shift at SS), on setup behind the hold cells of those paths (-5.0 ps), and on IR drop (4.59% on
VDD and 4.39% on VSS at the slices' centres, where the check joins each slice's load to its M6 straps 2.55 um from
the nearest top M7 strap).

2. Changes
==========

============================================ ========================================================================
Change                                       Cause
============================================ ========================================================================
shift mode constrained by the tester's       shift hold at the ports against a minimum input delay of 0; the
timing set (inputs change 1.5 to 2.5 ns,     specification, section 8, now gives the set
outputs strobed 7.5 to 8.5 ns after the
edge)
VDD and VSS M7 straps 0.37 um either side    23 of T12's 32 mV on 2.55 um of slice M6 at each centre line
of each slice's centre line (T13)
a second pair 1.10 um from the centre (T14)  T13 still dropped 2.26% on VDD and 2.20% on VSS there
repair goes on past an end judged out of     slice run 27, where one far miss ended the repair of every end
reach
============================================ ========================================================================

T13 is a trial in its own build: the flow of this commit's parent with the slice views of run 26, checked for IR
drop alone and used to try the two hold ideas of section 3. T14 is the landing flow of this commit on the views of
slice run 29.

3. Attempts at the port registers
=================================

Three different attempts were made on the port registers' hold. None closed it.

1. Shift mode by the tester's timing set. Shift hold at the ports rose from -88.9 ps (T12, sign-off) to +11.8 ps
   in T13's eco stage, with no shift repair needed.
2. Every ``wr_*``, ``rt_*`` and ``cap*_ready`` input into a plain flop at the pin, with all logic behind it (RTL,
   not merged). The write port's rule 1 closes a destination's ready in the cycle after a header transfers. With
   the ready from a flop and the pins feeding flops alone, the transfer of cycle t is seen only in cycle t+1, so
   a destination that was ready must close the next cycle whether or not a beat moved. The write destinations then
   open on alternate cycles. Latency stayed 14 cycles, the write figure 63.93 and ingest 98.99 B a cycle, but the
   bench's ``reorder`` run failed: it needs a header at every offset from -3 to +3 cycles of a completion, and
   alternate readies reach only one parity of offset (11 errors). ``cap*_ready`` can go no lower than one gate into
   the output clock gate, because an output taken from flops alone cannot tell whether the offered beat moved. The
   skids added about 2,100 flops. The change would break a bench run that the interface specification asks for, so
   it was not taken.
3. A delay cell on one pin of each end that still misses hold after the repair, the pin nearest the end whose own
   setup paths have room (T13's eco stage, not kept). It placed 60 cells at 534 ends and left 532 missing, and setup
   fell from -19.0 to -22.3 ps. On the return port's data registers the setup room at SS through every pin of the
   path is 0.4 to 30 ps while hold at FF misses by 7 to 18 ps, and the smallest delay cell takes about twice at SS
   what it gives at FF:

   .. code-block:: text

      END u_return.p_data[407]$_DFFE_PP_/D hold -17.738647 start rt_data[407]
         input19441/A room 30.159057
         _084281_/B1 room 30.159057
         u_return.p_data[407]$_DFFE_PP_/D room 30.159057

The window at these registers is therefore narrower than the difference between the corners' delays, and the
hold repair fills it from the setup side. What is left untried is a clock branch for the port registers that
arrives at the mean at SS and earlier at FF than the rest of the tree, or input delays on a budget that the
specification states for the FF corner.

4. Results
==========

IR drop at the slices' centres, sign-off ``ir`` check, TT:

========== ============= ============= ======================================
Run        VDD           VSS           Worst node
========== ============= ============= ======================================
T12        4.59%         4.39%         slice centres
T13        2.26%         2.20%         ``u_slice_ne`` (470.205, 394.383) um
T14        1.97%         1.82%         ``u_slice_sw`` (111.051, 127.257) um and ``u_slice_se``
========== ============= ============= ======================================

T13's flow ended at -19.0 ps of setup (``u_station_wr_s`` to ``u_slice_sw/wr_data``) and -44.0 ps of hold at SS
(``rt_valid`` to ``u_return.take_q``), with 92,543 cells.

5. Sign-off of T14
==================

``signoff run signoff/ec_top.toml --record`` ran whole on T14, in 2 h 42 min, and wrote its figures to
``runs/signoff.csv``. It ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  slack        37 of 42 items passed, 5032 s
           fail min_period/func/SS: -0.009115 ns (at least 0), u_slice_ne/clk; 4 of 4 endpoints miss
           fail setup/func/SS: -0.001142 ns (at least 0), wr_data[149] to u_ingress.p_data[149]$_DFFE_PP_/D; 3 of 67383 endpoints miss
           fail hold/func/SS: -0.048162 ns (at least 0), rt_dest[0] to u_return.p_dest[0]$_DFFE_PP_/D; 9 of 67383 endpoints miss
           fail hold/func/TT: -0.04717 ns (at least 0), rt_dest[0] to u_return.p_dest[0]$_DFFE_PP_/D; 233 of 67383 endpoints miss
           fail hold/func/FF: -0.045199 ns (at least 0), rt_dest[0] to u_return.p_dest[0]$_DFFE_PP_/D; 533 of 67383 endpoints miss
   FAIL  sdc          19 of 21 items passed, 8217 s
           fail input_delay/shift: cap0_ready, cap1_ready, rt_data[0] and 1049 more: [1.5, 2.5] ns against the mean clock arrival at SS (min at most 0, max at least 2.5)
   FAIL  ir           4 of 5 items passed, 8789 s
           fail pending/*: nothing fails under the pending row ec_top:ir: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s

Shift hold passes in both corners, where T12 missed by 88.9 ps. The IR drop meets the top's 2.0% on both nets, so
the only failing item of ``ir`` is the pending row written for T12, which is now removed; ``make pll-supply`` gives
1.634% on these results. The ``sdc`` items follow from the tester's timing set: the limits give shift ports no
budget of their own, and the command's default asks a minimum delay of at most 0 (listed in ``signoff/pending``).
The slice clock pins' minimum period carries the slice's own setup miss. Gate-level simulation, equivalence,
crossings, DRC, LVS, routing, clocks and constraints pass, and the hold buffers fell from 12,235 to 3,864.
