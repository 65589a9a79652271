.. ============================================================
.. integration.rst   Notes for chip integration of Doldrums-EC
.. ============================================================

.. |runs|   replace:: slice run 48 and top run T33
.. |commit| replace:: ``70fe55f``

===============================
Doldrums-EC integration notes
===============================

1. Design
=========

Doldrums-EC is delivered as one hardened block ``ec_top`` of 581.256 x 521.640 um in ASAP7. It holds the spine,
the PLL ``ec_pll`` as a black box and four mirrored copies of the hardened slice ``ec_slice``. The core runs at
640 ps from the PLL, which multiplies the 6.4 ns reference on ``ref_clk`` by ten. The chip joins the block from its
bumps on M9 and from its port rows on the south and north edges.

Every figure in these notes names the layout it was read from. Unless a table says otherwise, that is |runs|,
built from commit |commit| by the flow, with the hand-off views written from those databases by ``make handoff``.
The figures are collected by the commands of section 11, so that a new build updates them in one pass.

2. Views
========

``make handoff`` writes every view into ``build/handoff`` after the flow. On a build folder that the flow filled
from another checkout, ``make handoff HANDOFF_BUILT=1`` takes the routed databases and the slice's views as they
stand and walks no layout stage. The views are listed below.

=============================== ===================================== =====================================================
View                            Files                                 Content
=============================== ===================================== =====================================================
Layout                          ``ec_top/ec_top.gds``,                merged GDS, standard cells and the slice drawn; the
                                ``ec_slice/ec_slice.gds``             SRAM and PLL cells are empty (section 10)
Abstract                        ``ec_top.lef``, ``ec_slice.lef``      outline, pins on their layers and edges, obstructions
                                                                      on every routed layer, supply pins on M9 (top) and
                                                                      M6 (slice)
Timing model                    ``LEVEL_ss.lib``, ``_ff``, ``_tt``    one session a corner, from ``LEVEL.views.sdc``, which
                                                                      sets no driving cell
Netlist                         ``LEVEL.v``                           routed netlist with fill and tap cells
Parasitics                      ``LEVEL_ss.spef``, ``_ff``, ``_tt``   the routed extraction under each corner's name
Constraints                     ``LEVEL.func.sdc``,                   each mode, written by the timer from the routed
                                ``LEVEL.shift.sdc``                   database, with the reference register of every
                                                                      port delay resolved
PLL                             ``ec_pll/``                           abstract, Liberty at SS, TT and FF, behavioural
                                                                      model, and the figures they come from
Port budgets                    ``budgets/``                          each slice copy's port delays as the routed top
                                                                      sees them, as CSV and SDC (section 6.2)
Flat timing                     ``timing/flat_timing.rpt``            the last ``make flat-timing`` report, copied
Manifest                        ``MANIFEST.tsv``, ``SOURCE.tsv``      size and hash of every file, and the commit
=============================== ===================================== =====================================================

The kit's extraction rules hold one process corner, so the three SPEF files of a level carry the same extraction.
The views of the slice are those the top was built on.

3. Outline and pins
===================

The outline is a rectangle of 581.256 x 521.640 um with its origin at the lower left corner. Every signal pin
reaches 0.5 um into the die from its edge, on M5 (24 nm wide) and M7 (32 nm wide) in turn, one every 84 nm, so
that each layer has a pin every 168 nm. The rows stay within the spine, because the slices block M5 and the top has
no horizontal layer over them below M8. The pin rows of the routed top (|runs|) are listed below, as the abstract
check reads them.

=================================== ====== ============= ======================= =========================================
Pins                                Edge   Layers        x (um)                  Note
=================================== ====== ============= ======================= =========================================
``wr_*``                            south  M5, M7        244.428 to 335.004      bit-interleaved with ``rt_data``
``rt_*``                            south  M5, M7        245.292 to 335.820
``rst_n``, ``test_clk``,            south  M5, M7        288.208 to 289.788
``test_mode``, ``scan_en``,
``scan_in``
``pll_trim``, ``ref_rst_n``         south  M5, M7        289.872 to 290.576
``ref_clk``                         south  M5            290.652                 at the die's centre line
``fe_clk``                          south  M7            290.704
``scan_out``                        south  M5, M7        290.796 to 292.048
``cap0_*``, ``cap1_*``              north  M5, M7        247.116 to 334.140      bit-interleaved
``tx_clk``                          north  M5            333.660
=================================== ====== ============= ======================= =========================================

The south row holds 1,089 pins (545 on M5, 544 on M7) and the north row 1,037 (519 on M5, 518 on M7). The abstract
obstructs M1 to M9 over the whole outline, including the M7 that crosses the PLL. The layout of the pin rows is
derived in the Doldrums-EC floorplan, section 2.3.

4. Supplies and bumps
=====================

4.1 Supply pins
---------------

The core supply is ``VDD`` and ``VSS`` at 0.7 V. The PLL has its own pair ``VDD_PLL`` and ``VSS_PLL``, which must
come from the PLL's own bump cell and must not be joined to the core supply on the die (Doldrums-EC specification,
section 7). The abstract gives every pair its M9 straps as pins. The straps are 1.9 um wide and run north to south,
each net every 8 um, with power and ground straps alternating every 4 um. The figures below are those of the routed
top (|runs|).

============ ========== ================ ============================================================
Net          M9 straps  Extent           Note
============ ========== ================ ============================================================
``VDD``      80         die height       interrupted over the PLL's supply domain
``VSS``      81         die height       interrupted over the PLL's supply domain
``VDD_PLL``  6          y 242.6 to 274.4 x 271.8 to 313.4 um, over the PLL body
``VSS_PLL``  6          y 247.6 to 279.4 x 267.8 to 309.4 um, alternating with the ``VDD_PLL`` straps
============ ========== ================ ============================================================

The routed database also carries ``VDD`` and ``VSS`` stubs on M8 and M6 at the die edges. The abstract leaves them
out, because the block is fed from its bumps only.

4.2 Bump map
------------

The bumps form a checkerboard of ``VDD`` and ``VSS`` at a pitch of 40 um, centred on the PLL, with 16 um pads. Each
pad covers two whole M9 straps of its own net. The map is ``flow/ec_top/bumps.txt``, written by
``scripts/bump_map.py map`` from the top's floorplan, and ``scripts/bump_map.py sources`` gives the feed points that
the IR-drop analysis uses. Its figures are listed below.

=================================== ==========================================================================
Item                                Value
=================================== ==========================================================================
Core bumps                          164 on 14 x 12 sites, 82 ``VDD`` and 82 ``VSS``; the four sites over the
                                    PLL's keep-out ring are left out
First core bump                     ``B00_00`` (``VSS``) at (30.600, 40.840) um
PLL bump cell                       ``VDD_PLL`` pad at (274.600, 260.840) um and ``VSS_PLL`` pad at
                                    (306.600, 260.840) um, each over two straps of its net
Feed points                         8 a pad, 4 um apart along the two straps under it
=================================== ==========================================================================

The derivation of the pitch and the pad size is in the Doldrums-EC floorplan, section 2.4.1. The PLL's body is at
(265.600, 240.840) to (315.600, 280.840) um, so its centre is at (290.600, 260.840) um.

4.3 Power
---------

The power figures below come from the sign-off power checks at TT in functional mode, on the bench's workload run.
Each SRAM counts 1.5 mW beside what its view states, which is an estimate (Doldrums-EC specification, section 7).
The top's own parts come from the power check of top run T33's whole sign-off run.

====================================== ============ ============ ================================================
Part                                   func (mW)    shift (mW)   Source
====================================== ============ ============ ================================================
One slice                              184.8        n/a          slice run 48, sign-off power check (leakage
                                                                 2.4 mW, SRAMs 100.2 mW)
Spine standard cells                   121.9        n/a          top run T33, sign-off power check's instance
                                                                 listing (leakage 0.11 mW)
Coefficient table (one SRAM)           4.3          n/a          top run T33, as above
PLL, on ``VDD_PLL``                    2.8          n/a          top run T33, as above
Engine, sum                            868.2        n/a          four slices (slice run 48), spine, table and
                                                                 PLL (top run T33)
====================================== ============ ============ ================================================

The top's own sign-off power check counts each slice at 184.8 mW, the figure of slice run 48, because the slice's
timing view states no power. Shift mode was not analysed, so its figures are not available. The slice's static IR
drop is 0.415% on ``VDD`` and 0.411% on ``VSS`` against its 0.5% (slice run 48), and that of the top 1.67% on
``VDD`` and 1.59% on ``VSS`` against its 2.0% (top run T33), so the two levels together stay under 2.5%. The PLL's
supply pair drops 5.07 mV and rises 5.59 mV at the PLL, 1.523% of 0.7 V against 2% (``make pll-supply`` on the
IR-drop results of top run T33).

5. Clocks
=========

5.1 Reference and core clock
----------------------------

``ref_clk`` takes the 156.25 MHz reference. The PLL multiplies it by ten to the 640 ps core clock ``clk_core``,
which starts at ``u_pll/CLK_OUT`` and passes the clock mux and the common trunk to every flip-flop and SRAM of both
levels. ``pll_trim`` is sampled on ``ref_clk``, and its setup and hold are those of the top's timing model. The
reference clock is asynchronous to the core clock.

The timing model carries the latency of ``ref_clk`` to its registers as clock-tree paths, without derates, since
the chip's timer derates them as it does any cell arc. Its setup and hold figures already hold the derates of the
Doldrums-EC timing constraints, section 3. The figures at the first index point (no input slew) are below, from
|runs|.

====================================== ============ ============
Figure                                 SS (ps)      FF (ps)
====================================== ============ ============
``ref_clk`` latency, rising, min/max   169.6/192.6  106.3/120.5
``pll_trim`` setup, worst bit          94.2         24.2
``pll_trim`` hold, worst bit           30.3         33.1
====================================== ============ ============

5.2 Forwarded clocks and insertion window
-----------------------------------------

The engine drives the core clock out on ``fe_clk`` (south edge, to the front end) and ``tx_clk`` (north edge, to the
transport). Both are taps of the core clock tree below the trunk padding. The front end and the transport time the
write, return and capsule ports to those clocks, whose arrival at their pins stands for the mean arrival of the
core clock at the engine's registers. The window is the specification's (Doldrums-EC specification, section 6),
judged on the arrivals without derates, and the derated ends are given for information. The flat figures of both
levels together are below, from ``make flat-timing`` on |runs|.

======================================== ============== ============== ==========================
Figure                                   SS (ps)        FF (ps)        Target
======================================== ============== ============== ==========================
Mean insertion from ``u_pll/CLK_OUT``    573.8          348.0          built for 580 at SS
Insertion, without derates               521.0 to 627.0 312.4 to 379.8 520 to 640 at SS (met)
Skew, without derates                    106.0          67.4           120 at SS (met)
Insertion, derated ends                  494.9 to 658.3 296.8 to 398.8 for information
Skew, derated ends                       163.4          102.0          for information
``fe_clk`` midpoint                      583.1          358.0
``fe_clk`` offset from the mean          +9.3           +10.0          within 200
``tx_clk`` midpoint                      573.9          350.1
``tx_clk`` offset from the mean          +0.1           +2.1           within 200
======================================== ============== ============== ==========================

6. Port budgets
===============

6.1 Engine ports
----------------

The write, return and capsule ports are budgeted against the mean arrival of the core clock at the registers, the
instant that the forwarded clocks stand for. The budgets below are the specification's figures, and the Doldrums-EC
timing constraints, section 5.1, give the full set, the trim and scan ports included.

============================= ============ ============== ==============
Ports                         Clock        Max delay (ps) Min delay (ps)
============================= ============ ============== ==============
``wr_*``, both directions     ``clk_core`` 290            0
``rt_*``, both directions     ``clk_core`` 350            0
``cap0_*``, ``cap1_*``, both  ``clk_core`` 255            0
============================= ============ ============== ==============

In flat timing of |runs| the routed top misses these budgets by up to 11.1 ps of setup at ``wr_ready[0]``,
with hold met (section 10). The front end and the transport must hold the minimum delay of 0
exactly.

6.2 Slice copies
----------------

``build/handoff/budgets`` holds, for each copy ``u_slice_sw``, ``u_slice_se``, ``u_slice_nw`` and ``u_slice_ne``,
the input and output delay of every slice port as the routed top sees it at that copy's pins. The delays count
from the mean arrival of the core clock at the copy's registers: the midpoint of the clock's arrival at the copy's
clock pin plus the slice's own mean insertion from its routed insertion report. Input delays are the data's
arrival at the pin, and output delays the part of the cycle that the spine takes after the pin, both with the
derates and without uncertainty. ``scripts/port_budgets.tcl`` queries the routed top with the slices' timing views
and the top's parasitics, at SS and FF, and ``scripts/port_budgets.py`` writes a CSV and an SDC for each copy, with
the largest max and the smallest min over both corners.

The worst budgets of the groups that the top times are below (|runs|, ps), against the slice's own constraints
of 380 ps max and 0 min (Doldrums-EC timing constraints, section 5.2).

=========================== ============== ============== ============== ==============
Ports                       ``u_slice_sw`` ``u_slice_se`` ``u_slice_nw`` ``u_slice_ne``
=========================== ============== ============== ============== ==============
``wr_*`` in, max            223.7          214.1          316.5          335.3
``rt_*`` in, max            227.4          204.8          313.4          336.3
``cfg_*`` in, max           186.7          213.2          251.3          277.3
``cap_*`` out, max          301.3          305.8          302.8          337.9
``cap_*`` out, min          -28.9          -30.5          -22.5          -47.7
``cfg_*`` out, min          4.8            -18.6          53.7           55.5
``wr_*``, ``rt_*`` out, min 5.5            -3.5           5.3            -17.6
Inputs, min (all)           11.9           4.3            17.8           33.4
=========================== ============== ============== ============== ==============

The top closes on the slices as built, because a slice's own paths from its input registers and to its output
registers are much shorter than the 240 ps that its budget gives it. A slice built again only to its 380 ps
budgets would not close at the top on the outputs above (section 11.3).

7. Resets and start-up
======================

The engine has the asynchronous core reset ``rst_n`` and the reference-domain reset ``ref_rst_n``, which also holds
the PLL in reset. Their effects and minimum lengths are given in the Doldrums-EC interface specification,
section 7, and the release of the core reset after lock in the Doldrums-EC specification, section 2.2.

After power-up the chip holds both resets with ``ref_clk`` running, releases ``ref_rst_n`` and then ``rst_n``,
writes every coefficient profile in use (the profile table is not cleared by a reset, interface specification,
section 6.1) and sets ``CTRL.ENABLE``. ``CTRL.ENABLE`` is 0 after every core reset. Software sets it again only
under the fence of the interface specification, section 7, which also says how writes cut short by a reset are
retried. The sources keep one queue for each destination slice, as section 2.1 of the interface specification
requires, and the transport discards an unfinished capsule as section 2.2 requires.

8. Test mode and scan chains
============================

``test_mode`` at 1 selects ``test_clk`` (100 MHz) as the core clock at the clock mux beside the PLL and opens every
clock gate through its test enable, and ``scan_en`` at 1 shifts. The reference-domain registers and the reset and
lock synchronizers are not on a chain. The chains traced in the routed netlists of |runs| are below.

============ ====== ======================= ===================================================== ==========
Level        Chains Flip-flops a chain      Lock-up latches a chain                               Inverting
============ ====== ======================= ===================================================== ==========
``ec_top``   16     10,398 to 10,403        4 (``DLLx1`` or ``DLLx2``, after each slice's chain)  4 of 16
``ec_slice`` 16     2,099 to 2,100          0                                                     3 of 16
============ ====== ======================= ===================================================== ==========

Chain i runs from ``scan_in[i]`` through a band of spine flops and then chain i of ``u_slice_sw``, ``u_slice_se``,
``u_slice_ne`` and ``u_slice_nw``, and ends at ``scan_out[i]``. The scan flip-flops have an inverted output, so a
chain inverts when it holds an odd number of inversions. The full table is ``doc/scan_chains.inc``, generated from
the routed netlists by ``tests/scan/scan_trace.py``.

9. Throughput and read latency
==============================

The transport sees four channels on each capsule stream, named by ``capN_chan``: the ``WRITE_DATA`` capsules of
each of the stream's two slices, and their ``READ_REQUEST`` and ``WRITE_PARITY`` capsules (interface
specification, section 2.2). Beats of different channels interleave beat by beat, so the transport keeps one open
capsule for each channel, and ``capN_ready`` holds back all four at once. After a core reset it discards the
unfinished capsule of every channel before software sets ``CTRL.ENABLE`` again (interface specification, section
7).

Full-stripe writes run at the write port's rate, 63.87 B a cycle in every measured window with a source that
serves its ready destinations in turn and with one that picks among them at random, against a target of 62
(Doldrums-EC specification, section 9). A data beat reaches its capsule port within 14 cycles whatever the pace of
the source.

The ingest figure misses the 120 B a cycle of the specification. It is 92.59 B a cycle, the lowest of 968 sustained
windows over 121 seeds (92.59 to 102.96 with a source serving in turn, 94.00 to 108.96 with one picking at random),
of 80,000 cycles each, taken with the bench's target model, which answers every read request after 64 core cycles
(read data, old parity and completions alike). A longer read latency keeps a slice idle longer while a partial
write waits for its first old data (Doldrums-EC verification, sections 1 and 2.4).

10. What the views leave out
============================

The views are complete for the layout and its parasitics, with the limits below.

* The SRAM macros have one typical Liberty view, which serves every corner with a derate of 10%, and no drawing in
  the kit, so their cells in the GDS are empty. Their power is an estimate of 1.5 mW each.
* The PLL views are written from the figures of the Doldrums-EC timing constraints, section 8, not characterised.
  Its cell in the GDS is empty.
* The top's timing model carries only what a port clock launches or captures: the ``ref_clk`` domain
  (``pll_trim``, ``ref_rst_n``) and the latency of ``ref_clk``. The core clock starts inside the block, so the
  write, return and capsule ports have no arcs in the model. They are timed by the SDC of section 6.1 against the
  forwarded clocks.
* The model is written in functional mode. Shift mode has constraints but no model.
* One RC corner is extracted (section 2).
* The design is not signed off. The slice's sign-off (slice run 48) is open on setup alone, 4.8 ps on 12 ends.
  The top's sign-off (top run T33) misses setup by 14.2 ps at ``wr_ready[0]``, hold at FF by 2.6 ps on 120 ends
  at the return port registers, and the minimum period of the slice copies' clock pins by 9.6 ps, which is the
  slice's own miss as its timing view states it, and passes IR drop (1.67% on VDD, 1.59% on VSS), clocks,
  routing, DRC and LVS. Flat timing of |runs| misses setup by 11.1 ps at the top's ``wr_ready[0]`` and at the
  slice copies' gate enables, with hold met. The open items stand in ``signoff/pending`` and the README.

11. View checks
===============

Three checks hold the hand-off views against the routed layout, and ``make handoff-checks`` runs them all. Each stops
with exit status 2 on a file that it cannot read or a figure that it cannot find, and ``make handoff-selftest``
feeds each of them bad copies of its real inputs.

11.1 Abstract
-------------

``make check-abstract`` reads the top's abstract and the DEF that the finish stage wrote from the routed database.
It compares the outline, every signal pin's name, direction, layer and rectangle, and, for each supply net, the
pin shapes on M9 with the net's M9 straps. On |runs| it passed: 2,126 pins equal, and 80, 81, 6 and 6 straps of
``VDD``, ``VSS``, ``VDD_PLL`` and ``VSS_PLL`` as pins on M9 alone. The self-test moved ``wr_data[7]`` by 84 nm
(``miss: pin wr_data[7]``), put the ``VDD`` shapes on M8 (``miss: supply pin VDD has shapes on M8``) and cut the
file short (``cannot run``).

11.2 Timing models
------------------

``make check-models`` times the routed top flat, with the netlists and parasitics of both levels
(``scripts/model_flat.tcl``), at SS and FF. The session has the model's clock, mode and derates, zero port delays
and no uncertainty, and the exceptions of the constraints that cut ``u_pll/LOCK`` and the hold of ``ref_rst_n``.
``scripts/check_model.py`` compares every setup, hold, clock-to-output and combinational arc of the model, and the
clock-tree paths times the derates 0.95 and 1.05, with the flat figure at zero slew, and fails on an arc that one
side has and the other lacks.

The tolerance is 0.5 ps. Both sides use the same cells, the same extraction and the same derates at the first index
point of the tables, where the model does not interpolate, so they differ by the rounding of the two files, 0.01 ps
each. The errors that the check must find are larger by an order of magnitude: the ``ref_clk`` latency left
without its derates is 4 to 7 ps off, the driving cell that ``LEVEL.views.sdc`` leaves out adds about 25 ps, and
a view written with several corners loaded takes the slow clock-to-output. On |runs| both corners passed, with no difference
above 0.01 ps, and no clock-to-output or combinational arc on either side. The self-test
made one setup 3 ps tighter (``miss: ss: pll_trim[0] setup rise``), compared the latency without derates
(``miss: ff: ref_clk max_clock_tree_path``) and read a figure that is no number (``cannot run``).

11.3 Slice port budgets
-----------------------

``make check-budgets`` holds the budgets of section 6.2 against the slice's functional constraints
(``constraints/ec_slice.func.sdc``): every max delay at or under the slice's max, every min at or over its min, so
that a slice built again to its constraints closes at the top. Ports that the top leaves untimed in functional
mode must be the scan ports (false paths there), ``scan_en``, ``test_mode`` and ``slice_id``, and a port that the
slice's constraints do not budget stops the check.

On |runs| the check failed on 272 budgets of the 6,748 ports that the top times, against 1,301 on slice run 43
and top run T26. Every max delay is within the slice's budgets, and every input's min delay too. The spine
captures 259 capsule outputs of the four copies up to 47.7 ps earlier than the slice's min delay of 0 assumes, and
11 configuration read data outputs of ``u_slice_se``, its ``wr_release`` and the ``rt_credit`` of ``u_slice_ne``
miss their min delay by up to 18.6 ps as well. The slice's
constraints therefore describe a slice that would not close at this top. Either the spine takes the hold delay on the paths from the slice's outputs, or the slice's output
budgets are set from these tables, before the slice is built again. The self-test passed the constraints loosened
to the whole cycle (``budgets: pass``), and stopped on a write input made untimed and on a port delay that it could
not read (``cannot run``).

12. The PLL in the sign-off reports
===================================

The lines below are quoted from the whole sign-off run of top run T33 (``signoff run signoff/ec_top.toml
--record``) and from the project's own checks on the same layout. They show what the specification's job asks of
the PLL's integration.

The sign-off run takes the PLL's abstract, Liberty view and model as written (``macros`` check), and its supply
pair is fed and connected (``grid`` check):

.. code-block:: text

   macros pass supply/ec_pll     0 faults
   macros pass lef/ec_pll        0 differences from the LEF that the layout was made with
   macros pass liberty/ec_pll    0 differences from the LEF
   grid   pass fed/VDD_PLL       has a way in
   grid   pass connected/VSS_PLL 0 pins and shapes are cut off
   ir     pass drop/VDD_PLL      0.72443 % (at most 2), 5.07 mV at u_pll (290.6, 258.476)
   ir     pass drop/VSS_PLL      0.79829 % (at most 2), 5.59 mV at u_pll (290.6, 263.516)

The sign-off command does not judge the place of a macro or a keep-out, so the project's checks of the floorplan
and of the routed layout show that the PLL sits at the die's centre, on the spine, and that its 8 um ring holds no
cell and no M1 to M6 wire (``make check`` and ``make check-final-ec_top`` on T33):

.. code-block:: text

   PASS  one PLL
   PASS  PLL at the die centre
   PASS  no cell in the PLL keep-out ring (0 found)
   PASS  no cell, tap or filler in the PLL keep-out ring of the routed layout (0 found)
   PASS  6132278 routed shapes read
   PASS  no M1 to M6 wire or via in the PLL keep-out ring (0 found)

The drop on ``VDD_PLL`` and the rise on ``VSS_PLL`` together, read from the IR-drop results of that run
(``make pll-supply``):

.. code-block:: text

   VDD_PLL drop at u_pll      5.071 mV  over 1 pin nodes
   VSS_PLL rise at u_pll      5.588 mV  over 1 pin nodes
   sum                        10.659 mV  1.523% of 0.7 V, limit 2.0% (14.0 mV)
   PASS  PLL supply

``pll_trim`` and ``ref_rst_n`` are timed on ``clk_ref`` in both modes. The worst slack of each kind, in ns, from the
run's timing tables (``timing/MODE/CORNER/sta.tsv``; mode, corner, kind, check, slack, end, start). The reference
domain is the same in both modes, so shift mode gives the same figures.

.. code-block:: text

   func  SS  max setup     2.849869  u_clocking.u_pll_ctrl.trim[5]$_DFF_P_/D          pll_trim[5]
   func  SS  min hold      0.162112  u_clocking.u_pll_ctrl.trim[6]$_DFF_P_/D          pll_trim[6]
   func  SS  max recovery  0.620391  u_clocking.u_pll_ctrl.ref_stages[0]$_DFF_PN0_/RESETN  ref_rst_n
   func  SS  min hold      0.057272  u_pll/TRIM[0]     u_clocking.u_pll_ctrl.trim[0]$_DFF_P_/QN
   func  SS  min hold      0.266879  u_pll/RESET       u_clocking.u_pll_ctrl.ref_stages[1]$_DFF_PN0_/QN
   func  FF  max setup     3.016873  u_clocking.u_pll_ctrl.trim[5]$_DFF_P_/D          pll_trim[5]
   func  FF  min hold      0.084655  u_clocking.u_pll_ctrl.trim[1]$_DFF_P_/D          pll_trim[1]
   func  FF  max recovery  0.632175  u_clocking.u_pll_ctrl.ref_stages[0]$_DFF_PN0_/RESETN  ref_rst_n
   func  FF  min hold      0.020358  u_pll/TRIM[0]     u_clocking.u_pll_ctrl.trim[0]$_DFF_P_/QN
   func  FF  min hold      0.132053  u_pll/RESET       u_clocking.u_pll_ctrl.ref_stages[1]$_DFF_PN0_/QN
   shift SS  max setup     2.849869  u_clocking.u_pll_ctrl.trim[5]$_DFF_P_/D          pll_trim[5]
   shift SS  min hold      0.162112  u_clocking.u_pll_ctrl.trim[6]$_DFF_P_/D          pll_trim[6]
   shift SS  max recovery  0.620391  u_clocking.u_pll_ctrl.ref_stages[0]$_DFF_PN0_/RESETN  ref_rst_n
   shift FF  max setup     3.016873  u_clocking.u_pll_ctrl.trim[5]$_DFF_P_/D          pll_trim[5]
   shift FF  min hold      0.084655  u_clocking.u_pll_ctrl.trim[1]$_DFF_P_/D          pll_trim[1]
   shift FF  max recovery  0.632175  u_clocking.u_pll_ctrl.ref_stages[0]$_DFF_PN0_/RESETN  ref_rst_n

The lock synchronizer and the two reset synchronizers are among the crossings that the run found and the
constraints list (``crossings/crossings.tsv``; mode, from, clock, to, clock, entry):

.. code-block:: text

   func  ref_rst_n   asynchronous  u_clocking.u_pll_ctrl.ref_stages[0]  clk_ref   reset/ref_rst_n
   func  rst_n       asynchronous  u_clocking.u_reset_sync.stages[0]    clk_core  reset/rst_n
   func  u_pll.LOCK  clk_ref       u_clocking.u_lock_sync.meta          clk_core  synchroniser/u_pll.LOCK
   func  u_pll.LOCK  clk_ref       u_clocking.u_reset_sync.stages[0]    clk_core  reset/u_pll.LOCK
