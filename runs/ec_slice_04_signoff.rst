.. ============================================================
.. ec_slice_04_signoff.rst   Slice closure against sign-off's timing
.. ============================================================

=========================================
Slice closure against sign-off's timing
=========================================

1. Starting point
=================

Run 16 (third RTL) left the sign-off figures below. Runs 17 to 23 of ``README.rst`` were made to close them.
Runs 17 to 19 take the netlist of run 16, runs 20 and 21 the RTL of commit ``a325e1d`` (fourth), run 22 that of
commit ``7e7e076`` (fifth) and run 23 that of commit ``7023acf`` (sixth). Sign-off was run with
``--only slack,electrical,clocks,parasitics,corners``.

============================================ ================================================
Item                                         Run 16
============================================ ================================================
Setup at SS                                  -85.5 ps, 751 ends (670 of them input ports)
Hold                                         -26.5 ps at FF, 7 ends, all from ``scan_in``
Slew over 320 ps                             9 pins, on the test-enable nets
Worst path                                   two ``INVx1``/``INVx2`` cells that repair after
                                             routing left over 170 um of wire (41 um apart)
============================================ ================================================

Run 18 took a floorplan whose M6 ports were two wires tall. Detailed routing left 2,301 markers at those pins,
all width and spacing faults on M6 at x = 0 to 0.5 um, and the run was stopped in the eco stage. From run 19
on, every port stands on M4, one every 96 nm.

2. Nets that extraction dropped
===============================

Sign-off's timer read its own SPEF with more than 1,000 warnings of this kind, and listed 336 nets as
unannotated:

.. code-block:: text

   [WARNING STA-1652] FF.spef line 523748, pin scan_in_0__buffer:96 not found.

The scan port buffers and the buffers of the test-enable trees were created with the same name for the cell
and for the net that it drives (``scan_in_13__buffer``, ``net1928_tree_317``). The reader takes
``NAME:NODE`` for a pin of instance ``NAME`` and drops the net's wires, so sign-off timed the net from the
port buffer to the first flop of each chain as 0.4 fF with no delay. The flow, which extracts in memory,
saw 63 ps of wire there. Every net that the flow's scripts create now ends in ``_net``. The top's clock
padding and block feeds used the same pattern and are renamed too.

From run 19 on, sign-off annotated every net, read no such warning, and met hold at every ``scan_in`` end.

3. Test-enable nets
===================

The test enables of the copied clock gates are held by case analysis in both modes. The timer then gives
their nets no slew, and repair skips them, while sign-off still holds them to the 320 ps limit. The flow now
lifts the case analysis on ``test_mode`` for each ``repair_design`` call of the clock tree and eco stages
(``repair_case_ports``) and reads the constraints again afterwards. In run 17 this call found 116 slew and 60
load violations after the tree and added 216 buffers. Sign-off reported no slew or load miss on these nets from
run 19 on.

4. Input ports and the slice number
===================================

Of the 751 setup misses of run 16, 670 were input ports whose registers stand 70 to 140 um from their pins.
The budget of such a path is tight, as shown below for ``rt_data[297]`` at SS.

.. code-block:: text

   0.3800    0.8185 ^ input external delay          (reference register, late)
   0.0640    0.8911 ^ hold31191/Y (HB3xp67)           hold padding at the port
   0.0882    0.9792 ^ input16616/Y (BUFx2)             port buffer into 20 fF, slew 165 ps
  -0.0587    0.9540   library setup time             (raised by the slow slew)
  -0.0479   slack (VIOLATED)

The port buffers that ``buffer_ports`` adds are the default ``BUFx2``. Inputs now get ``BUFx4_ASAP7_75t_L``
(``port_input_buffer``), which has the same input load. In run 19 the port misses fell to -14.0 ps on
``wr_data`` and -12.5 ps on ``rt_data``. What remains is the 5% derate on both clock paths of a port check
(about 40 ps at a 400 ps insertion) and the distance. Repair puts a weak buffer behind the port buffer to keep
hold at FF, and at SS that buffer drives the long wire:

.. code-block:: text

   0.0191    0.8247 ^ input18242/Y (BUFx6f_ASAP7_75t_SL)
   0.0843    0.9090 ^ rebuffer20507/Y (BUFx2_ASAP7_75t_R)   21.9 fF, slew 183 ps
  -0.0614    0.9268   library setup time
  -0.0140   slack (VIOLATED)                                 wr_data[133], run 19

``slice_id`` is tied to a constant by the top in each copy. Its paths to ``cfg_rdata`` were the worst setup
miss and the only hold miss of run 19 (-18.0 and -2.2 ps). Both slice SDC files now give them no hold check,
and the functional file a second cycle for setup.

5. Clock gate copies and insertion
==================================

After routing, the spread of run 17 was 64.7 ps at SS against 32.3 ps after the tree. The latest sinks were
the ``head_data`` registers behind one copy of ``u_banks.u_gate_head``, whose 16 registers lay up to 131 um
apart. The builder gave that copy a tree of its own, and routing made it 42 ps later than the estimate. The
copies are now also split until their registers lie within 25 um (``clock_gate_span``), which gave 2,494
copies for 73 gates instead of 1,623. The eco stage then evens out the routed tree with the router's own
command, through ``CLOCK_HOOK`` (``eco_clock_skew`` of 30 ps).

The tree is padded at its root with ``BUFx8`` cells up to ``clock_insertion_target``. The fourth RTL gave a tree
of 366 ps. A target of 422 ps added three cells and left 433 ps at the end of run 20, and a target of 410 ps two
cells and 403 ps in run 21. The first cell added 22 ps there but 7 ps on the fifth RTL, where a count taken from
it put four cells and 456 ps, so from run 22 on one cell is added at a time while the mean is more than 10 ps
short of 410 ps. In run 23 one cell gave 400.5 ps after the tree and 388.9 ps routed, and the evening step was
undone, since it cost 7.5 ps of setup.

The insertion figures are listed below, midway between early and late, with the SRAM clock pins included.

==================================== ======== ======== ======== ======== ======== ========
Figure (ps)                          Run 17   Run 19   Run 20   Run 21   Run 22   Run 23
==================================== ======== ======== ======== ======== ======== ========
Mean at SS, after the tree           414.0    407.8    433.4    409.9    410.6    400.5
Mean at SS, routed                   408.9    391.8    432.9    402.7    409.6    388.9
Spread at SS, after the tree         32.3     35.5     38.3     38.3     37.9     37.6
Spread at SS, routed, before eco     64.2     53.4     60.3     53.0     48.3     52.7
Spread at SS, routed                 64.7     45.8     51.7     47.6     41.8     53.3
Spread at FF, routed                 42.1     30.0     39.9     36.1     30.3     30.0
==================================== ======== ======== ======== ======== ======== ========

The spread is broad rather than a few outliers: in run 19 the middle 99.8% of the 32,173 sinks lie within
38 ps. The evening step gained 5 to 8 ps where it was kept, and a trial without its timing checks gained 10 ps
on run 19. The spread stays above the 35 ps that the slice is given, although sign-off's clocks group passed on run 22 with
41.8 ps.

6. Repair after routing
=======================

The eco stage now reads the extraction through a SPEF for each corner, as the finish stage and sign-off do.
In run 17 the same endpoint read hold of +0.8 ps at FF with the extraction kept in the session and -7.5 ps
from the SPEF:

.. code-block:: text

   eco, in session:  wr_data[420] to u_ingress.wr_data_q[420]   0.8 slack (MET)     Corner: ff
   finish, SPEF:     wr_data[420] to u_ingress.wr_data_q[420]  -7.5 slack (VIOLATED)

Hold is repaired there with a margin of 8 ps (``eco_hold_margin``), to leave room for the 4 to 6 ps by which
flat timing reads hold worse. After the first round, a second one sizes the cells of the paths that still
miss, with no new buffers and no change to the clock tree, repairs hold again and routes the changes. The
worst path of run 16 does not come back. Its two weak inverters were new buffers that repair placed off the
straight line, which the sizing round can only enlarge.

Sign-off reads the constraints after the parasitics, so its port checks count from the register nearest the
mean on the extracted wires. The finish stage reads them before, which moves the reference register. Its setup
of run 19 was -28.8 ps, against -19.9 ps at the end of the eco stage and -18.0 ps at sign-off. From run 21 on,
the eco stage reads the constraints again after each extraction. Its hold at FF of run 21 was +5.7 ps, against
+5.9 ps at sign-off and -1.7 ps in the finish stage.

The clock step stops the stage if the hook is missing. It was seen to fail once, in run 19, where the eco
stage started from a make call that predated the hook:

.. code-block:: text

   Error: eco.tcl, 43 eco: no clock tree hook for eco_clock_skew

7. Results
==========

The sign-off figures are listed below by run. Runs 19 and 21 were stopped in the clocks group, and run 20 after
the timing of the functional mode, to give their memory to the next run, so those groups were not reached. The
clocks group of run 22 took 51 minutes and passed all 10 items. That of run 23 had not ended when this record
was written.

======================================== ============ ============ ============ ============ ============ ============
Item                                     Run 16       Run 19       Run 20       Run 21       Run 22       Run 23
======================================== ============ ============ ============ ============ ============ ============
Setup, SS (ps)                           -85.5        -18.0        -6.1         +4.0         -6.1         -3.1
Setup ends missing                       751          271          3            0            27           5
Hold, worst corner (ps)                  -26.5 (FF)   -2.2 (FF)    +3.4 (FF)    +5.9 (FF)    +3.0 (FF)    +4.4 (FF)
Hold ends missing                        7            1            0            0            0            0
Slew and load misses                     9            0            0            0            1            41
Unannotated nets                         336          0            0            0            0            0
Parasitics, corners                      n/r          pass         n/r          pass         pass         pass
Clocks                                   n/r          n/r          n/r          n/r          pass         n/r
======================================== ============ ============ ============ ============ ============ ============

Run 21 passed every item of the slack, electrical, parasitics and corners groups. The setup misses of runs 22
and 23 are the ``head_data`` registers from ``u_banks.skid_count`` (-6.1 and -3.1 ps) and input ports (-3.4 and
-0.7 ps). The slew miss of run 22 is one ``BUFx2`` that repair chained on a net into ``_117231_`` (359 ps at
SS), which repair after routing reported and left. The 41 slew misses of run 23 (up to 347 ps at SS) lie on the
buffer tree of ``scan_en``, which case analysis holds in both modes like ``test_mode``, so repair did not see
them. Adding ``scan_en`` to ``repair_case_ports`` would treat it as the test enables are treated; no run has
tried it.

8. Not checked
==============

Antennas, DRC and LVS of the GDS, IR drop and the other sign-off groups were not run, and the clocks group
finished on run 22 alone. The incremental global routes of the eco stage ended with 1 to 3 gcell edges short of
tracks (146 and 93 in the first rounds of runs 22 and 23), which detailed routing then closed with no marker. The spread of
the insertion delay stays above 35 ps on every run. The floorplan document still describes the gate copies and
the insertion figures of run 16, and the constraints document lists no exception for ``slice_id``.
