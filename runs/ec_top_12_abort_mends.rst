.. ============================================================
.. ec_top_12_abort_mends.rst   Top runs T27 and T28
.. ============================================================

================================================
Runs T27 and T28: the mended abort paths at top
================================================

1. Change
=========

Both runs take the spine of the thirteenth RTL, whose return port flags the closing beat of a cut packet and
carries it to each slice with one more bit in the return stations. T27 used the views of slice run 44 and T28
those of slice run 45. The clock tree now spreads three cells evenly from the trunk to each forwarded clock's port,
since the wire to the ``tx_clk`` port cell had run about 270 um with no repeater and missed the slew limit at
sign-off in T26 (345 ps against 320). T28 also has the finish stage's new reading (slice runs record
ec_slice_13_abort_mends, section 3); T27 does not.

2. Results
==========

The figures are at SS with the functional constraints, hold at SS and FF, in ps.

================================= ============ ============ ============
Figure                            T26          T27          T28
================================= ============ ============ ============
Synthesized cells                 62,708       63,651       62,964
Clock tree setup WNS              n/r          -33.4        -22.6
Routed setup WNS                  n/r          -42.1        -17.5
Threshold swaps                   696          1,672        1,158
Eco setup WNS                     n/r          -20.8        -4.0
Finish setup WNS                  -3.3         -23.5        -4.3
Finish setup TNS                  -9.5         -4,617.8     -17.9
Finish hold, SS / FF              +11.7 / -2.7 +20.9 / +0.7 +15.8 / +2.0
Hold buffers                      7,884        10,488       9,709
Router markers                    0            0            0
Cells at finish                   91,385       94,135       94,763
================================= ============ ============ ============

The ends that miss setup are the return port registers in every run, as before:

.. code-block:: text

   T27  u_return.p_data[377]$_DFF_P_/D   -23.5   skew -83.7   buffer 183.6
   T28  u_return.p_data[292]$_DFF_P_/D   -4.3    skew -87.1   buffer 166.7

The register's clock arrives 84 to 87 ps before the mean at SS, and its pin-to-register path carries 167 to 184
ps of hold and port buffers at SS for hold at FF. The forwarded clocks came 42.3 and 33.1 ps from their targets in
T27 and 11.8 and 1.2 ps in T28, as the tree stage read them.

3. Sign-off checks
==================

``signoff run signoff/ec_top.toml --only slack,electrical,clocks`` ran on T28, alone after the slice's whole run had
ended, for 41 minutes up to its slack check. Hold passes in every mode and corner (func FF +1.2 ps, SS +15.9 ps;
T26 read -7.9 ps at FF), and the slew limit is met, so the two pending rows for them came out:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row ec_top:electrical:slew/*: remove the row
   FAIL  slack        41 of 43 items passed
           fail setup/func/SS: -0.001347 ns (at least 0), rt_data[292] to u_return.p_data[292]$_DFF_P_/D;
                4 of 69691 endpoints miss, by 0.002961 ns in all
           fail pending/hold/func/FF: nothing fails under the pending row ec_top:slack:hold/func/FF: remove the row

The clocks check of the same run was stopped after 1 hour 44 minutes without a verdict. The top's whole sign-off
run and the hand-off checks were not run on T28.

4. Outcome
==========

T28 is the top's layout. Its setup miss at the return port registers stays listed, at -1.3 ps on 4 ends at
sign-off and -4.3 ps in the flow (``ec_top:slack:setup/func/SS``, ``flow_setup_ec_top``).
