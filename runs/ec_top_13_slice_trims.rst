.. ============================================================
.. ec_top_13_slice_trims.rst   Top run T29
.. ============================================================

==================================
Run T29: the views of slice run 46
==================================

1. Change
=========

T29 is the flow of T28 on the views of slice run 46, whose eco stage slows three early port leaves and gives long
nets stronger drivers (runs record ec_slice_14_eco_trims). The slice's timing views differ at the inputs of the 45
registers on those leaves and at the test-enable pin, and synthesis, which reads the slice's slow view, gave a
different netlist of the spine (62,794 cells against 62,964), so the whole layout differs from T28.

2. Results
==========

The figures are at SS with the functional constraints, hold at SS and FF, in ps.

================================= ============ ============
Figure                            T28          T29
================================= ============ ============
Synthesized cells                 62,964       62,794
Clock tree setup WNS              -22.6        -22.0
Routed setup WNS                  -17.5        -23.1
Routed hold WNS                   n/r          -70.3
Threshold swaps                   1,158        616
Eco setup WNS                     -4.0         -22.6
Finish setup WNS                  -4.3         -22.5
Finish setup TNS                  -17.9        -3,873.5
Finish hold, SS / FF              +15.8 / +2.0 +19.2 / -14.0
Hold buffers                      9,709        11,161
Router markers                    0            0
Cells at finish                   94,763       94,674
================================= ============ ============

As in T26 to T28, the ends that miss are the return port registers, now in both checks:

.. code-block:: text

   setup SS  u_return.p_data[347]$_DFF_P_/D   -22.5   reference clock 632.8, register clock 544.0
   hold FF   u_return.p_data[325]$_DFF_P_/D   -14.0   reference clock 329.1, register clock 384.6

The input delay counts from the reference register nearest the mean (a spine station,
``u_station_cap_ne.stage[1][95]``). At SS the return port registers are clocked 88.8 ps before it and at FF 55.5
ps after it. Taken without the derates, the register's branch is 30 ps early at SS and 20 ps late at FF: its last
stages drive lighter loads (5 to 21 fF against 18 to 38 fF on the reference's branch), whose delay scales less from
FF to SS. The 5% derates then part the two branches by another 60 ps at SS and 35 ps at FF, since a port path shares
no clock tree with its register and gets no pessimism removed. The path from the pin carries 176 ps of hold and
port buffers at SS (57 ps at FF). No delay on that path meets both ends: the eco stage's hold repair stopped within
its margin on 256 ends (``RSZ-0064``), and the threshold swaps left 377 ends below their target. T28 met hold with
the same structure by 2.0 ps and missed setup by 4.3 ps, so the two runs differ by the placement of these buffers,
not by a change of cause.

Flat timing on runs 46 and T29 (``make flat-timing``) reads setup -36.3 ps at the same registers, hold -3.3 ps at
FF on 15 ends (the capsule outputs ``cap0_data[384]`` and ``cap1_data[23]`` and return port registers), and an
insertion delay of 558.1 to 650.4 ps at SS, so the latest flops of the slice copy ``u_slice_sw`` lie 10.4 ps
beyond the window of 640 ps (T28: 550.6 to 639.8 ps). The tree stage fed each slice pin from the first cell of the
trunk's padding and read it 21.5 to 26.8 ps after its target of 152.9 ps:

.. code-block:: text

   clock: u_slice_sw/clk fed from clkpad_8_net through BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L, target 152.9 ps, off by 26.8 ps
   clock: u_slice_ne/clk fed from clkpad_8_net through BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L, target 152.9 ps, off by 21.5 ps

An earlier feed needs a tap ahead of the padding, where the clock mux drives the root net, or a faster pair of
cells to the slice pins. Neither was tried in this run.

3. Outcome
==========

T29 is the top's layout on the slice of run 46. Its setup and hold misses at the return port registers stand in
``signoff/pending`` (``flow_setup_ec_top``, ``flow_hold_ec_top``). A fix needs the return port registers on a
branch that scales with the reference's from FF to SS, which was not attempted in this run.

4. Sign-off
===========

``signoff run signoff/ec_top.toml --record`` ran whole on T29, alone, after the slice's passing run, for 3 hours
15 minutes, and ended in SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1623 s
   PASS  lvs          7 of 7 items passed, 2582 s
   PASS  electrical   13 of 13 items passed, 4584 s
   FAIL  slack        39 of 42 items passed, 4590 s
           fail hold/func/TT: -0.003176 ns (at least 0), rt_data[325] to u_return.p_data[325]$_DFF_P_/D; 3 of 69691 endpoints miss
           fail hold/func/FF: -0.016031 ns (at least 0), rt_data[325] to u_return.p_data[325]$_DFF_P_/D; 375 of 69691 endpoints miss
           fail setup/func/SS: -0.015986 ns (at least 0), rt_data[347] to u_return.p_data[347]$_DFF_P_/D; 258 of 69691 endpoints miss
   PASS  drc          3 of 3 items passed, 4626 s
   PASS  clocks       16 of 16 items passed, 9572 s
   PASS  ir           4 of 4 items passed, 10762 s
   PASS  routing      6 of 6 items passed, 11692 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL ec_top (not signed off): 26 passed; failed: slack; open: sdc, goals; not applicable: frozen, antenna, rebuilt, faults, record

IR drop reads 1.97% on VDD and 1.82% on VSS against 2.0%, and 0.79% and 0.86% on the PLL's pair; ``make
pll-supply`` on these results reads 1.643% against 2%. Port register skew is 11.1 ps, coverage 99.54% of lines and
98.92% of branches. The levels check passes, since the slice passed its whole run on this GDS.

The mutants check caught 28 of 30 and 18 of 20 in control. Its survivors are ``return_rows`` and ``return_active``
in the return path of one slice, ``write_rows`` of another, and ``last_source`` under reset, none of which changes
what the ports show from the check's start states (verification document, section 1.3). The slack miss is the
return port window of section 2, read a little better than the flow on setup (-16.0 ps against -22.5 ps) and a
little worse on hold (-16.0 ps against -14.0 ps).
