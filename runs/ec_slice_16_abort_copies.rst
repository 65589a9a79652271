.. ============================================================
.. ec_slice_16_abort_copies.rst   Slice run 48
.. ============================================================

==================================================================
Run 48: the sixteenth RTL, and the port clock stubs off the rail ends
==================================================================

1. Cause
========

The sixteenth RTL changes the sequencer in two places (specification, section 5.1). Read data that no slot takes
writes no slot state, and a header's allocation wins over every strip event on the slot that it takes, because a
discarded strip that started in the cycle in which a header took its slot kept the previous write's rows marked
(review case ``discard_slot``). An aborted write's table entry holds its old parity rows still due, four bits of
the table word, and read data counts against it only for such a row (review case ``abort_copy``). Synthesis gave
89,854 cells and 33,597 registers, against 89,909 and 33,573 for run 47.

Run 47 failed the slice's IR-drop limit at eight ``BUFx12`` stubs of the port register clock groups that stood with
their shared tap at the east end of six rails (runs record ``ec_slice_15_capsule_channels``). The clock tree stage
now places each group's stub up to 8 um from its tap towards the group. A first attempt placed the stubs half way
to their groups. It loaded the shared stubs with long wires, whose delay rose from 62 to 104 ps at SS, and 32 of 66
groups found no tap within their 12 ps tolerance and went back to their old leaves. That attempt was stopped in
the route stage:

.. code-block:: text

   half way:  clock: 32 port register groups back on their old leaves, off by more than 12 ps
              clock: 926 port registers in 66 groups with 61 pad cells, ss target mean +0.0 ps,
                     leaf buffers off it by -26.1 to 9.4 ps (median -5.2)
   8 um:      clock: 22 port register groups back on their old leaves, off by more than 12 ps
              clock: 926 port registers in 66 groups with 94 pad cells, ss target mean +0.0 ps,
                     leaf buffers off it by -16.1 to 5.9 ps (median -3.4)

Run 48 is the flow of commit ``91c3988`` at 8 threads, on the RTL of commit ``09aa633``.

2. Result
=========

Run 48 misses setup by 9.6 ps at finish on about 20 ends. The eco stage's threshold rounds stopped with 49 ends
below their 5 ps target, since every cell on the worst paths is already of the fastest flavor:

.. code-block:: text

   eco: routed setup -53.4 ps, hold -4.5 ps
   eco: sizing round 1 from setup -17.7 ps, hold 9.0 ps
   eco: threshold round 4, 49 ends below 5.0 ps, setup -9.6 ps
   eco: 837 threshold swaps, setup -9.6 ps, hold 9.0 ps

   u_builder.g_side[1].u_gate.u_icg_split7/ENA   u_seq.request_todo[12]   -9.6 ps
   u_ingress.g_rq[1].u_gate.u_icg_split14/ENA    u_ingress.g_rq[0].entry  -8.9 ps
   u_ingress.wr_last_q/D                         wr_last                  -8.6 ps
   u_ingress.wr_valid_q/D                        wr_valid                 -4.1 ps

Most of the ends are enables of clock gate copies, of the capsule builder's channel 1 buffer and of the ingress
queues, placed 125 to 145 um from their source registers and clocked 75 ps before them. The input ports
``wr_last`` and ``wr_valid`` reach registers up to 153 um from their pins. Synthesis placed a new netlist, whose
worst estimated path (-143.8 ps, from ``order_read`` to ``ws_coef``) differs from run 47's (-83.0 ps), and the
placement of these gate copies differs with it. Run 47 met setup on the same structure.

The table compares runs 47 and 48 at the stages that the flow records.

================================= ============ ============
Figure                            Run 47       Run 48
================================= ============ ============
Place setup WNS (ps)              -55.5        -28.4
Route setup WNS (ps)              +5.0         -57.0
Finish setup WNS (ps)             +6.1         -9.6
Finish setup TNS (ps)             0.0          -105.6
Finish hold WNS, SS / FF (ps)     +25.2 / +7.5 +18.9 / +9.0
Cells at finish                   112,438      112,660
Cell area (um2)                   20,713.8     20,605.4
SLVT share                        8.14%        7.48%
Router markers                    0            0
================================= ============ ============

The equivalence of run 48's synthesized and routed netlists with the RTL (``make equiv-ec_slice``), the scan
trace and shift simulation of its 16 chains (``make scan-ec_slice``) and the floorplan check (``make check``) pass.

3. Sign-off
===========

The first ``signoff run signoff/ec_slice.toml --record`` on run 48 shared the machine with the top's whole run,
and the out-of-memory killer ended it after 23 checks, with no report. The whole run was then made alone on the
machine (``-j 10``, on commit ``2bdac06``, the RTL of run 48). It ended after 51 minutes with every
check passed but slack:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 370 s
   OPEN  slack        35 of 36 items passed, 562 s
           fail setup/func/SS: -0.004767 ns (at least 0), u_ingress.data_source$_DFFE_PP_/QN to
                u_gf.g_row[3].data_q[115]$_DFFE_PP_/D; 12 of 73541 endpoints miss, by 0.02291 ns in all
   PASS  drc          3 of 3 items passed, 2039 s
   PASS  clocks       10 of 10 items passed, 2578 s
   PASS  mutants      2 of 2 items passed, 2589 s
   PASS  gatesim      24 of 24 items passed, 2590 s
   PASS  power        3 of 3 items passed, 2870 s
   PASS  ir           2 of 2 items passed, 3019 s
   SIGNOFF OPEN ec_slice (not signed off): 26 passed; open: slack

Lock, size, placement, structure, design, grid, crossings, equivalence, macros, parasitics, electrical, corners,
coverage, RTL, routing, exceptions, constrained and sdc passed as well. The run wrote its figures to
``runs/signoff.csv``. Power is 184.8 mW at TT on the workload run, and the IR drop 0.415% on VDD (2.9 mV at
``clkbuf_port_0_stub``) and 0.411% on VSS against 0.5%, so the worst drop no longer lies at a cluster of stubs.
Port register skew is 23.1 ps at SS against 32 ps, and hold 7.6 ps at FF.

================================= ================== ==================
Figure                            Run 47             Run 48
================================= ================== ==================
Setup, func SS (ps)               +3.8               -4.8 (12 ends)
Hold, func FF (ps)                +5.5               +7.6
Port register skew, SS (ps)       21.1               23.1
IR drop, VDD / VSS                0.63% / 0.71%      0.415% / 0.411%
Power (mW)                        184.6              184.8
Mutants, all / control            29 of 30, 18 of 20 28 of 30, 17 of 20
Verdict                           OPEN (slack)       OPEN (slack)
================================= ================== ==================

The mutants left are ``write_active`` twice in the next slot's select, bit 11 of ``writes_done`` and
``flush_count``, as on run 47, and bit 20 of the mask that clears ``received`` for a cut strip, which is new. The
testbench's ``cut`` run was given a case for it after this run (the verification document, section 1.3). With it,
the mutants check run again alone (``signoff run signoff/ec_slice.toml --only mutants``, the same draw) catches the
mutant in the ``cut`` run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 368 s
   10,all,caught,"test=cut,seed=11","bit 20 of 'received[return_slot][{return_parity, return_index}] <= 1'b0'
        stuck at 0 in 'not', in the logic of u_seq.received (Yosys's $not, pin A, bit 20 of 24)"
   all 96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught
 The setup miss stands in ``signoff/pending``. Since the
slice's verdict is OPEN, the top's levels check leaves the top open.
