.. ============================================================
.. ec_slice_13_abort_mends.rst   Slice runs 44 and 45
.. ============================================================

=====================================================
Runs 44 and 45: the mended abort and return-cut paths
=====================================================

1. Change
=========

Both runs take the flow of run 43 on new RTL. Run 44 has the thirteenth RTL: the hazard lookup waits for the
table event of the header before it, a closing beat discards a write that waits on the hazard table, the return
port flags the closing beat of a cut packet on the new slice pin ``rt_abort``, and a strip cut after 63 beats ends
on beat 62 (specification, section 5.1). Run 45 has the fourteenth RTL, which adds the mends of review faults B1
and B2 (design review document, section 4) and the 16-lane datapath, whose logic at 32 lanes is proven equal to
that before. The flow differs from run 43 only in the finish stage's reading (section 3).

2. Results
==========

The figures are at SS with the functional constraints, hold at FF, in ps.

================================= ============ ============ ============
Figure                            Run 43       Run 44       Run 45
================================= ============ ============ ============
Synthesized cells                 88,387       88,650       88,474
Clock tree setup WNS              n/r          -0.6         -1.7
Routed setup WNS                  -20.3        -61.9        -96.2
Routed setup TNS                  n/r          -9,499.2     -267.3
Threshold swaps                   137          269          60
Eco setup WNS                     +4.0         0.0          +5.0
Eco hold WNS                      +1.6         +1.6         +2.6
Finish setup WNS                  +2.6         -4.2         +5.0
Finish hold, SS / FF              +15.3 / -3.6 +11.2 / -1.4 +14.4 / +2.6
Hold buffers                      6,766        5,817        7,913
Router markers                    0            0            0
Cells at finish                   113,371      111,582      113,778
SLVT share                        9.19%        7.28%        9.79%
================================= ============ ============ ============

The routed stage of run 45 read its worst end on ``u_builder.stage_valid`` to ``u_builder.cap_data[238]``, a
select that now fans out to the 512 output data registers, with 193 ps of wire into the register; the eco stage's
repair took it off the list. Run 44's routed ends were the return queue's header fields into ``u_seq.eval_match``
and the input data registers, with their clock 52 ps early at SS.

3. Finish stage reading
=======================

The finish stage of run 45 first read setup -6.1 ps (TNS -1,342 ps), every failing end an input or output
register, where the eco stage had read +5.0 ps on the same wires:

.. code-block:: text

   u_ingress.rt_data_q[31]$_DFF_P_/D   -6.1   skew -71.6   buffer 152.1
   u_ingress.wr_data_q[281]$_DFF_P_/D  -6.1   skew -81.8   buffer 137.8
   u_ingress.rt_abort_q$_DFF_P_/D      -5.7   skew -67.3   buffer 102.8

The port delays count from the register nearest the mean clock arrival, which the constraints find when they are
read. The eco stage reads them again once the SPEF is in, as sign-off does, while the finish stage read them
before extraction. With the constraints read again after the SPEF, the finish stage of run 45 reads +5.0 ps and
hold +2.6 ps, the eco stage's figures, and its database, netlist and GDS are unchanged (commit ``c6ffe9e``). Run
44's finish figures are the old reading; it was not run again.

4. Sign-off
===========

``signoff run signoff/ec_slice.toml --record`` ran whole on run 45 twice. The first run, with the workload run's
measurement windows of 60,000 and 80,000 cycles, failed gate-level simulation: on the routed netlist the simulator
ran about 12 s a microsecond, and the workload run (154 us) gave no verdict within 20 minutes from any of its four
starts. With windows of 15,000 and 25,000 cycles (61 us, about 10 minutes on the routed netlist) the second run, of
71 minutes, ended in SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_ingress.rt_data_q[472]$_DFF_P_/SE 0.4305 ns (at most 0.32)
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk_core: 0.034256 ns (at most 0.032), u_ingress.rt_data_q[367]$_DFF_P_/CLK
                at 0.3937, mean 0.428; 28 of 1631 port registers over

================================= ============ ============
Figure                            Run 43       Run 45
================================= ============ ============
Setup, func SS (ps)               +0.2         +4.5
Hold, func FF (ps)                +1.6         +3.4
IR drop, VSS                      0.44%        0.49%
Power (mW)                        170.8        180.7
Coverage, lines / branches        n/r          99.07% / 98.23%
Mutants, all / control            n/r          27 of 30 / 17 of 20
================================= ============ ============

The pins over the slew limit are all scan-enable inputs. The test enables are held by case analysis, so the flow
checks no slew on their nets after detailed routing. A repair of those nets on the extracted wires at the end of
the eco stage was tried: it counted 8 pins over and 11 after its first round, since the repair reads the nets by
global route, so it was taken out (commit ``682cfd7``). The port skew is the input registers' clock branch again
(runs record ec_slice_10_input_registers): 28 registers lie up to 2.3 ps beyond the 32 ps that sign-off allows.

5. Outcome
==========

Run 45 is the slice's layout, and its views serve top run T28. Run 44 served the trial top run T27 only. The slew of
the scan-enable pins and the port skew stand listed in ``signoff/pending``.
