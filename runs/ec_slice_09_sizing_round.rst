.. ============================================================
.. ec_slice_09_sizing_round.rst   Eleventh RTL, runs 36 to 38
.. ============================================================

==================================================
Runs 36 to 38: eleventh RTL and a sizing round
==================================================

1. Cause
========

Slice run 36 is the first layout of the eleventh RTL (the abort fixes of the specification, section 5.1, nine
flops more in the sequencer and the slice ingress). Its flow is that of run 35. Before the eco stage's detailed
route, 15 input-register ends missed by at most 4.2 ps. The route then took one net of the capsule builder's
select tree round other wires (1.49 times its straight length), and the stage ended on that path:

.. code-block:: text

   ^ u_builder.state[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)      55.7  launch 428.2
   v _138260_/Y (OA332x2_ASAP7_75t_SL)                          79.1
   ^ _138261_/Y (INVx2_ASAP7_75t_SL)                            63.3  20.4 fF of wire, slew 139 ps
   ^ load_slew53550/Y (BUFx3_ASAP7_75t_R)                       87.6  20.9 fF of wire
   ^ u_builder.cap_data[227]$_DFF_P_/D                          44.7  slew 174 ps
                                                               -10.4  slack (VIOLATED)

The cells on it had been sized for the wire that global routing predicted. No repair ran after the detailed
route, since the slice's sizing rounds had been off since run 28, when the hold repair of such a round put more
buffers into the pin channel of banks 2.1.0 and 2.1.1 and the router left 49 markers there.

2. Runs
=======

=== ===================================================================================================================
Run Change
=== ===================================================================================================================
36  eleventh RTL, the flow of run 35
37  one sizing round after the eco stage's repair (setup sizing only, no new nets), without a hold repair of its own
    (``eco_size_hold 0``); the landing flow
38  as 37, with the round's hold repair on, the eco stage alone on run 37's routed database, six threads (a trial)
=== ===================================================================================================================

3. Results
==========

Flow figures at the end of each run (setup at SS in ps, hold at SS and FF in ps):

============== =========== =========== ===========
Figure         Run 36      Run 37      Run 38
============== =========== =========== ===========
Setup WNS      -10.4       +2.6        -2.5
Setup TNS      -10.4       0.0         -8.5
Hold SS / FF   n/r         +15.3/-3.6  +1.8 (worst)
Hold cells     n/r         6,766       n/r
Router markers 0           0           0
Cells          n/r         113,371     n/r
============== =========== =========== ===========

The sizing round of run 37 mends the builder path and leaves the worst setup end at a capsule output register
(+2.6 ps). Without a hold repair of its own, the round leaves hold at FF 3.6 ps short at the input register
``u_ingress.rt_data_q[387]``, which the branch for input registers clocks before the mean at FF. With the round's
hold repair (run 38) hold passes and setup falls back to -2.5 ps, with no marker this time. Neither leaves the 5 ps
of margin that flat timing asks of the slice. Run 37 is kept: its miss is on the hold side, which the sign-off run
of run 35 read a few picoseconds better than the flow did.

4. Sign-off
===========

``signoff run signoff/ec_slice.toml --record`` ran whole on run 37 and ended in SIGNOFF FAIL with 26 checks passed,
among them IR drop (0.44% against 0.5%), equivalence, gate-level simulation, DRC, LVS, routing, clocks, constraints,
coverage and mutants. Hold passes at every corner and mode (+1.6 ps worst), so the two pending hold rows of run 35
are removed. Setup misses on four ends:

.. code-block:: text

   FAIL  slack        35 of 38 items passed, 656 s
           fail setup/func/SS: -0.00295 ns (at least 0), wr_data[32] to u_ingress.wr_index_q[6]$_DFF_P_/D;
                4 of 71681 endpoints miss, by 0.00697 ns in all

Three of the ends are bits of ``u_ingress.wr_index_q``, which copies the header's stripe index straight from
``wr_data[33:26]``. It stands beside the sequencer logic that it feeds, six ``INVx8`` repeaters (125 ps) from its
pins, and on an ordinary leaf 73 ps before the reference register's late arrival, since the branch for input
registers takes only registers one cell from a port. The fourth is an input data register (``rt_data_q[91]``,
-1.6 ps). The flow's own figure was +2.6 ps on these layouts: it did not see the index path among its worst.
Holding ``wr_index_q`` beside its pins, or taking it onto the input registers' branch, is the next step.

The mutants check left three survivors, which the verification document, section 1, explains.
