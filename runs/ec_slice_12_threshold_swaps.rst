.. ============================================================
.. ec_slice_12_threshold_swaps.rst   Slice run 43
.. ============================================================

=====================================
Run 43: threshold swaps after the eco
=====================================

1. Cause
========

Slice run 37 missed setup at sign-off by 2.95 ps on four ends, ``u_ingress.wr_index_q[6]``, two more bits of that
register and ``u_ingress.rt_data_q[91]``, while hold at FF passed by 1.6 ps. Every path was already repaired as far
as sizing and buffering go: the path to ``wr_index_q[6]`` runs through seven SLVT repeaters, and the input data
registers sit behind plain and delay buffers that hold at FF needs. The three attempts of runs 39 to 41 changed the
tree and the placement of these ends, and each read worse (runs record ec_slice_10_input_registers). Their hold
slack at FF, read at the data pins, was 20 to 40 ps, so their paths had room for faster cells.

2. Fix
======

The eco stage ends with threshold swaps (``eco_vt_target`` of 5 ps in the slice's settings). Every end below the
target gets a faster flavor of the cells of its worst path, from the end backwards: R to L, then L to SL, the
launching register aside and the capture register last. A swap that takes the hold slack at the cell's outputs
below 3 ps, or below what it was, is undone. A swap keeps the footprint and the pins, so no wire is touched and the
extraction stands. Before and after, the flow of run 37 is unchanged, so run 43 is run 37 up to the eco stage's
sizing round.

3. Result
=========

The stage made 137 swaps in two rounds (139 ends below 5 ps, then 2). The cells that changed are below.

=================================== ======
Cells                               Swaps
=================================== ======
``BUFx2``, R to L (hold buffers)    45
``BUFx4``, R to L (port and hold)   41
``HB1xp67``, ``HB3xp67``,           45
``HB4xp67``, R to L
``SDFHx1`` to ``SDFHx3``, R to L    5
(capture registers)
``BUFx2``, L to SL                  1
=================================== ======

================================= ============ ============
Figure                            Run 37       Run 43
================================= ============ ============
Eco setup WNS (ps)                -1.7         +4.0
Eco hold WNS (ps)                 +1.6         +1.6
Finish setup WNS (ps)             +2.6         +2.6
Sign-off setup, func SS (ps)      -2.95        +0.2
Sign-off hold, func FF (ps)       +1.56        +1.56
SLVT share                        9.19%        9.19%
================================= ============ ============

The sign-off figures are from ``signoff run signoff/ec_slice.toml --only slack`` on run 43 and the whole run on run
37. Sign-off now reads the worst end 3.8 ps below the eco stage (run 37: 1.2 ps), since the end that bounds it,
``wr_data[27]`` to ``u_ingress.wr_index_q[1]``, already ran through SLVT cells into an SLVT register and could not
be swapped further:

.. code-block:: text

   setup/func/SS pass 0.000195 ns (at least 0), wr_data[27] to u_ingress.wr_index_q[1]$_DFF_P_/D
   hold/func/FF pass 0.001559 ns (at least 0), rt_data[387] to u_ingress.rt_data_q[387]$_DFF_P_/D

Setup at the slice alone now passes, but by 0.2 ps, not the 5 ps that flat timing was to be left, and hold keeps
1.6 ps. The views of run 43 differ from run 37's in the timing of the swapped input paths only, and the top was
built again on them (top run T25).

4. Sign-off
===========

``signoff run signoff/ec_slice.toml --record`` then ran whole on run 43 for 52 minutes, after top run T26's run,
since the two did not fit in the machine's memory together:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 541 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  routing      6 of 6 items passed, 1280 s
   PASS  gatesim      24 of 24 items passed, 2666 s
   figures: ... power_mw=170.76 period_ns=0.64 setup_slack_ns=0.000195 hold_slack_ns=0.001559 ...
   SIGNOFF PASS ec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop is 0.44% on VDD and 0.41% on VSS against 0.5%, as in run 37.

