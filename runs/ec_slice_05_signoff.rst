.. ============================================================
.. ec_slice_05_signoff.rst   Whole sign-off run of the frozen slice
.. ============================================================

==========================================
Run 24: the frozen slice through sign-off
==========================================

1. Run
======

A clean clone of commit ``478b521`` (RTL frozen at ``7023acf``) built the slice from an empty folder with the
landing checks' make targets, and ``signoff run signoff/ec_slice.toml --record`` then ran every check on it,
in 44 minutes. The later commits up to the landing change the top's flow alone, so the slice they build is the
same.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 632 s
           fail setup/func/SS: -0.009615 ns (at least 0), u_banks.skid_count[2]$_DFF_P_/QN to
           u_banks.head_data[81]$_DFF_P_/D; 37 of 71727 endpoints miss, by 0.07324 ns in all
   FAIL  ir           0 of 2 items passed, 2622 s
           fail drop/VDD: 0.579 % (at most 0.5), 4.05 mV at clkbuf_4_0_0_clk (38.448, 186.03)
           fail drop/VSS: 0.56557 % (at most 0.5), 3.96 mV at clkbuf_4_0_0_clk (38.448, 185.76)
   SIGNOFF FAIL ec_slice (not signed off): 25 passed; failed: ir, slack

2. Verdict by class
===================

================ ========= =====================================================================================
Class            Result    Note
================ ========= =====================================================================================
function         pass      lock, design, bench (through the top-level bench), coverage, mutants, gatesim
logic            pass      size, equiv, rtl, structure (65 listed unread inputs), crossings
layout           fail      placement, macros, grid, routing, power pass; IR drop 0.579% and 0.566% against 0.5%
decks            pass      DRC on 120 windows, LVS by tracing the metal to the cells' pins
timing           fail      corners, parasitics, clocks, electrical, sdc, constrained, exceptions pass; setup at
                           SS -9.6 ps on 37 ends
project          n/a       no goals at this level, no faults or rebuilt views; the figures were recorded in
                           ``runs/signoff.csv``
================ ========= =====================================================================================

Power on the workload run was 168.8 mW at TT, which the top takes for each slice in its own IR-drop check.

3. Causes and what would follow
===============================

The setup misses are one path of the bank's drain head (``skid_count`` to ``head_data``) and input ports, whose
clock paths lose about 40 ps to the 5% derate. The flow's finish stage read -6.2 ps on the same ends. The IR drop
peaks at a clock buffer in the logic column, where the slice grid's M5 and M6 straps every 5.4 um feed the many
leaf buffers of the tree; denser straps over the column would follow. Neither was changed in these runs, and both
stand in ``signoff/pending``.
