.. ============================================================
.. ec_slice_11_abort_fix.rst   Slice run 42, abort fix A4
.. ============================================================

==========================================
Run 42: the twelfth RTL with the A4 fix
==========================================

1. Change
=========

Review fault A4 (design review document, section 3) lets a write that waits on the hazard table with nine queued
beats take the last write credit with its closing beat, so it is sent instead of discarded. The fix discards a
waiting write when its closing beat is queued, as a new header already does, with one flip-flop (``wh_close``) in
``ec_slice_ingress`` and two terms in ``ec_stripe_seq``. In a copy of the repository the review case ``waiting``
passed with it, every run of the top-level bench passed in the simulator, the workload figures stayed at 14
cycles, 63.93 and 98.83 B a cycle, and the case ``cut`` still failed on fault A3. Run 42 took the flow of run 37
on that RTL.

2. Result
=========

Synthesis gave 88,994 cells against 88,387, and the netlist placed differently from run 37. The router left 68, 44
and 40 markers after the three calls that the slice's settings allow, over the bank
``u_banks.g_row[3].g_slot[1].g_parity[0]``, and a fourth call, made with five allowed, cleared them. The tree put
40 of the 68 groups of input registers back on their old leaves (35 of 72 in run 37), and the input data
registers then missed setup at SS by up to 40.8 ps:

.. code-block:: text

   u_ingress.rt_data_q[77]$_DFF_P_/D   rt_data[77]   setup ss   -40.8   skew -40.0   buffer 219.3
   u_ingress.wr_data_q[62]$_DFF_P_/D   wr_data[62]   setup ss   -38.5   skew -39.8   buffer 215.7
   u_ingress.wr_index_q[1]$_DFF_P_/D   wr_data[27]   setup ss   -5.1    skew -49.8   buffer 172.1

================= =========== ===========
Figure            Run 37      Run 42
================= =========== ===========
Synthesized cells 88,387      88,994
Router calls      1           4
Eco setup WNS     -1.7        -53.2
Eco setup TNS     -2.2        -4,379.2
Finish setup WNS  +2.6        -40.8
Finish setup TNS  0.0         -2,254.6
Hold FF (finish)  -3.6        -2.0
Hold buffers      6,766       5,348
================= =========== ===========

The misses are the class of the open setup item, the input ends that trade hold delay at FF against setup at SS
on leaves that move from run to run (runs record ec_slice_10_input_registers), here larger. The A4 fix was not
taken into the repository, so run 37 and its RTL stay, and A4 and its case ``waiting`` stay open. The top was not
run on these views, and no sign-off check was run on run 42.
