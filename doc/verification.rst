.. ============================================================
.. verification.rst   What is checked, by what, and the results
.. ============================================================

===============================
Doldrums-EC verification
===============================

1. Top-level testbench
======================

The self-checking testbench ``ec_top_tb`` drives ``ec_top`` through its ports only and compares every capsule beat
and every configuration response with its own model of the interface specification. Its front end keeps one queue
for each destination, and its target model answers read requests and write capsules after a fixed latency of 64
cycles and may execute a write before an earlier read. The readings that the testbench takes where the
specification is silent are listed in ``tb/ASSUMPTIONS.txt``. Its runs are listed below with their results on the
RTL of this commit, in the sign-off command's bench check (Verilator). The runs first found three faults that
are now fixed: garbage capsules after a reference reset (the reset synchronizer released too early), a deadlock
when configuration packets filled their queue behind an open capsule, and read requests overtaken by data
capsules under capsule back-pressure.

================================ ===================================================================== =========
Run                              Content                                                               Result
================================ ===================================================================== =========
``+test=workload``               latency, write and ingest figures                                     fail
``+test=core_reset``             core reset alone in traffic, first access after it, minimum length    pass
``+test=ref_reset``              reference reset alone, then both together, at minimum length          pass
``+test=gaps``                   one-cycle gaps at every destination (R1)                              pass
``+test=reorder``                targets that write before an earlier read (R3)                        pass
``+test=config``                 configuration during traffic, profile commit racing a header          pass
``+test=backpressure``           capsule back-pressure, hazards on one stripe and one table index       pass
``+test=mixed``                  mixed traffic, a core reset with reads outstanding (R7)               pass
``+test=test_mode``              core clock from ``test_clk``, configuration read                      pass
================================ ===================================================================== =========

The workload run measures the figures below.

================================ ============ ========== ===================================
Figure                           Target       Measured   Note
================================ ============ ========== ===================================
``data_latency_cycles``          at most 14   14         every slice, idle engine
``write_bytes_per_cycle``        at least 62  63.93      full-stripe writes alone
``ingest_bytes_per_cycle``       at least 120 92.30      not met, section 2
================================ ============ ========== ===================================

2. Open misses
==============

The ingest figure is 92.3 B a cycle against 120. The return-port ceiling for the bench's mix is 125.5 B a cycle
(reference model document), and a behavioural stand-in of the specification, run with the same workload,
reached 111, so part of the loss lies in how the workload phases the slices and part in the engine. A partial
write holds its destination closed until its old data is in, and a slot stays busy until its parity has been
drained, so a slice's datapath idles while both slots wait. The cause has not been separated further.

3. Unit benches
===============

``tests/unit`` holds three benches run by ``make datapath slice`` and in the landing checks: the GF array and
parity banks against a bit-serial reference, the slice with its own directed cases, and a smoke test of the
engine top. Each has a run that must fail: an odd-cycle start of a beat pair, a flipped bit of old parity, and
traffic one cycle too early after reset.

4. Four-state reset check
=========================

The testbench ``ec_xcheck_tb`` runs ``ec_top`` in the four-state simulator from power-up, with every flip-flop and
SRAM word unknown and the write and return data unknown while their valid is 0. ``ref_rst_n`` and ``rst_n`` are
applied at their minimum lengths, and from the first core clock edge every control output is sampled once a cycle
and must be 0 or 1, while ``wr_ready``, ``rt_ready`` and ``capN_valid`` must stay 0 until 8 cycles after the
release. After 300 idle cycles a CTRL read, the programming of one profile and one full-stripe write follow, and
every header beat offered on a capsule stream must be free of unknown bits. Because the hazard-table valid bits
are cleared by reset, the first write after reset must not wait. The check runs once for each slice (``make
xcheck``) and passes. It first found ``capN_first`` and ``capN_last`` unknown in the first cycles after power-up,
which the capsule port now clears in reset, and a copy of ``ec_stripe_seq`` without the valid-bit reset was seen
to fail it.

5. Equivalence of the netlists
==============================

The last netlist that the layout flow writes for each level is proved equal to the RTL by the
equivalence checker, as a CI step after the flow (``make equiv-ec_slice`` and ``make equiv-ec_top``).
The reference is the RTL read flat, with the SRAM and PLL cells as library cells and, at the top,
the four slices as black boxes whose pins are compared. Each slice is proved at its own level.

The proof is made in two steps. The first compares the RTL with the synthesized netlist. The second
compares the synthesized netlist with the netlist written from the placed (or finished) database,
and is left out while synthesis is the last stage run. Two steps are used because a netlist after
clock tree synthesis is proved against the synthesized one in seconds but not against the RTL
within the time budget. The netlist is taken from the latest stage that wrote one, and the step
fails if a placed or finished database is newer than its netlist.

The conditions of each step are listed in the table below.

=============================== ============================ ==================================
Condition                       RTL step                     Layout step
=============================== ============================ ==================================
Registers                       matched by behaviour         matched by behaviour
X of the RTL (reads past end)   may take any value           none in the reference
``scan_en``                     free                         held at 0
``scan_out``                    compared                     not compared
``scan_in`` pins of the slices  compared                     not compared (top level)
``test_mode``                   free                         free
Clock gates                     compared as cells            may stand for the enable of their
                                                             flops
Glitch and pulse rule           slice on, top off            slice on, top off
Clocks                          slice ``clk``; top           as the RTL step
                                ``ref_clk``, ``test_clk``
Time budget                     300 s                        300 s
=============================== ============================ ==================================

A time-out, a missing input or no answer fails the step, as does a difference.

The results of the last runs, with 8 threads, are listed below.

========== ============= ============ ========== ========
Level      Netlist       Step         Result     Time
========== ============= ============ ========== ========
ec_slice   synthesized   RTL          equal      15 s
ec_slice   placed        layout       equal      5 s
ec_top     synthesized   RTL          equal      16 s
ec_top     placed        layout       equal      5 s
========== ============= ============ ========== ========

The check was seen to fail on bad inputs. ``make equiv-fault-LEVEL`` swaps the A1 and B inputs of
the first AO21 gate in a copy of the last netlist and passes only if the difference is found. At
the slice it was found in 17 s (placed netlist) and 106 s (synthesized netlist), at the top in 54 s
and 93 s. A placed slice database written from an older synthesis run, and a top-level netlist
synthesized before an RTL change, were both reported as different from the RTL.

Not covered: the scan shift path and test mode with ``scan_en`` asserted, glitches at the top
level, clock domain crossings, and the inside of the PLL and SRAM macros.


6. Protocol models
==================

The partial-write protocol and the table pipeline are model-checked in Murphi by ``make model``, outside the
landing checks. The Doldrums-EC protocol model document gives their content and results.

7. Not run yet
==============

Coverage, mutants, gate-level simulation and the scan shift simulation have not been run. The sign-off command's
function checks beyond the bench wait for a passing bench.
