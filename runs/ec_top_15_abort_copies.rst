.. ============================================================
.. ec_top_15_abort_copies.rst   Top run T32
.. ============================================================

========================================================
Run T32: the sixteenth RTL on slice run 48's views
========================================================

1. Run
======

T32 takes the views of slice run 48 and the flow and settings of T31. The sixteenth RTL changes only the slice's
sequencer, but the top's synthesis reads every RTL file and gave a new netlist of the spine, 64,240 cells against
64,222. The run is the flow of commit ``91c3988`` at 8 threads. The clock tree stage's change to the port clock
stubs (runs record ``ec_slice_16_abort_copies``) does not act at the top, which has no port register groups.

2. Result
=========

T32 meets hold at FF (+1.7 ps) and misses setup at the port registers of the south edge, as T29 to T31 did. The
eco stage's threshold rounds stopped at -26.5 ps with 502 ends below their 5 ps target:

.. code-block:: text

   eco: routed setup -72.8 ps, hold 1.0 ps
   eco: threshold round 4, 502 ends below 5.0 ps, setup -26.5 ps
   eco: 1969 threshold swaps, setup -26.5 ps, hold 1.5 ps

   u_return.p_data[373]$_DFF_P_/D    rt_data[373]   -26.3 ps   (total -5,104.4 ps)
   u_return.p_dest[1]$_DFF_P_/D      rt_dest[1]     -24.5 ps
   u_ingress.wr_ready[0]$_DFF_P_/D   wr_valid       -21.6 ps
   u_return.p_first$_DFF_P_/D        rt_first       -16.9 ps
   u_ingress.ready_q[0]$_DFF_P_/D    wr_valid       -16.5 ps
   u_return.p_last$_DFF_P_/D         rt_last        -15.2 ps

The hold repair after routing added 15,814 buffers against 11,198 in T31, and the port paths that they lengthen
miss setup by more than in T31. The write port's ``wr_valid`` into ``wr_ready[0]``, met in T31, misses in T32 in
the same way. The table compares T31 and T32 at finish.

================================= ============ ============
Figure                            T31          T32
================================= ============ ============
Setup WNS (ps)                    -19.3        -26.3
Setup TNS (ps)                    -2,745.3     -5,231.9
Hold WNS, SS / FF (ps)            +9.8 / +0.5  +11.3 / +1.7
Hold buffers                      11,198       15,814
Cells at finish                   92,824       98,291
Synthesized cells                 64,222       64,240
Router markers                    0            0
================================= ============ ============

On T32 the floorplan check, the keep-out ring of the routed top (``make check-final-ec_top``), the equivalence of
its netlists with the RTL, the scan trace of its 16 chains and the credit-loop check pass.

3. Flat timing
==============

``make flat-timing`` on runs 48 and T32 fails on four items:

.. code-block:: text

   miss: setup func_ss: WNS -9.8 ps, TNS -757.9 ps, 208 failing endpoints
   miss: hold func_ss: WNS -7.9 ps, TNS -15.7 ps, 8 failing endpoints
   miss: hold func_ff: WNS -5.2 ps, TNS -1642.4 ps, 531 failing endpoints
   miss: insertion func_ss: 517.2 to 607.2 ps, outside the window 520 to 640 ps

Read against the mean of all flops of both levels, the top's return port registers miss setup by 9.8 ps, and the
slice copies' builder gate enables by 9.7 ps, the miss of slice run 48. Hold misses at the top's write and return
port registers (``u_ingress.credit_count[0][2]`` at -7.9 ps at SS and -5.2 ps at FF). The insertion delay spans
517.2 to 607.2 ps, a skew of 89.9 ps against 120, with the earliest flops of the north slice copies 2.8 ps before
520 ps, since slice run 48's flops spread over 74.6 ps from its clock pin. Shift mode and the forwarded clocks
(+104.5 and +92.4 ps from the flops' mean, against 200) pass.

4. Sign-off
===========

``signoff run signoff/ec_top.toml --record`` ran on T32, beside the slice's run for its first 40 minutes. It
passed 11 checks before a restart of the shell that had started it ended it at about 2 hours 20 minutes, without
a report or a record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 73 s
   ERROR mutants      0 of 1 items passed, 964 s
           error run: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   PASS  equiv        6 of 6 items passed, 2395 s
   PASS  rtl          6 of 6 items passed, 2467 s
   PASS  bench        16 of 16 items passed, 2470 s
   PASS  coverage     3 of 3 items passed, 2492 s
   PASS  placement    4 of 4 items passed, 2594 s
   PASS  gatesim      24 of 24 items passed, 3130 s
   PASS  lvs          7 of 7 items passed, 5369 s

The mutants check ran out of time while the two runs' builds shared the machine. The checks that had not ended
were then started in one run with ``--only`` (``build/so_top_rest``). Its mutants check passed (28 of 30, 18 of 20
in control; the survivors are the ingress's ``return_rows`` twice, ``write_rows`` and ``last_source`` under reset,
as on T31) and its crossings check passed. Its timing session at FF had run through the hour when the machine was
short of memory and did not end within its time-out, so the slack, clocks, electrical, sdc, constrained,
exceptions and corners checks of that run could not run:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 6193 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Its power, grid, DRC and macros checks passed. The IR-drop check, with each slice at 184.6 mW, fails on VDD,
worst at the supply terminal of ``u_slice_sw`` and alike at the other three slices:

.. code-block:: text

   FAIL  ir           3 of 4 items passed, 7522 s
           fail drop/VDD: 2.152 % (at most 2), 15.1 mV at u_slice_sw (111.051, 127.257)

VSS reads 1.99%, and the PLL's pair 0.79% and 0.86%. ``make pll-supply PLL_IR=build/so_top_rest`` on these
results passes at 1.643% (5.51 mV drop and 5.99 mV rise) against 2%.

T31 read 1.97% with each slice at 168.8 mW, the power of an earlier slice run, so the top's drop follows the
slices' power, which slice runs 46 to 48 put at 180.7 to 184.8 mW. The top's grid over the slices needs more straps or feeds for it; that
change was not made. The routing check was still running when the records of this run were written, and setup and hold at sign-off
and the port skew are not known on T32.
