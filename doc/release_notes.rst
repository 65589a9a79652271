.. ============================================================
.. release_notes.rst   Release notes of Doldrums-EC 1.0
.. ============================================================

.. |release_commit| replace:: (to be filled in at release)
.. |release_runs|   replace:: (to be filled in at release)

==============================
Doldrums-EC 1.0 release notes
==============================

1. Release
==========

Doldrums-EC 1.0 is the first hand-off of the NVMe-oF erasure-coding write engine in ASAP7, at a core clock of
640 ps. The release is identified below. The draft is written on slice run 48 and top run T33 of the sixteenth
RTL, built from commit ``70fe55f``, whose views ``make handoff`` has written. Sections 3 and 5 describe the draft's
views and checks.

========================== ===============================================================
Item                       Value
========================== ===============================================================
Release commit             |release_commit|
Layout runs                |release_runs|
RTL freeze                 commit ``7023acf``, with the later changes of the
                           Doldrums-EC specification, section 5.1
Sign-off verdict           not signed off (section 6)
========================== ===============================================================

2. Levels
=========

The release holds two levels. The top is the deliverable, and the slice is delivered with it because its views are
what the top was built on.

============ ================================================================== =====================
Level        Content                                                            Outline (um)
============ ================================================================== =====================
``ec_top``   spine, PLL ``ec_pll`` (black box), coefficient table, four copies  581.256 x 521.640
             of ``ec_slice`` (``u_slice_sw``, ``u_slice_se``, ``u_slice_nw``,
             ``u_slice_ne``)
``ec_slice`` ingress, sequencer with hazard table, GF array, 16 parity banks,   222.102 x 256.500
             capsule builder
============ ================================================================== =====================

3. Views
========

``make handoff`` writes the views below into ``build/handoff``, with a manifest of sizes and hashes and the commit
they were built from. Their content and limits are given in the Doldrums-EC integration notes, sections 2 and 10.

================== =============================== ===============================================
View               ``ec_top``                      ``ec_slice``
================== =============================== ===============================================
GDS                merged, slice drawn             merged
LEF abstract       supply pins on M9               supply pins on M6
Liberty            SS, FF, TT                      SS, FF, TT
Netlist            routed                          routed
SPEF               SS, FF, TT (one extraction)     SS, FF, TT (one extraction)
SDC                func, shift                     func, shift
Port budgets       for each slice copy             --
================== =============================== ===============================================

The PLL's abstract, Liberty views, behavioural model and the figures they come from, and the flat timing report of
both levels, are part of the hand-off too.

4. Documents
============

The documents that go with the release are below.

=================================== ============================================================
Document                            Content
=================================== ============================================================
Doldrums-EC integration notes       what an integrator reads first: pins, supplies, clocks,
                                    budgets, resets, test, and the limits of the views
Doldrums-EC specification           structure, clocks, resets, floorplan, budgets
Doldrums-EC interface specification ports, packets, registers, resets and ordering rules
Doldrums-EC timing constraints      clocks, port budgets, exceptions, PLL views
Doldrums-EC floorplan               outline, pins, power grid, bump map, scan chains
Doldrums-EC verification            benches, coverage, checks and their results
=================================== ============================================================

5. Checks
=========

The checks that the release was held to are below, with their results on the draft's layouts.

=============================== ================================================== ===========
Check                           What it holds                                      Result
=============================== ================================================== ===========
``signoff`` on ``ec_slice``     every sign-off check of the slice                  open (48)
``signoff`` on ``ec_top``       every sign-off check of the top                    fail (T33)
``make check``                  floorplan rules of both levels                     pass
``make check-final-ec_top``     the PLL's keep-out ring on the routed top          pass
``make flat-timing``            setup, hold, insertion and forwarded clocks        fail
                                across both levels
``make scan-ec_slice``,         shift through every chain of the routed netlists   pass
``make scan-ec_top``
``make equiv-ec_slice``,        the routed netlists against the RTL, through the   pass
``make equiv-ec_top``           synthesized netlist and at the top the placed one
``make pll-supply``             drop on the PLL's supply pair at the PLL pins      pass
``make check-abstract``         the top's abstract against its routed layout       pass
``make check-models``           the top's timing models against flat timing        pass
``make check-budgets``          the slice copies' port budgets against the         fail
                                slice's own constraints
=============================== ================================================== ===========

Every project check is seen to fail on a bad input by its self-test target (``make handoff-selftest`` for the
three view checks).

6. Open items
=============

The open items are not restated here until the release. Until then each stands in ``signoff/pending`` with its
figure, and the README's table gives every target against its latest measured figure.
