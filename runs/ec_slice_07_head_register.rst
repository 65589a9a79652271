.. ============================================================
.. ec_slice_07_head_register.rst   Head register split, runs 27 to 29
.. ============================================================

================================================
Runs 27 to 29: the parity bank's head register
================================================

1. Cause
========

Slice run 26 missed setup at sign-off by 11.1 ps on three ends, from ``u_banks.skid_filled`` to
``u_banks.head_data``. The flag selects the source of all 512 head bits, and the repair built its fan-out as a
string of twelve inverters across the bank field.

2. Runs
=======

=== ===================================================================================================================
Run Change
=== ===================================================================================================================
27  eighth RTL: eight copies of the fill flag, each selecting 64 head bits; one head clock gate as before
28  ninth RTL: the head register in eight parts of 64 bits, each with its own clock gate and its own copies of the
    fill, head valid and collect valid flags; repair goes on past an end that it judges out of reach
    (``set_opt_config -close_reachable 1``)
29  as 28, with the eco stage taken to its first round only; the landing flow of this commit
=== ===================================================================================================================

Run 27 without the repair setting ended its tree stage at -44.9 ps. The repair judged the head gate's enable out
of reach after three steps (``RSZ-9960``) and stopped for every end:

.. code-block:: text

       3r |       0 |   19423 |        0 |      0 |    28 |    +0.0% |  -98.784 |   -35899.0 |    932 | u_banks.u_gate_head.u_icg_split85/ENA
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period
   would stay missed. Fewer steps were taken

The enable of the single head gate, ``head_load``, comes from the capsule builder's credits through ``drain_pop``
and reaches 85 gate copies spread over 184 um of the bank field. With the repair setting alone run 27 still ended
at -46.7 ps, with the slice's own port registers clocked 48 ps ahead of the mean. Run 28 gives each 64-bit part
of the head register its own gate and flags, so that ``drain_pop`` reaches eight small gates and each part's enable
stays beside its bits.

Run 28's eco stage met hold and came within 9.1 ps of setup after its first round, with no router marker. Its
sizing round then added hold buffers in the pin channel between banks 2.1.0 and 2.1.1 at (185, 159) um, where
some 150 hold buffers on SRAM inputs stand already, and global routing put that spot at 139% of what detailed
routing can fill. Four passes of the detailed router left 49 markers there, the last two after the marked nets'
wires had been cleared, and extraction refused the shorts:

.. code-block:: text

   [INFO GRT-9011] Tightest area (185.8, 157.3) (188.1, 159.6) um: 139% of what detailed routing can fill
   detailed route pass 4: wires of 49 marked nets cleared
   [ERROR RCX-0577] 36 faults of the layout; no parasitics are kept.

Run 29 therefore stops the eco stage after its first round.

3. Results
==========

Flow figures at SS after each stage (setup WNS and TNS in ps):

======== ================== ================== ==================
Stage    Run 26             Run 27, repair set Run 28 and 29
======== ================== ================== ==================
place    -24.7 / -68.2      -46.3 / -46.3      +22.1 / 0.0
cts      0.0 / 0.0          -13.5 / -556.0     -4.0 / -12.2
route    -36.8 / -983.0     -31.8 / -4,509.1   -20.7 / -85.0
eco      +2.0 / 0.0         -48.7 / -3,102.2   -9.1 / -162.4
finish   +6.5 / 0.0         -46.7 / -2,644.4   -9.1 / -13.9
======== ================== ================== ==================

Run 29 met hold in the flow (+18.7 ps at SS, +3.6 ps at FF) with 6,018 hold buffers, against 7,024 in run 26.
Its worst setup ends are ``u_ingress.g_rq[0].entry`` to ``u_seq.e0_tag`` (-9.1 ps) and ``u_ingress.parity_head``
to ``u_ingress.beat_coef`` (-3.6 ps). The skid flag's path is gone from the failing list.

4. Sign-off of run 29
=====================

``signoff run signoff/ec_slice.toml --record`` was started whole on run 29 three times. The first two were stopped
by the kernel for memory while the top's run went on beside them. The third ran after the top's, in 49 minutes,
and ended in SIGNOFF OPEN with 26 checks passed and slack open on one item:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 612 s
           fail setup/func/SS: -0.007291 ns (at least 0), wr_data[201] to u_ingress.wr_data_q[201]$_DFF_P_/D; 28 of 71814 endpoints miss
   PASS  ir           2 of 2 items passed, 2965 s
   SIGNOFF OPEN ec_slice (not signed off): 26 passed; open: slack

The worst path is an input port into its register. The register's clock arrives 380.8 ps after the edge, while the
port delay counts from the register nearest the mean at 429.5 ps, so the path loses 48.7 ps to the tree, and its
buffer drives 18.8 fF at a 128 ps slew, which raises the register's setup time to 55.8 ps. Hold passes at every
corner, and the IR drop is 0.30% on VDD and 0.31% on VSS against 0.5%.

5. Open
=======

The slice's port registers are clocked about 49 ps ahead of the registers' mean, which takes that much from the
input paths' setup; the tree builder's skew bound does not reach them. The SRAM-input hold buffers in the bank pin
channels (3,619 in run 26, the largest class, ``runs/hold_buffers.rst``) cause the channel congestion that stopped
run 28's sizing round; clocking the banks earlier than their write-data registers would remove most of them and was
not tried.
